# -----------------------------------------------------------------------------
# txseq.sdc  Clocks, ports and crossings of both modes
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Mode
# =============================================================================

# Scan enable and test mode are tester pins that hold one value per mode:
# 0 in function mode, 1 in shift, where the reset synchronizers are bypassed.
set_case_analysis $scan_mode [get_ports scan_en]
set_case_analysis $scan_mode [get_ports test_mode]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# =============================================================================
# Sample stream (clk)
# =============================================================================

set smp_in  [get_ports {smp_in_data[*] smp_in_valid}]
set smp_out [get_ports {smp_out_data[*] smp_out_valid}]
set_input_delay  {*}$core_edge -max 3.2 $smp_in
set_input_delay  {*}$core_edge -min 0.0 $smp_in
set_output_delay {*}$core_edge -max 3.6 $smp_out
set_output_delay {*}$core_edge -min 0.0 $smp_out

# =============================================================================
# Surface points (clk)
# =============================================================================

set srf_in  [get_ports {srf_data[*] srf_valid srf_last}]
set srf_out [get_ports srf_ready]
set_input_delay  {*}$core_edge -max 2.9 $srf_in
set_input_delay  {*}$core_edge -min 0.0 $srf_in
set_output_delay {*}$core_edge -max 2.9 $srf_out
set_output_delay {*}$core_edge -min 0.0 $srf_out

# =============================================================================
# Pulser laws and trigger (clk)
# =============================================================================

set pul_in  [get_ports pul_ready]
set pul_out [get_ports {pul_data[*] pul_valid}]
set_input_delay  {*}$core_edge -max 3.9 $pul_in
set_input_delay  {*}$core_edge -min 0.0 $pul_in
set_output_delay {*}$core_edge -max 3.9 $pul_out
set_output_delay {*}$core_edge -min 0.0 $pul_out

set_input_delay  {*}$core_edge -max 2.5 [get_ports shot_trigger]
set_input_delay  {*}$core_edge -min 0.0 [get_ports shot_trigger]
set_output_delay {*}$core_edge -max 2.5 [get_ports law_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports law_ready]

# =============================================================================
# APB (pclk)
# =============================================================================

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pprot[*] apb_pstrb[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 9.0 $apb_in
set_input_delay  {*}$apb_edge -min 0.0 $apb_in
set_output_delay {*}$apb_edge -max 9.0 $apb_out
set_output_delay {*}$apb_edge -min 0.0 $apb_out

# =============================================================================
# Scan ports (clk and pclk)
# =============================================================================

# Chains 0 to 7 are clocked by clk and chain 8 by pclk. The tester gives a
# quarter of the chain's clock period at each end, in both modes.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_budget   [expr {0.25 * $clk_period}]
set_input_delay  {*}$core_edge -max $core_budget $core_scan_in
set_input_delay  {*}$core_edge -min 0.0          $core_scan_in
set_output_delay {*}$core_edge -max $core_budget $core_scan_out
set_output_delay {*}$core_edge -min 0.0          $core_scan_out

set apb_budget [expr {0.25 * $pclk_period}]
set_input_delay  {*}$apb_edge -max $apb_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_edge -min 0.0         [get_ports {scan_in[8]}]
set_output_delay {*}$apb_edge -max $apb_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_edge -min 0.0         [get_ports {scan_out[8]}]

# =============================================================================
# Asynchronous resets
# =============================================================================

# rst_n and presetn assert asynchronously and are released through the reset
# synchronizers, so they have no clock. The bound keeps their wires short.
# Every bound of this file is one function-mode clk period, in shift mode too.
set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Removal is judged at the synchronizers' own outputs, not at the pins.
set_false_path -hold -from [get_ports {rst_n presetn}]

# =============================================================================
# APB crossing (pclk to clk)
# =============================================================================

set bridge_req  [get_cells {u_bridge.req*}]
set bridge_held [get_cells {u_bridge.addr* u_bridge.write* u_bridge.strb* u_bridge.wdata*}]
set core_copy   [get_cells {u_regs.access_*}]
set req_sync    [get_pins  {u_regs.u_req_sync.meta*/D}]

# req enters a two-flop synchronizer; the bound only keeps its wire short.
set_max_delay $func_period -ignore_clock_latency -from $bridge_req -to $req_sync
# Hold means nothing between unrelated clocks at a synchronizer input.
set_false_path -hold -from $bridge_req -to $req_sync

# The held fields are stable from before req rises until ack returns, and the
# core copies them two clk cycles after req has crossed.
set_max_delay $func_period -ignore_clock_latency -from $bridge_held -to $core_copy
# The copy is taken long after the fields settle, so hold cannot fail.
set_false_path -hold -from $bridge_held -to $core_copy

# =============================================================================
# APB crossing (clk to pclk)
# =============================================================================

set core_ack    [get_cells {u_regs.apb_ack*}]
set core_held   [get_cells {u_regs.apb_rdata* u_regs.apb_err*}]
set core_reset  [get_cells {u_core_rst.held*}]
set bridge_read [get_cells {u_bridge.apb_prdata* u_bridge.apb_pslverr*}]
set ack_sync    [get_pins  {u_bridge.u_ack_sync.meta*/D}]
set reset_sync  [get_pins  {u_bridge.u_core_rst_sync.meta*/D}]

# ack enters a two-flop synchronizer; the bound only keeps its wire short.
set_max_delay $func_period -ignore_clock_latency -from $core_ack -to $ack_sync
# Hold means nothing between unrelated clocks at a synchronizer input.
set_false_path -hold -from $core_ack -to $ack_sync

# Read data and error are loaded before ack rises and held until req falls,
# so the bridge reads them two pclk cycles after ack has crossed.
set_max_delay $func_period -ignore_clock_latency -from $core_held -to $bridge_read
# The bridge loads them long after they settle, so hold cannot fail.
set_false_path -hold -from $core_held -to $bridge_read

# The core's synchronized reset is sampled by the bridge's own synchronizer
# for the core-in-reset flag.
set_max_delay $func_period -ignore_clock_latency -from $core_reset -to $reset_sync
# Hold means nothing between unrelated clocks at a synchronizer input.
set_false_path -hold -from $core_reset -to $reset_sync
