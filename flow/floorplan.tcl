# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, macro placement and pins
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_physical
read_verilog $::env(SYNTH_DIR)/txseq.v
link_design txseq
read_constraints

# Synthesis leaves buffer trees for placement to build again.
remove_buffers

# Each tied pin gets its own tie cell, so no tie net spans the die.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# =============================================================================
# Core size
# =============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Area as the scan swap after this stage will leave it, with every flop as
# its scan twin. Tie cells are left out because the first repair shares them
# again.
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[string match sg13g2_tie* $name]} continue
    if {[dict exists $scan_twin $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# The core was sized on the first scan netlist of the full RTL: 692,081 um2
# of cells (synthesis without its buffer trees and tie cells, every flop as
# its scan twin) and 471,699 um2 of macros, at 46% utilization, is 2,529,957
# um2. At 1.4 to 1 that is 1,882.08 um (3,921 sites) by 1,345.68 um
# (356 rows). Later netlists are held to it and only reported.
set core_width  1882.08
set core_height 1345.68
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, %.1f%% of the core" \
          $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# =============================================================================
# Outline
# =============================================================================

set margin_x [expr {31 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x0  $margin_x
set core_y0  $margin_y
set core_x1  [expr {$core_x0 + $core_width}]
set core_y1  [expr {$core_y0 + $core_height}]
set die_x1   [expr {$core_x1 + $margin_x}]
set die_y1   [expr {$core_y1 + $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The platform's tracks miss the cells' grid on the lower five layers.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# =============================================================================
# Macro plan
# =============================================================================

# Strips of the table face each other across a horizontal channel north of
# the core's centre. The channel holds the table's pin and DOUT capture
# registers (26,500 um2), the 16 lanes with the 1,024-bit row file
# (91,100 um2) and the compare tree (27,200 um2): 144,800 um2, or 175,000 um2
# once its 2,080 flops are scan flops. At a density of 0.65 over the 1,802 um
# that the strips span, that is 149.4 um of rows, and with a 20 um halo on
# both sides the channel is 51 rows (192.78 um) high.
set halo          20.0
set macro_space   40.0
set edge_space    40.0
set channel       [expr {51 * $row_height}]
set smp_pitch     2.1
set smp_count     193

set strip_width   784.48
set strip_height  118.78
set store_width   416.64

# The sample bus crosses the north band above the strips, with a halo above
# and below its pins.
set smp_span      [expr {($smp_count - 1) * $smp_pitch}]
set north_band    [expr {$smp_span + 2 * $halo}]
set north_top     [expr {$core_y1 - $north_band}]
set north_y       [expr {$core_y0 + floor(($north_top - $strip_height - $core_y0) / $row_height) * $row_height}]
set south_y       [expr {$core_y0 + floor(($north_y - $channel - $strip_height - $core_y0) / $row_height) * $row_height}]
set west_x        [expr {$core_x0 + $edge_space}]
set east_x        [expr {$core_x1 - $edge_space - $strip_width}]
set centre_gap    [expr {$east_x - $west_x - $strip_width}]

# South band: the law buffer stands 60 um off the south edge with its pins
# down, so that the drain and the pul_* registers sit between it and the
# pins. The surface store is mirrored in the south-east corner.
set law_x         [expr {($core_x0 + $core_x1 - $store_width) / 2}]
set law_y         [expr {$core_y0 + 60.0}]
set surface_x     [expr {$core_x1 - $edge_space - $store_width}]
set surface_y     [expr {$core_y0 + $halo}]

if {$centre_gap < 100.0} {
    error "floorplan: centre gap between the strips is [format %.1f $centre_gap] um, under 100"
}
if {$north_y - $channel / 2 < ($core_y0 + $core_y1) / 2} {
    error "floorplan: the table channel lies south of the core's centre"
}

proc on_grid {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

# Strip k: 0 north-west, 1 south-west, 2 north-east, 3 south-east. North
# strips stand upright with their pins at the bottom edge, south strips are
# mirrored so that their pins face up into the channel.
set places [dict create \
    strip0  [list $west_x    $north_y   R0] \
    strip1  [list $west_x    $south_y   MX] \
    strip2  [list $east_x    $north_y   R0] \
    strip3  [list $east_x    $south_y   MX] \
    surface [list $surface_x $surface_y MX] \
    law     [list $law_x     $law_y     R0]]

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
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-8s %-36s at %8.2f %8.2f %s" $key $name $x $y $orient]
}
if {[dict size $found] != 6} {
    error "floorplan: found [dict keys $found] of the six macros"
}

# No rows within the halo of a macro.
cut_rows -halo_width_x $halo -halo_width_y $halo

# The rows beside the south strips lead nowhere, and the top 80 um of the
# centre gap between them is the one way from the south band into the
# channel. Filled like the rest, they took engine logic whose nets crowded
# both at global route (40 gcell edges over the derated capacity), so they
# are held to 30% density.
set side_y0 [expr {round(($south_y - $halo) * $dbu)}]
set side_y1 [expr {round(($south_y + $strip_height + $halo) * $dbu)}]
set gap_y0  [expr {round(($south_y + $strip_height - 80.0) * $dbu)}]
foreach {x0 y0 x1 y1} [list \
        $core_x0 $side_y0 $west_x $side_y1 \
        [expr {$east_x + $strip_width}] $side_y0 $core_x1 $side_y1 \
        [expr {$west_x + $strip_width}] $gap_y0 $east_x $side_y1] {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] $y0 [expr {round($x1 * $dbu)}] $y1]
    $blockage setMaxDensity 30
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

# Sample bus: west in, east out, at the same heights so that each bit runs
# straight across the north band. Metal3 and Metal5 alternate.
set smp_top [expr {floor(($core_y1 - $halo) / 0.42) * 0.42}]
set smp_in  [concat smp_in_valid  [bus smp_in_data 192]]
set smp_out [concat smp_out_valid [bus smp_out_data 192]]
place_row $smp_in  {Metal3 Metal5} $smp_top -$smp_pitch y 0
place_row $smp_out {Metal3 Metal5} $smp_top -$smp_pitch y $die_x1

# Surface points: east, just above the surface store.
set srf [concat [bus srf_data 32] srf_valid srf_last srf_ready]
set srf_bottom [expr {ceil(($surface_y + $strip_height + $halo) / 0.42) * 0.42}]
place_row $srf {Metal3} $srf_bottom 2.1 y $die_x1

# Pulser: south, under the law buffer.
set pul [concat [bus pul_data 32] pul_valid pul_ready]
set pul_left [expr {round(($law_x + $store_width / 2 - 33 * 2.4 / 2) / 0.48) * 0.48}]
place_row $pul {Metal4} $pul_left 2.4 x 0

# North: scan, APB, clocks, resets, modes and the trigger, west to east.
set north [concat \
    [bus scan_in 9] \
    apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pprot 3] [bus apb_pstrb 4] \
    [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr \
    pclk presetn clk rst_n test_mode scan_en shot_trigger law_ready \
    [bus scan_out 9]]
set north_left [expr {round((($core_x0 + $core_x1) / 2 - ([llength $north] - 1) * 2.4 / 2) / 0.48) * 0.48}]
place_row $north {Metal4} $north_left 2.4 x $die_y1

# Every port must have a place.
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$term getName] has no pin"
    }
}

# =============================================================================
# Reports
# =============================================================================

report_design_area
save_stage 2_floorplan
