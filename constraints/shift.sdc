# -----------------------------------------------------------------------------
# shift.sdc  Scan shift mode of txseq
# -----------------------------------------------------------------------------

set func_period 7.14
set clk_period  40.0
set pclk_period 40.0
set scan_mode   1

source [file join [file dirname [info script]] txseq.sdc]
