# -----------------------------------------------------------------------------
# clock_tree.tcl  Utilization, clock skew and insertion delay
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_setup.tcl]

# Port budgets count from the mean clock arrival at the registers, and the
# sign-off clock rule lets a port register lie at most 300 ps from that mean.
# The spread is held to the same figure at the typical corner.
set skew_limit 0.300

set faults {}

# =============================================================================
# Utilization
# =============================================================================

# The band is the one the floorplan check applies to the placed layout.
set script [open flow/check_floorplan.py]
set text [read $script]
close $script
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "release"}]
set pattern [string map [list LEVEL $level] {\n *"LEVEL": \{"arrangement": "\w+", "utilization": \(([0-9.]+), ([0-9.]+)\)}]
if {![regexp $pattern $text -> low high]} {
    error "no utilization band of level $level in flow/check_floorplan.py"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization  %.4f  cells %.0f um2  macros %.0f um2  core %.0f um2  band %s to %s" \
          $utilization $cell_area $macro_area $core_area $low $high]
if {$utilization < $low || $utilization > $high} {
    lappend faults [format "utilization %.3f outside %s to %s" $utilization $low $high]
}

# =============================================================================
# Clock arrivals
# =============================================================================

puts [format "%-6s %-9s %6s %10s %10s %10s %10s" clock sinks count min_ns max_ns spread_ns mean_ns]
foreach clock {clk pclk} {
    set groups [dict create registers {} macros {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict lappend groups [expr {[is_macro $pin] ? "macros" : "registers"}] \
            [get_property $pin arrival_max_rise]
    }
    dict for {group arrivals} $groups {
        if {[llength $arrivals] == 0} {
            if {$group eq "registers"} {
                lappend faults "no register clock pins on $clock"
            }
            continue
        }
        set sorted [lsort -real $arrivals]
        set first [lindex $sorted 0]
        set last [lindex $sorted end]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set spread [expr {$last - $first}]
        puts [format "%-6s %-9s %6d %10.3f %10.3f %10.3f %10.3f" \
                  $clock $group [llength $arrivals] $first $last $spread $mean]
        if {$group eq "registers" && $corner eq "typ" && $spread > $skew_limit} {
            lappend faults [format "%s register skew %.3f ns over %.3f" $clock $spread $skew_limit]
        }
    }
}

# =============================================================================
# Verdict
# =============================================================================

if {[llength $faults]} {
    puts "clock_tree: FAIL at $corner, [join $faults {, }]"
    exit 1
}
puts [format "clock_tree: PASS at %s, utilization %.3f%s" $corner $utilization \
          [expr {$corner eq "typ" ? ", register skew within [format %.0f [expr {$skew_limit * 1000}]] ps" : ""}]]
exit 0
