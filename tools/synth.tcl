# -----------------------------------------------------------------------------
# synth.tcl  Synthesis of txseq at the slow corner
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM_DIR)
set out      $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# =============================================================================
# Libraries
# =============================================================================

# Standard cells first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wires come from the wire load model, which
# more than doubles the area of a block of this size.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# The two-port surface store of release 1.7 only, so that earlier levels
# read the libraries they were built with.
if {[info exists ::env(SRAM_2P)] && $::env(SRAM_2P)} {
    read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
}

# Scan flops are left to the scan swap after the floorplan, and the clock
# gates come only from the RTL's own instances.
set_dont_use {
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}

# =============================================================================
# Registers and hierarchy
# =============================================================================

# Every register of the RTL keeps its name and polarity, so that the
# sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The flow's netlist is flat, with the dotted names that the constraints use.
# A second pass keeps the modules for cell counts by module; optimisation
# still crosses their borders.
set modules $::env(SYNTH_MODULES)
if {$modules} {
    set_keep_hierarchy -all -across
}

# =============================================================================
# Design and constraints
# =============================================================================

read_rtl -top txseq -parameter COUPLANT_ENGINES=$::env(COUPLANT_ENGINES) {*}$::env(RTL_FILES)

# A clock gate whose enable is constant would be dropped, so every gate of
# the RTL is held.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# The constraints name flat cells, so the pass with kept modules times every
# clock at the core period instead of reading them.
# The speed grade is built at high effort: at medium, the couplant engines'
# adders came out as ripple chains of single-drive gates that took 5.2 ns of
# the 6.25 ns period after global routing.
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
if {$modules} {
    synthesize -period 7.14 -stages $out/stages
} else {
    read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
    synthesize -effort $effort -stages $out/stages
}

# =============================================================================
# Reports and netlist
# =============================================================================

report_results          > $out/results.rpt
report_estimate         > $out/estimate.rpt
report_cell_usage       > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check       > $out/self_check.rpt

write_netlist -flat $out/txseq.v
