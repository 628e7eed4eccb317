# -----------------------------------------------------------------------------
# clock_slew_pins.tcl  Slew at clock pins against one corner's bar
# -----------------------------------------------------------------------------

set bar $::env(CHECK_SLEW_BAR)
if {![string is double -strict $bar] || $bar <= 0} {
    error "no clock slew bar for the $::env(CHECK_CORNER) corner"
}

# A clock-path limit in the SDC can only tighten the bar for its own clock.
# It is taken as the SDC is read, with expressions and clock objects
# already evaluated.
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

set tightened {}
dict for {clock limit} $clock_limits {
    if {$limit < $bar} {
        lappend tightened [format "%s %.3f ns from the SDC" $clock $limit]
    }
}

# =============================================================================
# Clock pins
# =============================================================================

# Clock pins of flops, clock gates and SRAMs that a clock reaches. Pins
# inside the tree are held only to their Liberty limits, and tied clock pins
# (SRAM BIST clocks, spare flops) carry no clock.
set checked 0
set over {}
set worst_margin ""
foreach pin [get_pins */*] {
    set port [get_property $pin liberty_port]
    if {$port eq "" || ![get_property $port is_clock] || ![sta::is_clock $pin]} {
        continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        set limit $bar
        if {[dict exists $clock_limits $name] && [dict get $clock_limits $name] < $limit} {
            set limit [dict get $clock_limits $name]
        }
        set margin [expr {$limit - $slew}]
        if {$worst_margin eq "" || $margin < $worst_margin} {
            set worst_margin $margin
            set worst_slew $slew
            set worst_pin "[get_full_name $pin] ($name)"
        }
        if {$margin < 0} {
            lappend over [format "%s (%s) %.3f ns over %.3f" [get_full_name $pin] $name $slew $limit]
        }
        incr checked
    }
}
if {!$checked} {
    error "no clock reaches a clock pin"
}

# =============================================================================
# Verdict
# =============================================================================

foreach line [lrange $over 0 9] {
    puts $line
}
set bars [join [linsert $tightened 0 [format "bar %.3f ns" $bar]] ", "]
set summary [format "%d clock pins, %s, worst %.3f ns at %s, margin %.3f ns" \
                 $checked $bars $worst_slew $worst_pin $worst_margin]
if {[llength $over]} {
    puts "clock_slew_pins: FAIL, [llength $over] over the bar, $summary"
    exit 1
}
puts "clock_slew_pins: PASS, $summary"
exit 0
