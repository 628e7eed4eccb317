# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placed location
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_physical
read_stage 5_place_global
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# =============================================================================
# Flops by clock
# =============================================================================

# Chains 0 to 7 take every flop on clk, those behind the clock gates too,
# since the gates pass the clock while scan_en is 1. Chain 8 takes the APB
# bridge on pclk.
proc clock_root {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        error "scan_stitch: clock net [$net getName] is driven by [$inst getName]"
    }
    return [clock_root [[$inst findITerm CLK] getNet]]
}

set core_flops {}
set apb_flops  {}
set roots      {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set name [$clock_net getName]
    if {![dict exists $roots $name]} {
        dict set roots $name [clock_root $clock_net]
    }
    switch -- [dict get $roots $name] {
        clk     { lappend core_flops $inst }
        pclk    { lappend apb_flops  $inst }
        default { error "scan_stitch: [$inst getName] is clocked by neither clk nor pclk" }
    }
}
puts "scan_stitch: [llength $core_flops] flops on clk, [llength $apb_flops] on pclk"

# =============================================================================
# Order
# =============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in bands of four rows, each band crossed the other way from the one
# before, starting at the north edge when going south.
proc serpentine {flops direction} {
    global dbu
    set band [expr {round(4 * 3.78 * $dbu)}]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$direction eq "south" ? -($y / $band) : $y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 $keyed] {
        lappend ordered $item
    }
    set result {}
    foreach item [lsort -integer -index 0 $ordered] {
        lappend result [lindex $item 2]
    }
    return $result
}

# A chain runs south along the west half of its slice and back north along
# the east half, so that both ends lie near the north edge with its pins.
proc loop_order {flops} {
    set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
    set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
    concat [serpentine $west south] [serpentine $east north]
}

# The clk flops are cut into eight slices of equal count from west to east,
# chain 0 the westmost like scan_in[0].
set chain_count 8
set by_x [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [centre $inst] 0] $inst }]]
set total [llength $by_x]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set slice [lmap item [lrange $by_x $start [expr {$start + $length - 1}]] { lindex $item 1 }]
    lappend chains [loop_order $slice]
    incr start $length
}
lappend chains [loop_order $apb_flops]

# =============================================================================
# Synchronizers
# =============================================================================

# The first stage of a synchronizer or reset synchronizer ends no chain, and
# its own second stage never follows it directly, so that a shift never
# samples the first stage through the functional path alone.
proc first_stage {inst} {
    regexp {^(u_\w+_(sync|rst)|u_\w+\.u_\w+_sync)\.meta\$} [$inst getName]
}

proc second_stage_of {first inst} {
    regexp {^(.*)\.meta\$} [$first getName] -> prefix
    expr {[string first "$prefix." [$inst getName]] == 0 && ![first_stage $inst]}
}

set fixed {}
foreach chain $chains {
    if {[first_stage [lindex $chain end]]} {
        set first [lindex $chain end]
        set chain [lrange $chain 0 end-1]
        set place [expr {[second_stage_of $first [lindex $chain end]] ? "end-2" : "end-1"}]
        set chain [linsert $chain $place $first]
    }
    set last [expr {[llength $chain] - 1}]
    for {set index 0} {$index < $last} {incr index} {
        set here [lindex $chain $index]
        set next [lindex $chain [expr {$index + 1}]]
        if {[first_stage $here] && [second_stage_of $here $next] && $index + 2 <= $last} {
            set chain [lreplace $chain [expr {$index + 1}] [expr {$index + 2}] \
                           [lindex $chain [expr {$index + 2}]] $next]
        } elseif {[first_stage $here] && [second_stage_of $here $next] && $index >= 1} {
            # The pair closes the chain: the first stage moves one place up.
            set chain [lreplace $chain [expr {$index - 1}] $index \
                           $here [lindex $chain [expr {$index - 1}]]]
        }
    }
    lappend fixed $chain
}
set chains $fixed

foreach chain $chains {
    if {[first_stage [lindex $chain end]]} {
        error "scan_stitch: a chain ends on [[lindex $chain end] getName]"
    }
    for {set index 1} {$index < [llength $chain]} {incr index} {
        set before [lindex $chain [expr {$index - 1}]]
        if {[first_stage $before] && [second_stage_of $before [lindex $chain $index]]} {
            error "scan_stitch: [[lindex $chain $index] getName] follows its first stage"
        }
    }
}

# =============================================================================
# Stitching
# =============================================================================

proc q_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc port_net {name} {
    global block
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Each scan port gets a cell of its own, placed this far inside its pin.
# Release 1.7 keeps these cells out of the repairs, whose buffer removal
# took one and left its port on a flop.
proc port_cell {port master inputs output depth} {
    global block dbu
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] - round($depth * $dbu)}]
    set name [string map {[ _ ] {}} $port]_[string map {sg13g2_ {}} $master]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
    }
    [$cell findITerm X] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {[info exists ::env(SCAN_PORT_CELLS_KEPT)] && $::env(SCAN_PORT_CELLS_KEPT)} {
        $cell setDoNotTouch 1
    }
}

set scan_en [[$block findBTerm scan_en] getNet]
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# chain order instance"
set chain 0
foreach flops $chains {
    set scan_in  "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"

    set previous [odb::dbNet_create $block scan_in_$chain]
    port_cell $scan_in sg13g2_buf_2 [list A [port_net $scan_in]] $previous 10.0

    set order 0
    foreach inst $flops {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [q_net $inst]
        puts $chain_file "$chain $order [$inst getName]"
        incr order
    }

    # scan_out is tied low in the RTL, and its tie cell goes. The last Q
    # reaches the pin through an AND with scan_en and a port buffer, so
    # that the port stays low in function mode as the RTL has it.
    set out_term [$block findBTerm $scan_out]
    set tie_net  [$out_term getNet]
    if {$tie_net ne "NULL"} {
        $out_term disconnect
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    if {[$block findNet $scan_out] ne "NULL"} {
        error "scan_stitch: net $scan_out still drives other loads"
    }
    set out_net [odb::dbNet_create $block $scan_out]
    $out_term connect $out_net
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    port_cell $scan_out sg13g2_and2_2 [list A $previous B $scan_en] $gated 20.0
    port_cell $scan_out sg13g2_buf_2 [list A $gated] $out_net 10.0

    puts [format "scan_stitch: chain %d of %4d flops, %s to %s" $chain [llength $flops] \
              [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}
close $chain_file

# Chain lengths on clk may differ by one flop at most.
set lengths [lmap flops [lrange $chains 0 end-1] { llength $flops }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan_stitch: chain lengths $lengths"
}

# No SCD pin may still shift its own output.
foreach inst [concat $core_flops $apb_flops] {
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
        error "scan_stitch: [$inst getName] still shifts its own output"
    }
}

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
check_placement

connect_supplies
save_stage 6_scan_stitch
