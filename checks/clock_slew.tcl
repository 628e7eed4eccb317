# -----------------------------------------------------------------------------
# clock_slew.tcl  Clock-pin slew at every mode and corner
# -----------------------------------------------------------------------------

# Runs under tclsh and starts one CHECK_SHELL session for each mode and
# corner.

# =============================================================================
# Bars
# =============================================================================

set bars {}
foreach entry [expr {[info exists ::env(CHECK_SLEW_BARS)] ? $::env(CHECK_SLEW_BARS) : ""}] {
    lassign [split $entry "="] corner value
    dict set bars $corner $value
}
set source [expr {[info exists ::env(CHECK_SLEW_SOURCE)] ? [string trim $::env(CHECK_SLEW_SOURCE)] : ""}]

set missing {}
foreach corner $::env(CHECK_CORNERS) {
    if {![dict exists $bars $corner] || ![string is double -strict [dict get $bars $corner]]
        || [dict get $bars $corner] <= 0} {
        lappend missing $corner
    }
}
if {[llength $missing]} {
    puts "clock_slew: FAIL, no clock slew bar set for [join $missing {, }]"
    exit 1
}
if {$source eq ""} {
    puts "clock_slew: FAIL, the clock slew bars give no source"
    exit 1
}

set listed {}
foreach corner $::env(CHECK_CORNERS) {
    lappend listed [format "%s %.3f ns" $corner [dict get $bars $corner]]
}
puts "bars: [join $listed {, }]"
puts "source: $source"

# =============================================================================
# Slew at every clock pin, one session per mode and corner
# =============================================================================

set failed 0
set runs 0
foreach mode_entry $::env(CHECK_MODES) {
    lassign [split $mode_entry "="] mode sdc
    foreach corner $::env(CHECK_CORNERS) {
        set log [file join $::env(CHECK_OUT) clock_slew_${mode}_$corner.log]
        set ::env(CHECK_SDC) $sdc
        set ::env(CHECK_CORNER) $corner
        set ::env(CHECK_SLEW_BAR) [dict get $bars $corner]
        set code [catch {exec {*}$::env(CHECK_SHELL) \
                             [file join [file dirname [info script]] clock_slew_pins.tcl] >& $log} message]
        set last [lindex [split [string trim [exec cat $log]] "\n"] end]
        if {$code || ![string match "clock_slew_pins: PASS*" $last]} {
            incr failed
            puts "$mode $corner: [expr {[string match clock_slew_pins:* $last] ? $last : "no verdict, see $log"}]"
            foreach line [split [exec cat $log] "\n"] {
                if {[string match "* ns over *" $line]} {
                    puts "    $line"
                }
            }
        } else {
            puts "$mode $corner: $last"
        }
        incr runs
    }
}

if {$failed} {
    puts "clock_slew: FAIL, $failed of $runs mode and corner runs"
    exit 1
}
puts "clock_slew: PASS, clock pins within their bars in $runs mode and corner runs"
exit 0
