# -----------------------------------------------------------------------------
# mask_repair.tcl  Repair of the new logic on extracted parasitics
# -----------------------------------------------------------------------------

set corners   {slow_1p08V_125C fast_1p32V_m40C}
set corner_rc 1
source flow/setup.tcl

read_physical
read_stage 23_mask_route
source flow/mask_common.tcl
set ::clock_tree_built 1
read_constraints
set_layers

foreach corner $corners {
    read_spef -corner $corner $flow_dir/parasitics/23_mask_route_$corner.spef
}

# The port budgets' reference register is picked again with the parasitics
# in, as sign-off picks it.
read_constraints
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/24_mask_repair_before.rpt

# =============================================================================
# Repair
# =============================================================================

# The release cells are fixed and not to be touched, so repair can only add
# buffers and size new cells. The margins are those of release 1.0.
fix_release_cells
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -hold_missed_only

read_sdc $shift_sdc
repair_timing -hold -hold_margin 0.1 -hold_missed_only
read_constraints

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
place_new_cells
puts "mask_repair: [llength $changed] new or resized cells"

# Every net on a changed cell is routed again.
set nets [signal_nets $changed]
unroute $nets
foreach inst $changed {
    $inst setLocation {*}[$inst getLocation]
}
global_route -end_incremental
puts "mask_repair: [dict size $nets] nets routed again"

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
    -output_drc $report_dir/24_mask_repair_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -droute_end_iter 64 \
    -verbose 1

# The release cells go back to their release status.
set release [release_cells]
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
save_stage 24_mask_repair

# =============================================================================
# Checks
# =============================================================================

drt::check_drc -output_file $report_dir/24_mask_repair_check.rpt
set report [open $report_dir/24_mask_repair_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $report_dir/24_mask_repair_antennas.rpt]
puts "mask_repair: $markers router markers, $antennas antenna nets"
if {$markers > 0 || $antennas > 0} {
    error "mask_repair: the route is not clean"
}
