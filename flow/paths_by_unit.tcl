# -----------------------------------------------------------------------------
# paths_by_unit.tcl  Worst setup path of each endpoint at a saved stage
# -----------------------------------------------------------------------------

# From global routing on, wires take sign-off's corner scaling, as the
# stages do.
set corners {slow_1p08V_125C fast_1p32V_m40C}
set stage   $::env(PATHS_STAGE)
if {[scan $stage %d] >= 9} {
    set corner_rc 1
}
source flow/setup.tcl

read_stage $stage
if {[scan $stage %d] >= 8} {
    set ::clock_tree_built 1
}
read_constraints
set_layers

# Global routes from the route stage on, placement estimates before it.
if {[scan $stage %d] >= 9} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set out [open $report_dir/${stage}_endpoints.tsv w]
puts $out "slack_ns\tgroup\tstart\tend"
foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$path slack]
    if {$slack > 1e20} continue
    puts $out [format "%.4f\t%s\t%s\t%s" [expr {$slack * 1e9}] [$path path_group] \
                   [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $out
puts "paths_by_unit: $report_dir/${stage}_endpoints.tsv written"
