# -----------------------------------------------------------------------------
# shift_160.sdc  Scan shift mode of the 160 MHz grade
# -----------------------------------------------------------------------------

set func_period 6.25
set clk_period  40.0
set pclk_period 40.0
set scan_mode   1

source [file join [file dirname [info script]] txseq.sdc]
