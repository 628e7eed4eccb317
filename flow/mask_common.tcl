# -----------------------------------------------------------------------------
# mask_common.tcl  Shared procedures of the element-mask ECO stages
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The release 1.0 instances, written by the first stage, are never moved,
# resized or removed by a later one.
proc release_cells {} {
    global flow_dir
    set file [open $flow_dir/release_cells.txt]
    set names [split [string trim [read $file]] "\n"]
    close $file
    set result [dict create]
    foreach name $names {
        dict set result $name 1
    }
    return $result
}

proc new_cells {} {
    global block
    set release [release_cells]
    set result {}
    foreach inst [$block getInsts] {
        if {![dict exists $release [$inst getName]]} {
            lappend result $inst
        }
    }
    return $result
}

proc fix_release_cells {} {
    global block
    set release [release_cells]
    foreach inst [$block getInsts] {
        if {[dict exists $release [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            $inst setDoNotTouch 1
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_nets {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Legalize the new cells alone: the release cells are locked around the
# detailed placement and then kept locked.
proc place_new_cells {} {
    fix_release_cells
    detailed_placement
    check_placement
}

# Every wire of the given nets is removed so that the incremental global
# route and the detailed route take them again.
proc unroute {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
