# -----------------------------------------------------------------------------
# func.sdc  Function mode of txseq
# -----------------------------------------------------------------------------

set func_period 7.14
set clk_period  $func_period
set pclk_period 20.0
set scan_mode   0

source [file join [file dirname [info script]] txseq.sdc]
