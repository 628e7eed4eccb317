# -----------------------------------------------------------------------------
# func_160.sdc  Function mode of the 160 MHz grade
# -----------------------------------------------------------------------------

set func_period 6.25
set clk_period  $func_period
set pclk_period 20.0
set scan_mode   0

source [file join [file dirname [info script]] txseq.sdc]
