# -----------------------------------------------------------------------------
# clock_slew_pins.tcl  Slew at clock pins against clock-path limits
# -----------------------------------------------------------------------------

# Clock-path limits are taken from the SDC as it is read, with its own
# expressions and clock objects already evaluated.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lsearch -inline -regexp $args {^[0-9.]+([eE][-+]?[0-9]+)?$}]
        foreach clock [lindex $args end] {
            dict set ::clock_limits [get_name $clock] $value
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] layout_setup.tcl]

if {![dict size $clock_limits]} {
    error "$::env(CHECK_SDC) sets no clock-path limit in this session"
}

# =============================================================================
# Clock pins
# =============================================================================

set checked 0
set over {}
set worst_margin ""
foreach pin [get_pins */*] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $clock_limits $name]} {
            continue
        }
        set limit [dict get $clock_limits $name]
        set margin [expr {$limit - $slew}]
        if {$worst_margin eq "" || $margin < $worst_margin} {
            set worst_margin $margin
            set worst_pin "[get_full_name $pin] ($name)"
        }
        if {$margin < 0} {
            lappend over [format "%s %.3f ns over %s" [get_full_name $pin] $slew $limit]
        }
        incr checked
    }
}
if {!$checked} {
    error "no clock pin carries a clock with a limit"
}

foreach line [lrange $over 0 9] {
    puts $line
}
set summary [format "%d clock pins, worst margin %.3f ns at %s" $checked $worst_margin $worst_pin]
if {[llength $over]} {
    puts "clock_slew_pins: FAIL, [llength $over] over the limit, $summary"
    exit 1
}
puts "clock_slew_pins: PASS, $summary"
exit 0
