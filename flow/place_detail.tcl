# -----------------------------------------------------------------------------
# place_detail.tcl  Legal placement, timing repair and placed reports
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_stage 6_scan_stitch
read_constraints
set_layers

# =============================================================================
# Spare cells
# =============================================================================

# Only the speed grade carries them; releases 1.0 and 1.1 keep their layout.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
    source flow/spares.tcl
}

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
improve_placement
check_placement

# =============================================================================
# Timing repair
# =============================================================================

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
    > $report_dir/7_place_detail_paths.rpt
report_checks -path_delay max -path_group clk -group_path_count 100 -format end \
    > $report_dir/7_place_detail_ends.rpt
report_failing_paths -format tsv -max_count 200 -file $report_dir/7_place_detail_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/7_place_detail_electrical.rpt

write_verilog $flow_dir/7_place_detail.v
write_abstract_lef -bloat_occupied_layers $flow_dir/7_place_detail.lef
connect_supplies
save_stage 7_place_detail
