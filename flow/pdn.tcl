# -----------------------------------------------------------------------------
# pdn.tcl  Power grid of the core and the SRAMs
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_stage 3_scan

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Rails reach the TopMetal1 straps through stacked vias. The Metal5 core
# straps are drawn after pdngen, below.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# =============================================================================
# SRAM grids
# =============================================================================

# Metal5 straps cross the macros' upright Metal4 pins. VDD! covers the lower
# 38.8 um and VDDARRAY! the part above 45.5 um (mirrored in MX), so a 12 um
# pitch lands several VDD straps on each of them in either orientation. The
# two-port macro's VDD! ends at 47.0 um and its VDDARRAY! starts at 53.4 um,
# which the same pitch reaches.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.* RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# =============================================================================
# Metal5 core straps
# =============================================================================

# pdngen cannot add Metal5 straps here: each one cuts the Metal1 rails
# beside it off from the stacked vias (PDN-0179). They are drawn instead,
# each centred on a rail of its own net so that the other net's via stacks
# keep 2.5 um of space, and joined to the TopMetal1 straps of their net with
# the via that the SRAM grid uses for the same crossing. A pair repeats
# every 22 rows, and the pairs stop 20 um short of the sample bus: at 917 um
# in release 1.0's outline, whose bus pins start at 937 um, or below the
# lowest bus pin of a level that names no height.
set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set metal5     [[ord::get_db_tech] findLayer Metal5]
set topmetal1  [[ord::get_db_tech] findLayer TopMetal1]
set via        [$block findVia via5_6_2200_2000_1_2_840_840]
set half_width [expr {round(1.0 * $dbu)}]
set pitch      [expr {round(22 * 3.78 * $dbu)}]
set pair_gap   [expr {round(11 * 3.78 * $dbu)}]
if {$::env(PDN_STRAP_TOP) eq "bus"} {
    set lowest {}
    foreach term [$block getBTerms] {
        if {[string match smp_in_* [$term getName]]} {
            lassign [$term getFirstPinLocation] found x y
            lappend lowest $y
        }
    }
    set strap_top [expr {[tcl::mathfunc::min {*}$lowest] - round(20.0 * $dbu)}]
} else {
    set strap_top [expr {round($::env(PDN_STRAP_TOP) * $dbu)}]
}
set clearance  [expr {round(10.0 * $dbu)}]
if {$via eq "NULL"} {
    error "pdn: no Metal5 to TopMetal1 via for a 2.0 um strap"
}

proc net_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $layer && ![$box isVia]} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

# The rails of VDD decide where the pairs sit.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set rails {}
foreach box [net_boxes $vdd [[ord::get_db_tech] findLayer Metal1]] {
    lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
}
set first_rail [tcl::mathfunc::min {*}$rails]

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

set strap_count 0
for {set y $first_rail} {$y + $pair_gap < $strap_top} {incr y $pitch} {
    foreach {net centre} [list $vdd $y $vss [expr {$y + $pair_gap}]] {
        set y0 [expr {$centre - $half_width}]
        set y1 [expr {$centre + $half_width}]
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach box $macros {
            if {$y1 < [$box yMin] - $clearance || $y0 > [$box yMax] + $clearance} continue
            set cut {}
            foreach span $spans {
                lassign $span x0 x1
                if {$x0 < [$box xMin] - $clearance} {
                    lappend cut [list $x0 [expr {min($x1, [$box xMin] - $clearance)}]]
                }
                if {$x1 > [$box xMax] + $clearance} {
                    lappend cut [list [expr {max($x0, [$box xMax] + $clearance)}] $x1]
                }
            }
            set spans $cut
        }
        # A piece between a macro and the core edge that meets no TopMetal1
        # strap would float, so it is left out.
        set wire [odb::dbSWire_create $net ROUTED]
        foreach span $spans {
            lassign $span x0 x1
            set crossings {}
            foreach strap [net_boxes $net $topmetal1] {
                if {[$strap xMin] >= $x0 && [$strap xMax] <= $x1 && [$strap yMin] <= $y0 && [$strap yMax] >= $y1} {
                    lappend crossings [expr {([$strap xMin] + [$strap xMax]) / 2}]
                }
            }
            if {$crossings eq ""} continue
            odb::dbSBox_create $wire $metal5 $x0 $y0 $x1 $y1 STRIPE
            foreach x $crossings {
                odb::dbSBox_create $wire $via $x $centre STRIPE
            }
            incr strap_count
        }
    }
}
puts "pdn: $strap_count Metal5 core strap segments"

# =============================================================================
# Checks
# =============================================================================

connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 4_pdn
