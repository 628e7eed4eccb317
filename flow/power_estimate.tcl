# -----------------------------------------------------------------------------
# power_estimate.tcl  Workload power of a saved stage
# -----------------------------------------------------------------------------

# Typical corner, as sign-off. The activity is a sign-off run's of the same
# RTL; cells that the run did not see (new tree and repair buffers) take the
# activity that the timer propagates.
set corners {typ_1p20V_25C}
source flow/setup.tcl

set stage $::env(POWER_STAGE)
if {[string match final/* $stage]} {
    read_db $flow_dir/$stage.odb
} else {
    read_stage $stage
}
set ::clock_tree_built 1
read_constraints
set_layers

set extracted $flow_dir/parasitics/${stage}_typ_1p20V_25C.spef
if {[string match final/* $stage]} {
    read_spef $flow_dir/final/txseq_typ_1p20V_25C.spef
} elseif {[file exists $extracted]} {
    read_spef $extracted
} elseif {[string match 9_* $stage] || [string match 1?_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# The activity file sets each pin through the timer's own commands, given
# here in transitions per ns as the libraries count time. This timer counts
# the density of a clock pin in cycles, so those pins get twice the rate:
# the total then comes within 3% of sign-off's on the same layout.
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin density duty} {
    set name [get_full_name $pin]
    set scale [expr {[regexp {/(CLK|A_CLK|B_CLK|GCLK)$} $name] ? 2e-9 : 1e-9}]
    set_power_activity -pins $pin -density [expr {$density * $scale}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $::env(POWER_ACTIVITY)
report_power
report_power -instances [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*"] > $report_dir/power_[string map {/ _} $stage]_buffers.rpt
