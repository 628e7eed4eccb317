# -----------------------------------------------------------------------------
# mask_clock.tcl  New clock gates hung on the clk tree
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_physical
read_stage 20_mask_place
source flow/mask_common.tcl

set db [ord::get_db]

# =============================================================================
# Leaf buffers of the release tree
# =============================================================================

# A new clock gate takes the place of a sink at the leaf level: each group of
# up to eight gates gets a leaf buffer of its own, of the master of the
# nearest release leaf buffer and driven by that buffer's own input net, so
# its arrival is that of its neighbours. The input net must have room for
# the new buffer under the library's fanout limit of 8. Leaves behind a
# release clock gate are passed over, since their clock is gated.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk [$inst getName]]} {
        lappend leaves $inst
    }
}
puts "mask_clock: [llength $leaves] release leaf buffers"

proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set gates {}
foreach inst [new_cells] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}

# Gates in groups of eight, in order along x within each unit
set groups {}
foreach unit {u_regs u_law} {
    set members {}
    foreach gate $gates {
        if {[string match $unit.* [$gate getName]]} {
            lappend members [list [lindex [centre $gate] 0] $gate]
        }
    }
    set members [lmap item [lsort -integer -index 0 $members] { lindex $item 1 }]
    for {set start 0} {$start < [llength $members]} {incr start 8} {
        lappend groups [lrange $members $start [expr {$start + 7}]]
    }
}

set index 0
foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach gate $group {
        lassign [centre $gate] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]

    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set parent [[$leaf findITerm A] getNet]
        if {[fanout $parent] >= 8 || ![string match clknet_*_clk [$parent getName]]} continue
        lassign [centre $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "mask_clock: no leaf level net with room"
    }
    set parent [[$best findITerm A] getNet]
    set master [$best getMaster]
    set name eco_mask_clkbuf_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block eco_mask_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach gate $group {
        [$gate findITerm CLK] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "mask_clock: %s (%s) on %s beside %s, %.0f um away, %d gates" $name [$master getName] \
        [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}] [llength $group]]
    incr index
}

# A clock gate's own output is too weak for its eight flops, whose clock
# slew would reach 320 ps, so each gate drives them through a buffer, as the
# release tree has below its gates.
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
            lassign [centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    set name eco_mask_gclkbuf_$index
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
    set net [odb::dbNet_create $block eco_mask_gclknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    incr index
}

foreach gate $gates {
    foreach pin {CLK GCLK} {
        set net [[$gate findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "mask_clock: [$gate getName]/$pin is on no net"
        }
        $net setSigType CLOCK
    }
}

connect_supplies
place_new_cells
save_stage 21_mask_clock
