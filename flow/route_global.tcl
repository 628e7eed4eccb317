# -----------------------------------------------------------------------------
# route_global.tcl  Global route, antenna and timing repair
# -----------------------------------------------------------------------------

set corners   {slow_1p08V_125C fast_1p32V_m40C}
set corner_rc 1
source flow/setup.tcl

read_stage 8_cts
set ::clock_tree_built 1
read_constraints
set_layers

# =============================================================================
# Global route
# =============================================================================

# The router writes no report when nothing is congested, so an old one is
# removed first.
file delete -force $report_dir/9_route_global_congestion.rpt
global_route -congestion_report_file $report_dir/9_route_global_congestion.rpt
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min

# =============================================================================
# Timing repair
# =============================================================================

# Setup reads worse on global routes than after extraction, so the repair
# here aims only at what misses, with the hold margin of the tree stage.
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
repair_timing -hold -hold_margin 0.1

read_sdc $shift_sdc
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.1
read_constraints

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# =============================================================================
# Antennas
# =============================================================================

global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
connect_supplies
global_route -end_incremental
set antennas [check_antennas -report_file $report_dir/9_route_global_antennas.rpt]
if {$antennas > 0} {
    error "route_global: $antennas nets still break the antenna rules"
}

# =============================================================================
# Reports
# =============================================================================

check_placement
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $corners {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $report_dir/9_route_global_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $report_dir/9_route_global_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_route_global_electrical.rpt

save_stage 9_route_global
