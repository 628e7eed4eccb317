# -----------------------------------------------------------------------------
# picture.tcl  Picture of the placed layout
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM_DIR)
set stage    [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "7_place_detail"}]
set image    [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/txseq_placed.png"}]
set width    [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 720}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(SRAM_2P)] && $::env(SRAM_2P)} {
    lappend macros RM_IHPSG13_2P_256x32_c2_bm_bist
}
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(FLOW_DIR)/$stage.def

# Cells, macros and pins, without the supply straps. The display controls of
# the GUI do not work without a window, so the options go to save_image.
save_image -width $width \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
