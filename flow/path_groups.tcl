# -----------------------------------------------------------------------------
# path_groups.tcl  Worst path of each timing group of a stage
# -----------------------------------------------------------------------------

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
if {$::env(GROUPS_PARASITICS) eq "global_routing"} {
    set corner_rc 1
}
source flow/setup.tcl

set stage $::env(GROUPS_STAGE)
read_stage $stage
if {$::env(GROUPS_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_constraints
if {$::env(GROUPS_MODE) eq "shift"} {
    read_sdc $shift_sdc
}
set_layers
# The stage's routes are not kept in the database, so a routed stage is
# routed again here; slack may differ from the stage's own by some 0.1 ns.
# The final layout is timed with its extracted parasitics.
switch -- $::env(GROUPS_PARASITICS) {
    global_routing {
        global_route
        estimate_parasitics -global_routing
    }
    extracted {
        foreach corner $corners {
            read_spef -corner $corner $flow_dir/final/txseq_$corner.spef
        }
    }
    default {
        estimate_parasitics -$::env(GROUPS_PARASITICS)
    }
}

# =============================================================================
# Groups
# =============================================================================

proc cells {pattern} {
    get_cells -quiet $pattern
}
proc data_pins {pattern} {
    get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == D"
}
proc srams {} {
    get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *
}
proc sram_inputs {} {
    get_pins -quiet -of_objects [srams] -filter "direction == input && name !~ A_CLK"
}

set groups [list \
    pul_ready        [list -from [get_ports pul_ready]] \
    law_held         [list -from [get_ports pul_ready] -to [cells u_law.held*]] \
    surface_in       [list -from [get_ports {srf_data[*] srf_valid srf_last}]] \
    trigger_in       [list -from [get_ports shot_trigger]] \
    sample_in        [list -from [get_ports {smp_in_data[*] smp_in_valid}]] \
    sample_stages    [list -from [cells u_sample.mid_*] -to [cells u_sample.out_*]] \
    sample_out       [list -to [get_ports {smp_out_data[*] smp_out_valid}]] \
    law_out          [list -to [get_ports {pul_data[*] pul_valid law_ready}]] \
    mask_select      [list -from [cells u_law.bank_mask*]] \
    couplant_engine  [list -to [data_pins u_seq.couplant*]] \
    part_engine      [list -to [data_pins u_seq.u_part_engine.*]] \
    lanes            [list -to [data_pins lane*]] \
    sram_read        [list -from [srams]] \
    sram_inputs      [list -to [sram_inputs]] \
    apb              [list -from [get_clocks pclk] -to [get_clocks pclk]]]

set name [string map {/ _} $stage]_$::env(GROUPS_MODE)_groups
set out [open $report_dir/$name.txt w]
puts $out [format "%-16s %9s  %s" group "slack ns" "worst path"]
set rpt [open $report_dir/$name.rpt w]
foreach {group arguments} $groups {
    set paths [find_timing_paths -path_delay max -corner slow_1p08V_125C {*}$arguments -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $out [format "%-16s %9s  %s" $group - "no path"]
        continue
    }
    set path [lindex $paths 0]
    puts $out [format "%-16s %9.3f  %s -> %s" $group [get_property $path slack] \
                   [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -corner slow_1p08V_125C {*}$arguments -fields {slew cap fanout} \
        -format full_clock_expanded > $report_dir/$name.part
    set part [open $report_dir/$name.part]
    puts -nonewline $rpt "Group $group\n[read $part]"
    close $part
}

close $rpt
file delete $report_dir/$name.part

# =============================================================================
# Worst endpoints
# =============================================================================

puts $out ""
puts $out "ten worst setup endpoints at slow_1p08V_125C"
foreach path [lrange [find_timing_paths -path_delay max -corner slow_1p08V_125C -group_path_count 10 \
                         -endpoint_path_count 1 -sort_by_slack] 0 9] {
    puts $out [format "  %7.3f  %s -> %s" [get_property $path slack] \
                   [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# =============================================================================
# Totals
# =============================================================================

# Every failing endpoint once, with its worst path.
puts $out ""
foreach {side corner} {max slow_1p08V_125C max typ_1p20V_25C max fast_1p32V_m40C min slow_1p08V_125C min typ_1p20V_25C min fast_1p32V_m40C} {
    set worst ""
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max 1e6 \
                      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack >= 0} break
        set total [expr {$total + $slack}]
        incr count
    }
    puts $out [format "%-5s %-16s WNS %7.3f ns  TNS %9.3f ns  failing endpoints %d" \
                   [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst $total $count]
}
close $out
puts "path_groups: $report_dir/$name.txt"
