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

# The release tree hangs its clock gates higher than its plain flops, so
# that a gated flop, two buffers and a gate below, arrives with the others.
# Each group of up to eight new gates therefore gets a buffer of its own
# beside a release leaf buffer that drives release clock gates: of the same
# master and driven by the same net, so that the new gates see the arrival
# of their release neighbours. That net must have room for the new buffer
# under the library's fanout limit of 8. Leaves behind a release clock gate
# are passed over, since their clock is gated.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk [$inst getName]]} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend leaves $inst
            break
        }
    }
}
puts "mask_clock: [llength $leaves] release leaf buffers that drive clock gates"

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

# =============================================================================
# Arrival
# =============================================================================

# The release tree is not balanced level by level, so the buffer's input is
# then moved to the tree net nearby whose arrival, with the delay from the
# buffer's input to its flops added, comes nearest to the mean arrival at the
# release flops. Wires are estimated from the placement.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

set release [release_cells]
set sum 0.0
set count 0
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        if {[string match *pclk* [[[$inst findITerm CLK] getNet] getName]]} continue
        set sum [expr {$sum + [arrival [$inst getName]/CLK]}]
        incr count
    }
}
set mean [expr {$sum / $count}]
puts [format "mask_clock: mean arrival %.3f ns at %d release flops on clk" $mean $count]

set candidates {}
foreach net [$block getNets] {
    if {![string match clknet_*_clk [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    lappend candidates [list $net [$driver getInst]]
}

set buffers {}
foreach inst [new_cells] {
    if {[string match eco_mask_clkbuf_* [$inst getName]]} {
        lappend buffers $inst
    }
}
foreach buffer $buffers {
    set name [$buffer getName]
    set sum 0.0
    set count 0
    foreach gate_pin [[[$buffer findITerm X] getNet] getITerms] {
        if {![$gate_pin isInputSignal]} continue
        set gated [[[$gate_pin getInst] findITerm GCLK] getNet]
        foreach leaf_pin [$gated getITerms] {
            if {![$leaf_pin isInputSignal]} continue
            foreach flop_pin [[[[$leaf_pin getInst] findITerm X] getNet] getITerms] {
                if {[$flop_pin isInputSignal]} {
                    set sum [expr {$sum + [arrival [[$flop_pin getInst] getName]/CLK]}]
                    incr count
                }
            }
        }
    }
    set below [expr {$sum / $count - [arrival $name/A]}]
    set target [expr {$mean - $below}]
    lassign [centre $buffer] x y
    set best ""
    set best_cost 0
    foreach item $candidates {
        lassign $item net driver
        if {[fanout $net] >= 8} continue
        lassign [centre $driver] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance > 400} continue
        # A micron of new wire is taken as 0.5 ps.
        set cost [expr {abs([arrival [$driver getName]/X] - $target) + 0.0005 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $item
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "mask_clock: no tree net with room near $name"
    }
    lassign $best net driver
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    puts [format "mask_clock: %s moved to %s (arrival %.3f ns, target %.3f ns, %.3f ns below)" $name \
        [$net getName] [arrival [$driver getName]/X] $target $below]
}

estimate_parasitics -placement
foreach buffer $buffers {
    set sum 0.0
    set count 0
    foreach gate_pin [[[$buffer findITerm X] getNet] getITerms] {
        if {![$gate_pin isInputSignal]} continue
        foreach leaf_pin [[[[$gate_pin getInst] findITerm GCLK] getNet] getITerms] {
            if {![$leaf_pin isInputSignal]} continue
            foreach flop_pin [[[[$leaf_pin getInst] findITerm X] getNet] getITerms] {
                if {[$flop_pin isInputSignal]} {
                    set sum [expr {$sum + [arrival [[$flop_pin getInst] getName]/CLK]}]
                    incr count
                }
            }
        }
    }
    puts [format "mask_clock: flops below %s arrive at %.3f ns on average, %+.3f ns from the mean" \
        [$buffer getName] [expr {$sum / $count}] [expr {$sum / $count - $mean}]]
}

save_stage 21_mask_clock
