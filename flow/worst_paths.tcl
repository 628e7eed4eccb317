# -----------------------------------------------------------------------------
# worst_paths.tcl  Worst setup and hold path of one mode and corner
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM_DIR)
set layout   $::env(PATHS_LAYOUT)
set mode     $::env(PATHS_MODE)
set corner   $::env(PATHS_CORNER)
set out      $::env(PATHS_OUT)

# One corner a session, as sign-off times it. The SRAMs' fast view is the
# only one at -55 C.
set macro_corner [dict get {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C   typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(SRAM_2P)] && $::env(SRAM_2P)} {
    lappend macros RM_IHPSG13_2P_256x32_c2_bm_bist
}
foreach macro $macros {
    read_liberty $sram/lib/${macro}_$macro_corner.lib
}
read_db  $layout/layout/final.odb
read_spef $layout/parasitics/$corner.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Reports
# =============================================================================

# With PATHS_THROUGH (cell name patterns) only paths through those cells,
# and with PATHS_TO only paths that end at those registers.
set through {}
if {[info exists ::env(PATHS_THROUGH)] && $::env(PATHS_THROUGH) ne ""} {
    set through [list -through [get_cells $::env(PATHS_THROUGH)]]
}
if {[info exists ::env(PATHS_TO)] && $::env(PATHS_TO) ne ""} {
    lappend through -to [get_cells $::env(PATHS_TO)]
}
foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded {*}$through \
        -fields {input_pins slew cap fanout} -digits 4 > ${out}_$name.rpt
}
puts "worst_paths: $mode $corner written"
