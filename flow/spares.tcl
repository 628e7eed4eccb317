# -----------------------------------------------------------------------------
# spares.tcl  Spare cell groups for later metal-only changes
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# =============================================================================
# Group contents
# =============================================================================

# A group fills three rows, each led by a tie cell that holds every input of
# its row low. A row has eight inputs, the default_max_fanout of the kit's
# Liberty. RESET_B is tied low too, so that a spare flop stays in reset and
# its Q is a known 0 from power-up on, in silicon and in four-state
# simulation alike.
set group_rows {
    {flop_0 sg13g2_sdfrbpq_1 nand2_0 sg13g2_nand2_1 inv_0 sg13g2_inv_1}
    {flop_1 sg13g2_sdfrbpq_1 nand2_1 sg13g2_nand2_1 inv_1 sg13g2_inv_1}
    {nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 mux2_0 sg13g2_mux2_1 buf_0 sg13g2_buf_2}
}
set tie_master    sg13g2_tielo
set tie_fanout    8
set dense_modules {u_regs u_seq u_law}
set dense_groups  4

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set group_width 0
foreach row $group_rows {
    set width [[$db findMaster $tie_master] getWidth]
    foreach {name master} $row {
        incr width [[$db findMaster $master] getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# =============================================================================
# Group count
# =============================================================================

# About 1% of the standard cells, fill and taps aside
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        incr cell_count
    }
}
set cells_per_group [expr {[llength $group_rows] + [llength [concat {*}$group_rows]] / 2}]
set group_count     [expr {max(1, round(0.01 * $cell_count / $cells_per_group))}]
set grid_count      [expr {max(1, $group_count - [llength $dense_modules] * $dense_groups)}]

# =============================================================================
# Free space
# =============================================================================

# Rows stop at each macro's halo, so a group standing on rows keeps clear of
# both. Placement blockages, partial ones included, and the groups already
# placed with a margin of twice the group width are kept out as well.
set stretches [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend stretches [$box yMin] [list [$box xMin] [$box xMax]]
}

# Blockages
set keep_out {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc fits {x y} {
    global stretches keep_out group_width group_height row_height
    for {set row_y $y} {$row_y < $y + $group_height} {incr row_y $row_height} {
        if {![dict exists $stretches $row_y]} {
            return 0
        }
        set inside 0
        foreach stretch [dict get $stretches $row_y] {
            lassign $stretch x0 x1
            if {$x >= $x0 && $x + $group_width <= $x1} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $group_width > $x0 && $y < $y1 && $y + $group_height > $y0} {
            return 0
        }
    }
    return 1
}

proc microns {value} {
    global dbu
    format %.1f [expr {double($value) / $dbu}]
}

# Lower-left corner of a group centred near x, y
proc corner_of {x y} {
    global core group_width group_height site_width row_height
    set x0 [$core xMin]
    set y0 [$core yMin]
    list [expr {$x0 + round(($x - $group_width / 2.0 - $x0) / $site_width) * $site_width}] \
         [expr {$y0 + round(($y - $group_height / 2.0 - $y0) / $row_height) * $row_height}]
}

# Nearest free spot, on square rings
proc free_spot {x y} {
    global group_height site_width
    lassign [corner_of $x $y] x y
    if {[fits $x $y]} {
        return [list $x $y]
    }
    set step_x [expr {round(double($group_height) / $site_width) * $site_width}]
    for {set ring 1} {$ring <= 40} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} continue
                set spot_x [expr {$x + $i * $step_x}]
                set spot_y [expr {$y + $j * $group_height}]
                set distance [expr {hypot($i * $step_x, $j * $group_height)}]
                if {[fits $spot_x $spot_y] && ($best eq "" || $distance < [lindex $best 0])} {
                    set best [list $distance $spot_x $spot_y]
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    error "spares: no free spot near [microns $x] [microns $y]"
}

proc reserve {x y} {
    global keep_out group_width group_height
    set margin [expr {2 * $group_width}]
    lappend keep_out [list [expr {$x - $margin}] [expr {$y - $margin}] \
                          [expr {$x + $group_width + $margin}] [expr {$y + $group_height + $margin}]]
}

# =============================================================================
# Groups
# =============================================================================

set group_index 0
set spare_insts {}

proc add_group {x y} {
    global block db group_rows tie_master tie_fanout row_height group_index spare_insts
    set prefix [format spare_g%02d $group_index]
    set row_y $y
    set row_index 0
    foreach row $group_rows {
        # Tie cell and its loads
        set tie_net [odb::dbNet_create $block ${prefix}_lo_$row_index]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tielo_$row_index]
        [$tie findITerm L_LO] connect $tie_net
        set cells [list $tie]
        set loads 0
        foreach {name master} $row {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $tie_net
                    incr loads
                }
            }
            lappend cells $inst
        }
        if {$loads > $tie_fanout} {
            error "spares: $loads loads on ${prefix}_lo_$row_index, over $tie_fanout"
        }

        # Side by side from the west end
        set cell_x $x
        foreach inst $cells {
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus PLACED
            incr cell_x [[$inst getMaster] getWidth]
            lappend spare_insts $inst
        }
        incr row_y $row_height
        incr row_index
    }
    reserve $x $y
    incr group_index
}

# =============================================================================
# Grid pitch
# =============================================================================

# The grid is centred across the core. The strips span nearly its width, so
# the grid lines are shifted north a row at a time to the phase that leaves
# the most spots free. The pitch starts at the square root of the core area
# per grid group and shrinks a row at a time until the free spots suffice.
proc grid_spots {pitch} {
    global core row_height group_height
    set columns [expr {max(1, int([$core dx] / $pitch))}]
    set lines   [expr {max(1, int([$core dy] / $pitch))}]
    set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2.0}]
    set best {}
    for {set y [expr {[$core yMin] + $group_height / 2.0}]} \
        {$y + ($lines - 1) * $pitch + $group_height / 2.0 <= [$core yMax]} \
        {set y [expr {$y + $row_height}]} {
        set spots {}
        for {set column 0} {$column < $columns} {incr column} {
            for {set line 0} {$line < $lines} {incr line} {
                set spot [corner_of [expr {$first_x + $column * $pitch}] [expr {$y + $line * $pitch}]]
                if {[fits {*}$spot]} {
                    lappend spots $spot
                }
            }
        }
        if {[llength $spots] > [llength $best]} {
            set best $spots
        }
    }
    return $best
}

set pitch [expr {round(sqrt(double([$core dx]) * [$core dy] / $grid_count) / $row_height) * $row_height}]
while {[llength [grid_spots $pitch]] < $grid_count && $pitch > 4 * $group_height} {
    set pitch [expr {$pitch - $row_height}]
}

# =============================================================================
# Dense groups
# =============================================================================

# Around the centroid of each module's placed instances, on a square whose
# side is half the grid pitch, or the module's interquartile box where that
# is narrower. A spot on a macro or blockage moves to the nearest free one.
foreach module $dense_modules {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match "$module.*" [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $xs]
    if {$count == 0} {
        error "spares: no placed instance of $module"
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double($count)}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double($count)}]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set quartile_x [list [lindex $xs [expr {$count / 4}]] [lindex $xs [expr {3 * $count / 4}]]]
    set quartile_y [list [lindex $ys [expr {$count / 4}]] [lindex $ys [expr {3 * $count / 4}]]]
    set side [expr {min($pitch / 2.0, [lindex $quartile_x 1] - [lindex $quartile_x 0], \
                        [lindex $quartile_y 1] - [lindex $quartile_y 0])}]
    puts "spares: $module $count instances, centroid [microns $centre_x] [microns $centre_y],\
          interquartile box [microns [lindex $quartile_x 0]] [microns [lindex $quartile_y 0]]\
          [microns [lindex $quartile_x 1]] [microns [lindex $quartile_y 1]], square side [microns $side] um"

    foreach {sign_x sign_y} {-1 -1 1 -1 -1 1 1 1} {
        set spot [free_spot [expr {$centre_x + $sign_x * $side / 2}] [expr {$centre_y + $sign_y * $side / 2}]]
        puts "spares: [format spare_g%02d $group_index] beside $module at [microns [lindex $spot 0]] [microns [lindex $spot 1]]"
        add_group {*}$spot
    }
}

# =============================================================================
# Grid groups
# =============================================================================

# The spots are found again with the dense groups kept out.
set spots [grid_spots $pitch]
puts "spares: grid pitch [microns $pitch] um, [llength $spots] free spots for $grid_count groups"
foreach spot $spots {
    add_group {*}$spot
}

# =============================================================================
# Protection and summary
# =============================================================================

# Repairs leave the logic and tie cells and the tie nets alone. The flops
# are left without dont_touch, so that the clock tree builder never meets a
# dont_touch register. Their clock pins are tied and no chain passes them,
# so no repair has a path through them to work on.
set logic {}
set nets  {}
set area  0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![string match sg13g2_sdfrbp* [$master getName]]} {
        lappend logic [$inst getName]
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        lappend nets [$net getName]
    }
}
set_dont_touch [get_cells $logic]
set_dont_touch [get_nets $nets]

puts [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of %d standard cells" \
          $group_index [llength $spare_insts] $area [expr {100.0 * [llength $spare_insts] / $cell_count}] $cell_count]
