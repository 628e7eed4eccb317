# -----------------------------------------------------------------------------
# extract.tcl  Corner parasitics of a routed DEF
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM_DIR)
set out      $::env(EXTRACT_OUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(SRAM_2P)] && $::env(SRAM_2P)} {
    lappend macros RM_IHPSG13_2P_256x32_c2_bm_bist
}
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# =============================================================================
# Nominal extraction
# =============================================================================

# The kit's rules hold one process corner. Cut resistances are those of the
# technology LEF, which the drop analysis uses too.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.nominal.spef

# =============================================================================
# Corner files
# =============================================================================

# Capacitance is scaled as sign-off scales it (C_UNIT 1.12 at the slow corner,
# 0.88 at the fast one), and resistance is kept.
set scales {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}
set source [open $out.nominal.spef]
set nominal [read $source]
close $source
dict for {corner scale} $scales {
    set count [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
        error "extract: no unit line to scale in $out.nominal.spef"
    }
    set file [open ${out}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
}
file delete $out.nominal.spef
puts "extract: [llength [dict keys $scales]] corner files written"
