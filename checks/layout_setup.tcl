# -----------------------------------------------------------------------------
# layout_setup.tcl  Final layout and one corner for timing checks
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM_DIR)
set corner   $::env(CHECK_CORNER)
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(SRAM_2P)] && $::env(SRAM_2P)} {
    lappend macros RM_IHPSG13_2P_256x32_c2_bm_bist
}

# The kit has no -40 C view of the SRAMs, so the fast corner takes their
# -55 C one.
set views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
    error "unknown corner $corner"
}
lassign [dict get $views $corner] cell_view sram_view

foreach path [list $::env(CHECK_DEF) $::env(CHECK_SDC)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# =============================================================================
# Layout and libraries
# =============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_$sram_view.lib
}
read_def $::env(CHECK_DEF)

# =============================================================================
# Constraints and parasitics
# =============================================================================

read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# A % in the SPEF name stands for the corner, as in txseq_%.spef.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? [string map [list % $cell_view] $::env(CHECK_SPEF)] : ""}]
if {$spef ne "" && [file readable $spef]} {
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef_out [file join $::env(CHECK_OUT) extracted_$corner.spef]
    write_spef $spef_out
    read_spef $spef_out
    set parasitics "extracted from the routed layout"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, the layout is not routed"
}
puts "$corner corner, parasitics $parasitics"

proc is_macro {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [[$inst getMaster] isBlock]
}
