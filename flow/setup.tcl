# -----------------------------------------------------------------------------
# setup.tcl  Libraries, parasitics and stage saving
# -----------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set sram       $::env(SRAM_DIR)
set flow_dir   $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)
set macros     {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# The two-port surface store of release 1.7 only, so that earlier levels read
# the libraries they were built with.
if {[info exists ::env(SRAM_2P)] && $::env(SRAM_2P)} {
    lappend macros RM_IHPSG13_2P_256x32_c2_bm_bist
}

# =============================================================================
# Timing libraries
# =============================================================================

# Placement is judged at the slow corner alone. The stages from the clock
# tree on set both corners before sourcing this file, and hold is then
# repaired at the fast corner too. The SRAMs' fast view is the only one at
# -55 C.
if {![info exists corners]} {
    set corners {slow_1p08V_125C}
}
set corner_libs [dict create \
    slow_1p08V_125C [list sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
    typ_1p20V_25C   [list sg13g2_stdcell_typ_1p20V_25C.lib   typ_1p20V_25C] \
    fast_1p32V_m40C [list sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    lassign [dict get $corner_libs $corner] cells macro_corner
    set files [list $platform/lib/$cells]
    foreach macro $macros {
        lappend files $sram/lib/${macro}_${macro_corner}.lib
    }
    foreach file $files {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}

# Kept out of repairs: the platform's list and the antenna diode. The RTL's
# own clock gates stay where they are.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# =============================================================================
# Helpers
# =============================================================================

proc read_physical {} {
    global platform sram macros
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram/lef/$macro.lef
    }
}

proc read_stage {name} {
    global flow_dir
    read_db $flow_dir/$name.odb
}

# The speed grade names its own mode files.
set func_sdc  [expr {[info exists ::env(FUNC_SDC)]  ? $::env(FUNC_SDC)  : "constraints/func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]

proc read_constraints {} {
    read_sdc $::func_sdc
    set_corner_rc
}

# From global routing on, wire estimates take sign-off's corners, whose
# capacitance is 1.12 times nominal at the slow corner and 0.88 times at the
# fast one. Earlier stages keep the platform's values alone.
set rc_scales {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}

proc set_corner_rc {} {
    global platform corners rc_scales
    source $platform/setRC.tcl
    if {![info exists ::corner_rc] || [llength $corners] < 2} {
        return
    }
    set file [open $platform/setRC.tcl]
    set lines [split [read $file] "\n"]
    close $file
    foreach corner $corners {
        set scale [dict get $rc_scales $corner]
        foreach line $lines {
            if {![regexp {^\s*set_(layer|wire)_rc\s.*-capacitance} $line]} {
                continue
            }
            set words [regexp -inline -all {\S+} $line]
            set at [expr {[lsearch -exact $words -capacitance] + 1}]
            lset words $at [expr {[lindex $words $at] * $scale}]
            {*}$words -corner $corner
        }
    }
}

# Cells that repairs add get their supplies from the stored rules, and every
# supply pin of every instance must then be on a net.
proc connect_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins on no net, such as [lrange $open 0 2]"
    }
}

proc save_stage {name} {
    global flow_dir
    write_db  $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

# Signals stay on Metal1 to Metal5. Routing capacity is cut hardest on the
# crowded lower layers, which keeps detailed routing short on this kit.
proc set_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}
