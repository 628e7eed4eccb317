# -----------------------------------------------------------------------------
# mask_scan.tcl  New flops stitched into the clk scan chains
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_physical
read_stage 21_mask_clock
source flow/mask_common.tcl

# =============================================================================
# Release chains
# =============================================================================

# Repair left buffers, delay cells and inverter pairs on some scan paths.
proc repeater {inst} {
    regexp {^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$} [[$inst getMaster] getName]
}

# The scan load of a net: an SCD pin, reached through repeaters only.
proc next_scd {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $iterm
            } elseif {[repeater $inst]} {
                set out [[$inst findITerm [expr {[$inst findITerm X] eq "NULL" ? "Y" : "X"}]] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    return $found
}

# Each chain as a list of flops from its scan_in port.
proc trace_chain {index} {
    global block
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
        set scd [next_scd $net]
        if {[llength $scd] == 0} {
            return $flops
        }
        if {[llength $scd] > 1} {
            error "mask_scan: chain $index forks after [llength $flops] flops"
        }
        set inst [[lindex $scd 0] getInst]
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
}

set chains {}
for {set index 0} {$index < 8} {incr index} {
    lappend chains [trace_chain $index]
}
puts "mask_scan: release chains of [lmap chain $chains { llength $chain }] flops"

# =============================================================================
# Groups
# =============================================================================

# The new flops are cut into eight groups of equal count from west to east,
# like the release chains, and each group goes into one chain.
set flops {}
foreach inst [new_cells] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        lappend flops [list [lindex [centre $inst] 0] $inst]
    }
}
set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
set size [expr {[llength $flops] / 8}]
if {$size * 8 != [llength $flops]} {
    error "mask_scan: [llength $flops] new flops do not split into eight groups"
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc distance_to {inst x y} {
    lassign [centre $inst] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# =============================================================================
# Stitching
# =============================================================================

# A group enters its chain between the two neighbours whose detour to the
# group's centre is least. Inside the group the order is the nearest next
# flop, starting from the one nearest the link's first flop.
set lengths {}
for {set index 0} {$index < 8} {incr index} {
    set group [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set chain [lindex $chains $index]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / $size}]
    set y [expr {$sum_y / $size}]

    set best -1
    set best_cost 0
    for {set at 1} {$at < [llength $chain]} {incr at} {
        set before [lindex $chain [expr {$at - 1}]]
        set after [lindex $chain $at]
        set cost [expr {[distance_to $before $x $y] + [distance_to $after $x $y] - [distance $before $after]}]
        if {$best < 0 || $cost < $best_cost} {
            set best $at
            set best_cost $cost
        }
    }
    set before [lindex $chain [expr {$best - 1}]]
    set after [lindex $chain $best]

    set ordered {}
    set left $group
    set from $before
    while {[llength $left]} {
        set pick 0
        for {set i 1} {$i < [llength $left]} {incr i} {
            if {[distance $from [lindex $left $i]] < [distance $from [lindex $left $pick]]} {
                set pick $i
            }
        }
        set from [lindex $left $pick]
        lappend ordered $from
        set left [lreplace $left $pick $pick]
    }

    # The release flop after the group changes only its SCD net.
    set scd [$after findITerm SCD]
    set net [$scd getNet]
    $after setDoNotTouch 0
    $scd disconnect
    foreach inst $ordered {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }
    $scd connect $net
    $after setDoNotTouch 1
    puts [format "mask_scan: chain %d takes %d flops between %s and %s, detour %.0f um" $index $size \
        [$before getName] [$after getName] [expr {$best_cost / double($dbu)}]]
}

# Every new flop is on a chain, and the clk chains differ by one flop at most.
set lengths {}
for {set index 0} {$index < 8} {incr index} {
    lappend lengths [llength [trace_chain $index]]
}
puts "mask_scan: chains of $lengths flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "mask_scan: chain lengths $lengths"
}
foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        error "mask_scan: [$inst getName] is on no chain"
    }
}

save_stage 22_mask_scan
