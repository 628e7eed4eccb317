# -----------------------------------------------------------------------------
# floorplan_compact.tcl  Slot outline, macros and pins of release 1.5
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_physical
read_verilog $::env(SYNTH_DIR)/txseq.v
link_design txseq
read_constraints

remove_buffers
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# =============================================================================
# Slot
# =============================================================================

# The chip's slot is 1,716.00 x 1,224.72 um: a core of 3,513 sites by 316
# rows inside release 1.0's die margins.
set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

set core_width  [expr {3513 * $site_width}]
set core_height [expr {316 * $row_height}]
set margin_x    [expr {31 * $site_width}]
set margin_y    [expr {4 * $row_height}]
set core_x0     $margin_x
set core_y0     $margin_y
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_x1      [expr {$core_x1 + $margin_x}]
set die_y1      [expr {$core_y1 + $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# =============================================================================
# Arrangement
# =============================================================================

# rows: two rows of two strips facing one channel south of the centre, all
#       engines, registers and the sequencer in the north band
# column: the strips as two facing pairs in one column on the west side,
#         a channel each, and every other unit in the east part
set plan [expr {[info exists ::env(COMPACT_PLAN)] ? $::env(COMPACT_PLAN) : "column"}]

set halo         20.0
set strip_width  784.48
set strip_height 118.78
set store_width  416.64
set smp_count    193

proc on_grid {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

proc below_grid {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

switch -- $plan {
    rows {
        set smp_pitch  1.26
        set channel    [expr {64 * $row_height}]
        set west_x     [expr {$core_x0 + $halo}]
        set east_x     [expr {$core_x1 - $halo - $strip_width}]
        set law_x      [expr {($core_x0 + $core_x1 - $store_width) / 2}]
        set law_y      [on_grid [expr {$core_y0 + 60.0}] $core_y0 $row_height]
        set south_y    [on_grid [expr {$law_y + $strip_height + 2 * $halo}] $core_y0 $row_height]
        set north_y    [on_grid [expr {$south_y + $strip_height + $channel}] $core_y0 $row_height]
        set surface_x  [below_grid [expr {$core_x1 - $halo - $store_width}] $core_x0 $site_width]
        set surface_y  [on_grid [expr {$north_y + $strip_height + 2 * $halo}] $core_y0 $row_height]
        set places [dict create \
            strip0  [list $west_x    $north_y   R0] \
            strip1  [list $west_x    $south_y   MX] \
            strip2  [list $east_x    $north_y   R0] \
            strip3  [list $east_x    $south_y   MX] \
            surface [list $surface_x $surface_y MX] \
            law     [list $law_x     $law_y     R0]]
        set side_x0 $core_x0
        set side_x1 $core_x1
    }
    column {
        set smp_pitch  0.84
        set column_x   [expr {$core_x0 + $halo}]
        set side_x0    [expr {$column_x + $strip_width + $halo}]
        set side_x1    $core_x1
        set smp_low    [expr {$core_y1 - $halo - ($smp_count - 1) * $smp_pitch}]
        set top_limit  [expr {$smp_low - $halo}]
        set gap        40.0
        set strip3_y   [on_grid [expr {$core_y0 + $halo}] $core_y0 $row_height]
        set span       [expr {$top_limit - $strip3_y - 4 * $strip_height - $gap}]
        set channel    [expr {floor($span / 2 / $row_height) * $row_height - $row_height}]
        set strip2_y   [on_grid [expr {$strip3_y + $strip_height + $channel}] $core_y0 $row_height]
        set strip1_y   [on_grid [expr {$strip2_y + $strip_height + $gap}] $core_y0 $row_height]
        set strip0_y   [on_grid [expr {$strip1_y + $strip_height + $channel}] $core_y0 $row_height]
        if {$strip0_y + $strip_height > $top_limit} {
            error "floorplan: the column ends at [format %.2f [expr {$strip0_y + $strip_height}]] um, above [format %.2f $top_limit]"
        }
        set law_x      [below_grid [expr {($side_x0 + $side_x1 - $store_width) / 2}] $core_x0 $site_width]
        set law_y      [on_grid [expr {$core_y0 + 60.0}] $core_y0 $row_height]
        set surface_x  [below_grid [expr {$core_x1 - $halo - $store_width}] $core_x0 $site_width]
        set surface_y  [below_grid [expr {$top_limit - 80.0 - $strip_height}] $core_y0 $row_height]
        set places [dict create \
            strip0  [list $column_x  $strip0_y  R0] \
            strip1  [list $column_x  $strip1_y  MX] \
            strip2  [list $column_x  $strip2_y  R0] \
            strip3  [list $column_x  $strip3_y  MX] \
            surface [list $surface_x $surface_y MX] \
            law     [list $law_x     $law_y     R0]]
    }
    default {
        error "floorplan: no arrangement named $plan"
    }
}
puts [format "floorplan: arrangement %s, channel %.2f um, sample pitch %.2f um" $plan $channel $smp_pitch]

# =============================================================================
# Macros
# =============================================================================

set found {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    switch -regexp -matchvar match -- "[$master getName] $name" {
        {^RM_IHPSG13_1P_256x64_c2_bm_bist u_table\.strip\\?\[([0-3])\\?\]\.} { set key strip[lindex $match 1] }
        {^RM_IHPSG13_1P_256x32_c2_bm_bist u_surface\.}                 { set key surface }
        {^RM_IHPSG13_1P_256x32_c2_bm_bist u_law\.}                     { set key law }
        default { error "floorplan: macro $name ([$master getName]) has no place" }
    }
    if {[dict exists $found $key]} {
        error "floorplan: $name and [dict get $found $key] both claim $key"
    }
    dict set found $key $name
    lassign [dict get $places $key] x y orient
    set x [on_grid $x $core_x0 $site_width]
    set y [on_grid $y $core_y0 $row_height]
    dict set places $key [list $x $y $orient]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-8s %-36s at %8.2f %8.2f %s" $key $name $x $y $orient]
}
if {[dict size $found] != 6} {
    error "floorplan: found [dict keys $found] of the six macros"
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# The centre gap between the strips of a row is the way from the north band
# into the channel, so its rows are held to 30% density.
if {$plan eq "rows"} {
    set gap_x0 [expr {$west_x + $strip_width}]
    foreach row_y [list [lindex [dict get $places strip1] 1] [lindex [dict get $places strip0] 1]] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($gap_x0 * $dbu)}] [expr {round(($row_y - $halo) * $dbu)}] \
            [expr {round($east_x * $dbu)}] [expr {round(($row_y + $strip_height + $halo) * $dbu)}]]
        $blockage setMaxDensity 30
    }
}

# =============================================================================
# Pins
# =============================================================================

proc place_row {ports layers start step axis fixed} {
    set position $start
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        if {$axis eq "x"} {
            set location [list $position $fixed]
        } else {
            set location [list $fixed $position]
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Sample bus: west in, east out, each bit at one height on both edges.
set smp_top [expr {floor(($core_y1 - $halo) / 0.42) * 0.42}]
set smp_in  [concat smp_in_valid  [bus smp_in_data 192]]
set smp_out [concat smp_out_valid [bus smp_out_data 192]]
place_row $smp_in  {Metal3 Metal5} $smp_top -$smp_pitch y 0
place_row $smp_out {Metal3 Metal5} $smp_top -$smp_pitch y $die_x1

# Surface points: east, just above the surface store.
lassign [dict get $places surface] surface_x surface_y
set srf [concat [bus srf_data 32] srf_valid srf_last srf_ready]
set srf_bottom [expr {ceil(($surface_y + $strip_height + $halo) / 0.42) * 0.42}]
place_row $srf {Metal3} $srf_bottom 2.1 y $die_x1

# Pulser: south, under the law buffer.
lassign [dict get $places law] law_x law_y
set pul [concat [bus pul_data 32] pul_valid pul_ready]
set pul_left [expr {round(($law_x + $store_width / 2 - 33 * 2.4 / 2) / 0.48) * 0.48}]
place_row $pul {Metal4} $pul_left 2.4 x 0

# North: scan, APB, clocks, resets, modes and the trigger, west to east,
# centred over the logic.
set north [concat \
    [bus scan_in 9] \
    apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pprot 3] [bus apb_pstrb 4] \
    [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr \
    pclk presetn clk rst_n test_mode scan_en shot_trigger law_ready \
    [bus scan_out 9]]
set north_left [expr {round((($side_x0 + $side_x1) / 2 - ([llength $north] - 1) * 2.4 / 2) / 0.48) * 0.48}]
place_row $north {Metal4} $north_left 2.4 x $die_y1

foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$term getName] has no pin"
    }
}

report_design_area
save_stage 2_floorplan
