# -----------------------------------------------------------------------------
# power_recover.tcl  Downsizing on the routed database
# -----------------------------------------------------------------------------

set corners   {slow_1p08V_125C fast_1p32V_m40C}
set corner_rc 1
source flow/setup.tcl

read_stage 10_eco
set ::clock_tree_built 1
read_constraints
set_layers

set block [ord::get_db_block]

# =============================================================================
# Parasitics
# =============================================================================

# Release 1.7 takes the fast corner's coupling as zero, so that hold is
# mended on ground capacitance alone. The route at the end of this stage
# moves the neighbours of every net that it routes again, and a sample-bus
# wire of 1.3 mm that kept its own route fell from 185 to 112 fF that way,
# which took 79 ps of hold after the last repair.
set fast_coupling {}
if {[info exists ::env(REPAIR_AFTER_RECOVERY)] && $::env(REPAIR_AFTER_RECOVERY)} {
    set fast_coupling {-coupling_reduction_factor 0}
}
foreach corner $corners {
    set options [expr {$corner eq "fast_1p32V_m40C" ? $fast_coupling : {}}]
    read_spef -corner $corner {*}$options $flow_dir/parasitics/10_eco_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# Downsizing
# =============================================================================

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Hold is mended first in both modes to 0.12 ns, since the extraction after
# this stage's route took up to 5 ps off the flow's 0.1 ns margin at the
# fast corner. Cells on paths with slack then take smaller sizes while setup
# keeps 0.1 ns in hand at the slow corner, and any end that this left under
# the margin is mended again. Mending hold after the downsizing instead left
# 28 ps of setup.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.12 -hold_missed_only
read_sdc $shift_sdc
repair_timing -hold -hold_margin 0.12 -hold_missed_only
read_constraints

repair_timing -recover_power 100 -setup_margin 0.1

# Release 1.7's downsizing left a sample-bus input buffer at the smallest
# size on a net of 1.1 mm, 8 fF over its capacitance limit at sign-off, so
# slew, capacitance and fanout are mended again on the extracted wires.
if {[info exists ::env(REPAIR_AFTER_RECOVERY)] && $::env(REPAIR_AFTER_RECOVERY)} {
    repair_design -case_ports
}

repair_timing -hold -hold_margin 0.1 -hold_missed_only
read_sdc $shift_sdc
repair_timing -hold -hold_margin 0.1 -hold_missed_only
read_constraints

set changed {}
set smaller 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        if {[dict exists $before $name]} {
            incr smaller
        }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "power_recover: $smaller cells resized, [expr {[llength $changed] - $smaller}] added"

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "power_recover: [dict size $nets] nets routed again"

# =============================================================================
# Fill and detailed route
# =============================================================================

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

detailed_route \
    -output_drc $report_dir/10_power_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -verbose 1

save_stage 10_power

# =============================================================================
# Checks
# =============================================================================

drt::check_drc -output_file $report_dir/10_power_check.rpt
set report [open $report_dir/10_power_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $report_dir/10_power_antennas.rpt]
puts "power_recover: $markers router markers, $antennas antenna nets"
if {$markers > 0 || $antennas > 0} {
    error "power_recover: the route is not clean"
}
