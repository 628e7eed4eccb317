# -----------------------------------------------------------------------------
# place_global.tcl  Timing-driven global placement and repair
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_stage 4_pdn
read_constraints
set_layers

# =============================================================================
# Placement
# =============================================================================

global_placement -timing_driven -routability_driven -density 0.60

# =============================================================================
# Ports and electrical repair
# =============================================================================

estimate_parasitics -placement
buffer_ports

# The reset pins' nets kept as buffer_ports leaves them. Release 1.6's
# timing repair took the rst_n buffer out again and left the pin on the
# reset synchronizer.
if {[info exists ::env(PORT_BUFFERS_KEPT)] && $::env(PORT_BUFFERS_KEPT)} {
    set_dont_touch [get_nets {rst_n presetn}]
}

# scan_en is held by case analysis, which would leave its thousands of scan
# enable pins on one net; -case_ports gives it a buffer tree.
repair_design -case_ports

# =============================================================================
# Checks and reports
# =============================================================================

# Every endpoint timed. rst_n and presetn have no input delay by design, so
# that one check is left out here.
set clean [check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock \
               -no_clock -loops -generated_clocks]
if {!$clean} {
    error "place_global: check_setup found unconstrained or unclocked pins"
}

report_design_area
report_checks -path_delay max -group_path_count 10 > $report_dir/5_place_global_paths.rpt
report_wns
report_tns

connect_supplies
save_stage 5_place_global
