# -----------------------------------------------------------------------------
# clock_slew.tcl  Clock-path transition limits at every mode and corner
# -----------------------------------------------------------------------------

# Runs under tclsh, and starts one CHECK_SHELL session for each mode and
# corner only when some SDC sets a clock-path limit.

# =============================================================================
# Clock-path limits in the constraints
# =============================================================================

set sdc_dir $::env(CHECK_SDC_DIR)
set files [lsort [glob -nocomplain [file join $sdc_dir *.sdc]]]
if {![llength $files]} {
    puts "clock_slew: FAIL, no SDC files in $sdc_dir"
    exit 1
}
set setters {}
foreach path $files {
    if {[catch {open $path} channel]} {
        puts "clock_slew: FAIL, cannot read $path"
        exit 1
    }
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set number 0
    foreach line [split $text "\n"] {
        incr number
        set line [regsub {(^|;)\s*#.*$} $line {\1}]
        if {[regexp {\mset_max_transition\M} $line] && [regexp {(^|\s)-clock_path(\s|$)} $line]} {
            lappend setters "$path:$number"
        }
    }
}

if {![llength $setters]} {
    puts "clock_slew: PASS, none of [llength $files] SDC files sets set_max_transition -clock_path\
          ([join $files {, }]), so no clock slew bar applies"
    exit 0
}
puts "clock-path limits at [join $setters {, }]"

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
        set code [catch {exec {*}$::env(CHECK_SHELL) \
                             [file join [file dirname [info script]] clock_slew_pins.tcl] >& $log} message]
        set last [lindex [split [string trim [exec cat $log]] "\n"] end]
        if {$code || ![string match "clock_slew_pins: PASS*" $last]} {
            incr failed
            puts "$mode $corner: [expr {[string match clock_slew_pins:* $last] ? $last : "no verdict, see $log"}]"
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
puts "clock_slew: PASS, clock pins within their limits in $runs mode and corner runs"
exit 0
