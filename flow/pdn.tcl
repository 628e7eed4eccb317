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

# Rails reach the TopMetal1 straps through stacked vias, so the core needs no
# Metal5 straps. Metal5 parallel to the rails would add nothing for the cells
# and would take tracks from the sample bus across the north band.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# =============================================================================
# SRAM grids
# =============================================================================

# Metal5 straps cross the macros' upright Metal4 pins. VDD! covers the lower
# 38.8 um and VDDARRAY! the part above 45.5 um (mirrored in MX), so a 12 um
# pitch lands several VDD straps on each of them in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# =============================================================================
# Checks
# =============================================================================

connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 4_pdn
