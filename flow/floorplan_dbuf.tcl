# -----------------------------------------------------------------------------
# floorplan_dbuf.tcl  Outline, macros and pins of release 1.7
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
# Netlist area
# =============================================================================

set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cells as the scan swap will leave them, every flop as its scan twin and the
# tie cells left out, as release 1.0's core was sized.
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

# =============================================================================
# Outline
# =============================================================================

# The outline was derived from this level's first scan netlist at 46%
# utilization and 1.4 to 1, and is held for every later netlist.
set core_sites 4734
set core_rows  430

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set margin_x    [expr {31 * $site_width}]
set margin_y    [expr {4 * $row_height}]
set core_x0     $margin_x
set core_y0     $margin_y
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_x1      [expr {$core_x1 + $margin_x}]
set die_y1      [expr {$core_y1 + $margin_y}]

# The outline this netlist would give, beside the one held.
set wanted_area   [expr {($cell_area + $macro_area) / 0.46}]
set wanted_height [expr {sqrt($wanted_area / 1.4)}]
set wanted_rows   [expr {int(ceil($wanted_height / $row_height - 1e-9))}]
set wanted_sites  [expr {int(ceil(1.4 * $wanted_height / $site_width - 1e-9))}]
set outline [open $report_dir/outline.txt w]
puts $outline [format "%-44s %12.0f um2" "cells with scan, ties left out" $cell_area]
puts $outline [format "%-44s %12.0f um2" "macros" $macro_area]
puts $outline [format "%-44s %12.0f um2" "core at 46%" $wanted_area]
puts $outline [format "%-44s %12.2f um" "core height, 1.4 to 1" $wanted_height]
puts $outline [format "%-44s %7d x %d" "sites and rows for this netlist" $wanted_sites $wanted_rows]
puts $outline [format "%-44s %7d x %d" "sites and rows held" $core_sites $core_rows]
puts $outline [format "%-44s %.2f x %.2f um" "core held" $core_width $core_height]
puts $outline [format "%-44s %.2f x %.2f um" "die held, margins 14.88 and 15.12 um" $die_x1 $die_y1]
puts $outline [format "%-44s %12.0f um2" "die area" [expr {$die_x1 * $die_y1}]]
puts $outline [format "%-44s %12.1f %%" "utilization of the core held" \
                   [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
close $outline
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, %.1f%% of the core" \
          $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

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

# Both arrangements face the two strips of each index across a channel of
# their own, bank 0 upright above with its pins down and bank 1 mirrored
# below, so that each DOUT bit of one bank stands over the same bit of the
# other and the capture registers, the bank select and the lanes meet
# between them. Indices 0 and 1 share the compare tree's third level, as do
# 2 and 3.
# pairs: two columns of two facing pairs, indices 0 and 1 on the west
#        edge, 2 and 3 on the east edge, with the compare tree, sequencer,
#        registers and engines between the columns and in the south band
# rows:  four strip rows around two channels, indices 0 and 1 west and east
#        in the north channel, 2 and 3 in the south one, with the compare
#        tree and engines in the band between the channels
set plan [expr {[info exists ::env(DBUF_PLAN)] ? $::env(DBUF_PLAN) : "pairs"}]

set halo         20.0
set strip_width  784.48
set strip_height 118.78
set store_width  702.83
set store_height 136.97
set law_width    416.64
set law_height   118.78
set smp_count    193
set smp_pitch    0.84

proc on_grid {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

proc below_grid {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

# The bus pins stand from 20 um under the core top, and no macro comes
# within 20 um under the lowest.
set smp_top   [expr {floor(($core_y1 - $halo) / 0.42) * 0.42}]
set smp_low   [expr {$smp_top - ($smp_count - 1) * $smp_pitch}]
set top_limit [expr {$smp_low - $halo}]

# A channel holds the pin, capture and collar registers of its two strips,
# the bank select and four lanes with their share of the row file: 55,800
# um2 placed with scan flops. At 0.6 over the 784 um of a strip that is 119
# um of rows, and with the two 20 um halos the channel is 44 rows.
set channel    [expr {44 * $row_height}]
set west_x     [expr {$core_x0 + $halo}]
set east_x     [below_grid [expr {$core_x1 - $halo - $strip_width}] $core_x0 $site_width]
set law_x      [below_grid [expr {($core_x0 + $core_x1 - $law_width) / 2}] $core_x0 $site_width]
set law_y      [on_grid [expr {$core_y0 + 60.0}] $core_y0 $row_height]
set surface_x  [below_grid [expr {$core_x1 - $halo - $store_width}] $core_x0 $site_width]
set surface_y  [on_grid [expr {$core_y0 + $halo}] $core_y0 $row_height]
set south_top  [expr {max($law_y + $law_height, $surface_y + $store_height) + 2 * $halo}]

switch -- $plan {
    pairs {
        set gap       [expr {2 * $halo + $row_height}]
        set upper_y   [below_grid [expr {$top_limit - $strip_height}] $core_y0 $row_height]
        set lower_y   [expr {$upper_y - $channel - $strip_height}]
        set third_y   [below_grid [expr {$lower_y - $gap - $strip_height}] $core_y0 $row_height]
        set fourth_y  [expr {$third_y - $channel - $strip_height}]
        set places [dict create \
            bank0.strip0 [list $west_x $upper_y  R0] \
            bank1.strip0 [list $west_x $lower_y  MX] \
            bank0.strip1 [list $west_x $third_y  R0] \
            bank1.strip1 [list $west_x $fourth_y MX] \
            bank0.strip2 [list $east_x $upper_y  R0] \
            bank1.strip2 [list $east_x $lower_y  MX] \
            bank0.strip3 [list $east_x $third_y  R0] \
            bank1.strip3 [list $east_x $fourth_y MX]]
        set lowest_strip $fourth_y
    }
    rows {
        set middle    [expr {54 * $row_height}]
        set north_y   [below_grid [expr {$top_limit - $strip_height}] $core_y0 $row_height]
        set second_y  [expr {$north_y - $channel - $strip_height}]
        set third_y   [expr {$second_y - $middle - $strip_height}]
        set south_y   [expr {$third_y - $channel - $strip_height}]
        set places [dict create \
            bank0.strip0 [list $west_x $north_y  R0] \
            bank1.strip0 [list $west_x $second_y MX] \
            bank0.strip1 [list $east_x $north_y  R0] \
            bank1.strip1 [list $east_x $second_y MX] \
            bank0.strip2 [list $west_x $third_y  R0] \
            bank1.strip2 [list $west_x $south_y  MX] \
            bank0.strip3 [list $east_x $third_y  R0] \
            bank1.strip3 [list $east_x $south_y  MX]]
        set lowest_strip $south_y
    }
    default {
        error "floorplan: no arrangement named $plan"
    }
}
if {$lowest_strip < $south_top} {
    error [format "floorplan: the lowest strip row starts at %.2f um, under the south band's %.2f" \
               $lowest_strip $south_top]
}
dict set places surface [list $surface_x $surface_y MX]
dict set places law     [list $law_x     $law_y     R0]
puts [format "floorplan: arrangement %s, channel %.2f um, strips from %.2f to %.2f um" \
          $plan $channel $lowest_strip [expr {[lindex [dict get $places bank0.strip0] 1] + $strip_height}]]

# =============================================================================
# Macros
# =============================================================================

set found {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    switch -regexp -matchvar match -- "[$master getName] $name" {
        {^RM_IHPSG13_1P_256x64_c2_bm_bist u_table\.bank\\?\[([01])\\?\]\.strip\\?\[([0-3])\\?\]\.} {
            set key bank[lindex $match 1].strip[lindex $match 2]
        }
        {^RM_IHPSG13_2P_256x32_c2_bm_bist u_surface\.} { set key surface }
        {^RM_IHPSG13_1P_256x32_c2_bm_bist u_law\.}     { set key law }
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
    puts [format "floorplan: %-12s %-44s at %8.2f %8.2f %s" $key $name $x $y $orient]
}
if {[dict size $found] != 10} {
    error "floorplan: found [lsort [dict keys $found]] of the ten macros"
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# Every net between a channel and the middle of the core turns round the
# inner ends of the strips, and the first global routes overflowed there by
# a track or two. The rows within 60 um of those ends are held to half
# density, so that the turns spread.
set column_top [expr {[lindex [dict get $places bank0.strip0] 1] + $strip_height + $halo}]
set column_low [expr {$lowest_strip - $halo}]
foreach {x0 x1} [list [expr {$west_x + $strip_width + $halo}] [expr {$west_x + $strip_width + $halo + 60.0}] \
                     [expr {$east_x - $halo - 60.0}] [expr {$east_x - $halo}]] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($column_low * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($column_top * $dbu)}]]
    $blockage setMaxDensity 50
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
set smp_in  [concat smp_in_valid  [bus smp_in_data 192]]
set smp_out [concat smp_out_valid [bus smp_out_data 192]]
place_row $smp_in  {Metal3 Metal5} $smp_top -$smp_pitch y 0
place_row $smp_out {Metal3 Metal5} $smp_top -$smp_pitch y $die_x1

# Surface points: east, just above the surface store.
lassign [dict get $places surface] surface_x surface_y
set srf [concat [bus srf_data 32] srf_valid srf_last srf_ready]
set srf_bottom [expr {ceil(($surface_y + $store_height + $halo) / 0.42) * 0.42}]
place_row $srf {Metal3} $srf_bottom 2.1 y $die_x1

# Pulser: south, under the law buffer.
lassign [dict get $places law] law_x law_y
set pul [concat [bus pul_data 32] pul_valid pul_ready]
set pul_left [expr {round(($law_x + $law_width / 2 - 33 * 2.4 / 2) / 0.48) * 0.48}]
place_row $pul {Metal4} $pul_left 2.4 x 0

# North: scan, APB, clocks, resets, modes and the trigger, west to east,
# centred over the core.
set north [concat \
    [bus scan_in 9] \
    apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pprot 3] [bus apb_pstrb 4] \
    [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr \
    pclk presetn clk rst_n test_mode scan_en shot_trigger law_ready \
    [bus scan_out 9]]
set north_left [expr {round((($core_x0 + $core_x1) / 2 - ([llength $north] - 1) * 2.4 / 2) / 0.48) * 0.48}]
place_row $north {Metal4} $north_left 2.4 x $die_y1

foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$term getName] has no pin"
    }
}

report_design_area
save_stage 2_floorplan
