# -----------------------------------------------------------------------------
# synth_eco.tcl  Synthesis of the element-mask ECO logic
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set out      $::env(ECO_SYNTH_DIR)

set_thread_count $::env(THREADS)

# =============================================================================
# Libraries
# =============================================================================

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# The same cells as the release synthesis: scan flops come from the ECO's own
# swap, and clock gates only from the RTL's instances.
set_dont_use {
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dfrbpq_2 sg13g2_dfrbp_2
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =============================================================================
# Design
# =============================================================================

read_rtl -top txseq_mask_eco {*}$::env(ECO_RTL_FILES)
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# The ports are release 1.0 nets whose timing the ECO stage checks in place,
# so the logic is mapped at the core period alone.
synthesize -period 7.14

report_cell_usage -flat > $out/cells.rpt
write_netlist -flat $out/txseq_mask_eco.v
