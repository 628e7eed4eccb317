# -----------------------------------------------------------------------------
# shot_eco.tcl  Spare cells connected and routed on the grade
# -----------------------------------------------------------------------------

set corners   {slow_1p08V_125C fast_1p32V_m40C}
set corner_rc 1
source flow/setup.tcl

read_physical
read_db $::env(SHOT_START)
set ::clock_tree_built 1
read_constraints
set_layers
source $::env(SHOT_MAP)

set block [ord::get_db_block]

# =============================================================================
# Lookups
# =============================================================================

# Names are stored with escaped brackets except on ports.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    global block
    foreach candidate [list $name [escaped $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "shot_eco: no instance $name"
}

proc find_net {name {create 0}} {
    global block
    foreach candidate [list $name [escaped $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    if {!$create} {
        error "shot_eco: no net $name"
    }
    return [odb::dbNet_create $block [escaped $name]]
}

proc find_pin {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "shot_eco: no pin $pin on $inst_name"
    }
    return $iterm
}

# Every net that gains or loses a pin is routed again.
set touched [dict create]
set moved {}

proc move_pin {iterm net reason} {
    global touched moved
    set old [$iterm getNet]
    set inst [$iterm getInst]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
        }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$old ne "NULL"} {
        if {[$old getId] == [$net getId]} {
            error "shot_eco: $name is already on [$net getName]"
        }
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    set from [expr {$old eq "NULL" ? "-" : [$old getName]}]
    lappend moved [list $name $from [$net getName] $reason]
}

# =============================================================================
# Incremental global route around the edits
# =============================================================================

global_route -start_incremental

# Tie cells of the released port bits lose their outputs.
foreach port $shot_released {
    set net [find_net $port]
    set ties {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
            lappend ties $iterm
        }
    }
    if {[llength $ties] != 1 || [llength [$net getITerms]] != 1} {
        error "shot_eco: $port is not held by one tie cell alone"
    }
    set tie [lindex $ties 0]
    [$tie getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    # The released tie cell keeps a net of its own with no load, as the idle
    # spare ties do, so that netlists written from the layout still hold it.
    set open [odb::dbNet_create $block "[regsub -all {[][]} $port _]tie"]
    lappend moved [list "[[$tie getInst] getName]/L_LO" $port [$open getName] "released, the port takes the shot index"]
    $tie disconnect
    $tie connect $open
    dict set touched $port $net
}

# Spare pins join their nets.
foreach row [concat $shot_connections $shot_regs] {
    lassign $row inst_name pin net_name
    set inst [find_inst $inst_name]
    set iterm [find_pin $inst_name $pin]
    if {![string match spare_* $inst_name]} {
        move_pin $iterm [find_net $net_name 1] "read data of CAP bit 24 takes the version term"
        continue
    }
    move_pin $iterm [find_net $net_name 1] "spare"
}

# Scan links through the new flops.
foreach row $shot_scan {
    lassign $row spare chain successor
    set scan_in [find_pin $successor SCD]
    set link [$scan_in getNet]
    set driver ""
    foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_sdfrbpq* [[$driver getMaster] getName]]} {
        error "shot_eco: the scan input of $successor is not driven by a chain flop"
    }
    move_pin [find_pin $spare SCD] $link "spare"
    move_pin $scan_in [[find_pin $spare Q] getNet] "chain $chain passes through $spare"
}

# Wires of every touched net are taken away and routed again.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -verbose

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
    -output_drc $report_dir/31_shot_route_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -droute_end_iter 64 \
    -verbose 1

save_stage 31_shot_route

# =============================================================================
# Records and checks
# =============================================================================

set file [open $report_dir/shot_moved_pins.txt w]
puts $file [format "%-60s %-36s %-36s %s" pin from to reason]
foreach row $moved {
    puts $file [format "%-60s %-36s %-36s %s" {*}$row]
}
close $file
set file [open $report_dir/shot_touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
puts "shot_eco: [llength $moved] pins moved, [dict size $touched] nets routed again"

drt::check_drc -output_file $report_dir/31_shot_route_check.rpt
set report [open $report_dir/31_shot_route_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $report_dir/31_shot_route_antennas.rpt]
puts "shot_eco: $markers router markers, $antennas antenna nets"
if {$markers > 0 || $antennas > 0} {
    error "shot_eco: the route is not clean"
}
