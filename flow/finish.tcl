# -----------------------------------------------------------------------------
# finish.tcl  Final database, netlists, parasitics and timing
# -----------------------------------------------------------------------------

set corners   {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set corner_rc 1
source flow/setup.tcl

read_stage $::env(ROUTED_STAGE)
set ::clock_tree_built 1
read_constraints

set final_dir $flow_dir/final
file mkdir $final_dir

# =============================================================================
# Database and netlists
# =============================================================================

write_db  $final_dir/txseq.odb
write_def $final_dir/txseq.def

# The logical netlist leaves out fill and antenna cells, which have no
# function. The physical one keeps every cell and supply connection.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} \
    $final_dir/txseq.v
write_verilog -include_pwr_gnd $final_dir/txseq_physical.v

# =============================================================================
# Parasitics
# =============================================================================

# The corner files come from the extraction of the routed DEF, the same
# layout as the database above.
foreach corner $corners {
    file copy -force $flow_dir/parasitics/$::env(ROUTED_STAGE)_$corner.spef $final_dir/txseq_$corner.spef
    read_spef -corner $corner $final_dir/txseq_$corner.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read again with the
# parasitics in, they pick the register that sign-off picks.
read_constraints

# =============================================================================
# Timing, function mode
# =============================================================================

proc timing_reports {mode} {
    global corners report_dir
    set prefix $report_dir/11_finish_$mode
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > ${prefix}_paths.rpt
    report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > ${prefix}_hold.rpt
    foreach corner $corners {
        puts "finish: $mode $corner"
        report_checks -corner $corner -path_delay min_max -format end -group_path_count 1
        puts [format "finish: slack %-5s %-15s setup %7.3f hold %7.3f" $mode $corner \
            [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
}

timing_reports func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/11_finish_electrical.rpt
report_clock_skew
report_clock_skew -hold

# =============================================================================
# Timing, shift mode
# =============================================================================

read_sdc $shift_sdc
timing_reports shift

# =============================================================================
# Abstract, constraints and area
# =============================================================================

# Each mode's SDC is written from the constraints that sign-off reads, with
# the helper's reference pins resolved, so that it stands alone.
write_sdc $final_dir/txseq_shift.sdc
read_constraints
write_sdc $final_dir/txseq_func.sdc
write_abstract_lef -bloat_occupied_layers $final_dir/txseq.lef
report_design_area
