# -----------------------------------------------------------------------------
# congestion_map.tcl  Routing congestion of a placed stage by gcell
# -----------------------------------------------------------------------------

# The router's databases cannot be read here, so the stage's DEF is routed
# globally again with the flow's layers and derating, and the heat map of
# that route is written as a table. The heat map is filled only in the GUI,
# so this runs as openroad -gui with QT_QPA_PLATFORM=offscreen.
set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(SRAM_2P)] && $::env(SRAM_2P)} {
    lappend macros RM_IHPSG13_2P_256x32_c2_bm_bist
}
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(CONGESTION_DEF)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_OUT).rpt

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_OUT).csv
