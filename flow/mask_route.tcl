# -----------------------------------------------------------------------------
# mask_route.tcl  New and touched nets routed on the release layout
# -----------------------------------------------------------------------------

set corners   {slow_1p08V_125C fast_1p32V_m40C}
set corner_rc 1
source flow/setup.tcl

read_physical
read_stage $::env(MASK_ROUTE_FROM)
source flow/mask_common.tcl
set ::clock_tree_built 1
read_constraints
set_layers

# =============================================================================
# Global route of the touched nets
# =============================================================================

# Every net on a new cell is taken again, release nets that gained a load
# among them. Moving each new cell onto its own place marks its nets for the
# incremental global route.
set cells [new_cells]
set nets [signal_nets $cells]
global_route -start_incremental
unroute $nets
foreach inst $cells {
    $inst setLocation {*}[$inst getLocation]
}
global_route -end_incremental
puts "mask_route: [dict size $nets] nets routed again for [llength $cells] new cells"

# Long new nets, such as the scan links to distant chains, may need diodes.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 20
place_new_cells
connect_supplies
global_route -end_incremental

# =============================================================================
# Fill and detailed route
# =============================================================================

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

detailed_route \
    -output_drc $report_dir/$::env(MASK_ROUTE_STAGE)_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -droute_end_iter 64 \
    -verbose 1

save_stage $::env(MASK_ROUTE_STAGE)

# =============================================================================
# Checks
# =============================================================================

drt::check_drc -output_file $report_dir/$::env(MASK_ROUTE_STAGE)_check.rpt
set report [open $report_dir/$::env(MASK_ROUTE_STAGE)_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $report_dir/$::env(MASK_ROUTE_STAGE)_antennas.rpt]
puts "mask_route: $markers router markers, $antennas antenna nets"
if {$markers > 0 || $antennas > 0} {
    error "mask_route: the route is not clean"
}
