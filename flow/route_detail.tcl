# -----------------------------------------------------------------------------
# route_detail.tcl  Fill cells and detailed route
# -----------------------------------------------------------------------------

set corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/setup.tcl

read_stage 9_route_global
set ::clock_tree_built 1
read_constraints
set_layers

# =============================================================================
# Fill
# =============================================================================

# Plain fill cells only, since the kit's decap cells break rule M1.b. Placed
# before routing, they need no further check against the wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
    -output_drc $report_dir/10_route_detail_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -droute_end_iter 64 \
    -verbose 1

save_stage 10_route_detail

# =============================================================================
# Checks
# =============================================================================

# The checker returns nothing, so its markers are counted in its report.
drt::check_drc -output_file $report_dir/10_route_detail_check.rpt
set report [open $report_dir/10_route_detail_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $report_dir/10_route_detail_antennas.rpt]
puts "route_detail: $markers router markers, $antennas antenna nets"
if {$markers > 0 || $antennas > 0} {
    error "route_detail: the route is not clean"
}
