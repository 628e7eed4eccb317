# -----------------------------------------------------------------------------
# picture.tcl  Picture of the placed layout
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM_DIR)
set stage    [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_place_detail"}]
set image    [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/txseq_placed.png"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(FLOW_DIR)/$stage.def

# Cells, macros and pins, with the supply straps faint and no signal wires.
gui::set_display_controls "Layers/*"             visible false
gui::set_display_controls "Layers/TopMetal1"     visible true
gui::set_display_controls "Layers/Metal5"        visible true
gui::set_display_controls "Nets/Signal"          visible false
gui::set_display_controls "Nets/Clock"           visible false
gui::set_display_controls "Instances/*"          visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/Pins"  visible false

save_image -width 1400 $image
