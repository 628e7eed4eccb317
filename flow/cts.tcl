# -----------------------------------------------------------------------------
# cts.tcl  Clock trees, useful skew and repair at both corners
# -----------------------------------------------------------------------------

set corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/setup.tcl

read_stage 7_place_detail
read_constraints
set_layers

# =============================================================================
# Clock gates among their registers
# =============================================================================

# The low-power part moves each clock gate to the middle of the pins that
# its gated clock reaches, so that the tree below the gate starts there and
# the wires that run while the gate is closed stay short.
if {$::env(CTS_GATES_AT_SINKS)} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        incr moved
    }
    detailed_placement
    puts "cts: $moved clock gates moved among their registers"
}

# =============================================================================
# Clock trees
# =============================================================================

# The kit's fanout limit of 8 binds the tree too, so clusters hold 8 sinks.
# The low-power part sets its own cluster span, cell list and slew aim.
set slew_aim [expr {$::env(CTS_MAX_SLEW) ne "" ? [list -max_slew $::env(CTS_MAX_SLEW)] : {}}]
clock_tree_synthesis \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_SPAN) \
    -max_skew 0.15 \
    {*}$slew_aim

# =============================================================================
# Early SRAM clocks
# =============================================================================

# Port budgets count from the mean arrival at the registers once the tree
# stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# An SRAM needs about 0.85 ns of hold on its inputs at the slow corner, and
# its read takes 5.5 ns before the capture register. Each SRAM clock pin is
# moved off its leaf onto a branch of its own, fed from the first tree net
# upstream that arrives at least 0.6 ns before the leaf did, buffers of
# the branch included, and that has room for one more load under the
# fanout limit. The branch starts beside the tap's driver, to keep the tap
# net short, and gets a buffer every 350 um on its way.
set sram_lead     0.6
set stage_delay   0.15
set stage_reach   350.0

# Where strips stand between the tap and an SRAM's clock pin, the branch's
# last wire runs around them. SRAM_CLOCK_AT_PIN adds one buffer to each
# branch and puts the last one beside the pin.
set at_pin [expr {[info exists ::env(SRAM_CLOCK_AT_PIN)] && $::env(SRAM_CLOCK_AT_PIN) ? 1 : 0}]
set block         [ord::get_db_block]
set dbu           [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc stage_count {driver pin_box} {
    global dbu stage_reach
    lassign [$driver getLocation] x y
    set distance [expr {(abs([$pin_box xMin] - $x) + abs([$pin_box yMin] - $y)) / double($dbu)}]
    expr {max(1, int(ceil($distance / $stage_reach)))}
}

# A two-port macro's B_CLK, on the same clock, joins its A_CLK on the
# branch, since port B's read ends in a capture register too.
proc tree_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return [$net getName]
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return [[$driver getInst] getName]
        }
        set net [$input getNet]
    }
}

set index 0
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set name   [get_full_name $sram]
    set clock  [[$block findInst $name] findITerm A_CLK]
    set second [[$block findInst $name] findITerm B_CLK]
    set target [expr {[arrival $name/A_CLK] - $sram_lead}]
    set pin_box [$clock getBBox]
    if {$second ne "NULL" && [tree_root [$second getNet]] ne [tree_root [$clock getNet]]} {
        error "cts: $name/B_CLK and A_CLK are on different clocks"
    }

    set net [$clock getNet]
    while 1 {
        set driver [[$net getFirstOutput] getInst]
        set input  [$driver findITerm A]
        if {$input eq "NULL"} {
            error "cts: no tree net ahead of $name arrives by $target ns"
        }
        set stages [expr {[stage_count $driver $pin_box] + $at_pin}]
        set loads  [expr {[llength [$net getITerms]] - 1}]
        if {$loads < 8 && [arrival [$driver getName]/X] + $stages * $stage_delay <= $target} break
        set net [$input getNet]
    }

    $clock disconnect
    lassign [$driver getLocation] x0 y0
    set x1 [$pin_box xMin]
    set y1 [$pin_box yMin]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $buffer_master sram_clock_buf_${index}_$stage]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block sram_clock_${index}_$stage]
        [$buffer findITerm X] connect $net
        set share [expr {double($stage) / ($stages - $at_pin)}]
        $buffer setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
        $buffer setPlacementStatus PLACED
    }
    $clock connect $net
    if {$second ne "NULL"} {
        $second disconnect
        $second connect $net
    }
    incr index
}
detailed_placement
estimate_parasitics -placement

foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    puts [format "cts: %-40s clock at %.3f ns" [get_full_name $sram] [arrival [get_full_name $sram]/A_CLK]]
}

# =============================================================================
# Repair, function mode
# =============================================================================

repair_design -case_ports
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
repair_timing -hold -hold_margin 0.1

# =============================================================================
# Repair, shift mode
# =============================================================================

# Shift paths from Q to the next SCD are short, and only shift mode times
# them with scan_en at 1.
read_sdc $shift_sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1

read_constraints
estimate_parasitics -placement

# =============================================================================
# Legalization and reports
# =============================================================================

detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $corners {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $report_dir/8_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $report_dir/8_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_cts_electrical.rpt

connect_supplies
save_stage 8_cts
