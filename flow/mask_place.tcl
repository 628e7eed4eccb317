# -----------------------------------------------------------------------------
# mask_place.tcl  Element-mask cells added to the release layout
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_physical
read_db $::env(ECO_START)
source flow/mask_common.tcl
source $::env(ECO_PATCH_TCL)

set db [ord::get_db]

# =============================================================================
# Release cells
# =============================================================================

# Fill makes way for the new cells and is placed again after routing, so the
# release cells are the ones left once it is removed.
remove_fillers
set file [open $flow_dir/release_cells.txt w]
foreach inst [$block getInsts] {
    puts $file [$inst getName]
}
close $file

# =============================================================================
# Release nets
# =============================================================================

# Registers by their RTL name, matched without the escapes of the stored
# name; the ties named after them are left out.
proc release_inst {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $pattern $name] && [string match *dfrbp* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "mask_place: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {pattern pin} {
    set net [[[release_inst $pattern] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "mask_place: $pattern/$pin is on no net"
    }
    return $net
}

proc register_q {name} {
    pin_net "$name\$_*" Q
}

# Nets in the fan-in of a pin, with their depth in cells, stopping at flops.
proc fanin {net depth result} {
    upvar $result nets
    if {$depth > 3 || ([dict exists $nets [$net getName]] && [dict get $nets [$net getName]] <= $depth)} {
        return
    }
    dict set nets [$net getName] $depth
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        return
    }
    set inst [$driver getInst]
    if {[string match *dfrbp* [[$inst getMaster] getName]]} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            fanin [$iterm getNet] [expr {$depth + 1}] nets
        }
    }
}

# The word's enable is the one net that is nearest to the data input of all
# four registers that take bit 23 of a law word: three queue entries and the
# port register. The release netlist has it inverted there, as the output of
# an inverter, which the equivalence check of the ECO confirms.
proc enable_net {} {
    global block
    set common {}
    set first 1
    foreach pattern {u_law.queue?0??23?$_* u_law.queue?1??23?$_* u_law.queue?2??23?$_* u_law.port_word?23?$_*} {
        set nets [dict create]
        fanin [pin_net $pattern D] 0 nets
        if {$first} {
            set common $nets
            set first 0
            continue
        }
        set kept [dict create]
        dict for {name depth} $common {
            if {[dict exists $nets $name]} {
                dict set kept $name [expr {max($depth, [dict get $nets $name])}]
            }
        }
        set common $kept
    }
    set best {}
    set best_depth 99
    dict for {name depth} $common {
        if {$depth < $best_depth} {
            set best [list $name]
            set best_depth $depth
        } elseif {$depth == $best_depth} {
            lappend best $name
        }
    }
    if {[llength $best] != 1} {
        error "mask_place: enable net not found, candidates $best"
    }
    set net [$block findNet [lindex $best 0]]
    if {[llength [$net getITerms]] != 5} {
        error "mask_place: enable net [$net getName] has [llength [$net getITerms]] pins, not 5"
    }
    if {![string match sg13g2_inv_* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        error "mask_place: enable net [$net getName] is not driven by an inverter"
    }
    return $net
}

# Input ports tap a release net; output ports feed the release pins that the
# named net fed until now.
set taps [dict create]
set feeds [dict create]
foreach name {perform_q access_write frame_busy} port {perform access_write frame_busy} unit {u_regs u_regs u_seq} {
    dict set taps $port [register_q $unit.$name]
}
foreach port {open_q fill_bank drain_bank} {
    dict set taps $port [register_q u_law.$port]
}
for {set i 0} {$i < 10} {incr i} {
    dict set taps "access_addr\[$i\]" [register_q "u_regs.access_addr\\\[$i\\\]"]
}
for {set i 0} {$i < 4} {incr i} {
    dict set taps "access_strb\[$i\]" [register_q "u_regs.access_strb\\\[$i\\\]"]
}
for {set i 0} {$i < 32} {incr i} {
    dict set taps "access_wdata\[$i\]" [register_q "u_regs.access_wdata\\\[$i\\\]"]
    dict set taps "read_value\[$i\]" [pin_net "u_regs.apb_rdata\\\[$i\\\]\$_*" D]
    dict set feeds "read_value_next\[$i\]" [list [release_inst "u_regs.apb_rdata\\\[$i\\\]\$_*"] D]
}
for {set i 0} {$i < 6} {incr i} {
    dict set taps "returned_element\[$i\]" [register_q "u_law.returned_element\\\[$i\\\]"]
}
dict set taps refused [pin_net {u_regs.apb_err$_*} D]
dict set feeds refused_next [list [release_inst {u_regs.apb_err$_*}] D]
set enable [enable_net]
dict set taps enable_n $enable
set enable_loads {}
foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal]} {
        lappend enable_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
}
puts "mask_place: enable net [$enable getName], loads [llength $enable_loads]"

# Reset and scan enable come from the nets of a release register beside each
# group of new cells, through a buffer of their own.
set anchors {u_regs {u_regs.perform_q$_*} u_law {u_law.open_q$_*}}

# =============================================================================
# New cells
# =============================================================================

proc net_named {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Flops go in as their scan twins, stitched in the scan stage.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set port_pins [dict create]
set created {}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {[dict exists $scan_twin $master]} {
        set master [dict get $scan_twin $master]
    }
    # Brackets of a flattened name are escaped, as in the release netlist,
    # so that they are never read as a bus index.
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "mask_place: cannot create $name"
    }
    lappend created $inst
    foreach {pin net} $pins {
        if {[string match port:* $net]} {
            dict lappend port_pins [string range $net 5 end] [list $inst $pin]
        } else {
            [$inst findITerm $pin] connect [net_named $net]
        }
    }
}
puts "mask_place: [llength $created] cells created"

# =============================================================================
# Connections to the release nets
# =============================================================================

proc group_of {inst} {
    expr {[string match u_law.* [$inst getName]] ? "u_law" : "u_regs"}
}

proc add_buffer {name master input output} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

# A release net takes the new loads directly while it stays within the
# library's fanout limit of 8, or after one of its own buffers that has room
# for them, and through one buffer of its own otherwise, so that repair
# never splits a release net.
proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc tap_net {net {loads 1}} {
    if {[fanout $net] + $loads <= 8} {
        return $net
    }
    set room ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {[fanout $out] + $loads <= 8} {
                return $out
            }
            if {$room eq "" && [fanout $out] < 8} {
                set room $out
            }
        }
    }
    if {[fanout $net] < 8} {
        return $net
    }
    if {$room ne ""} {
        return $room
    }
    error "mask_place: no tap with room on [$net getName]"
}
set buffered 0
foreach port $eco_ports {
    lassign $port name direction
    if {![dict exists $port_pins $name]} {
        error "mask_place: port $name has no pins"
    }
    set pins [dict get $port_pins $name]
    set key [string map {[ _ ] {}} $name]
    if {$direction eq "output"} {
        lassign [lindex $pins 0] inst pin
        set net [net_named eco_mask_out_$key]
        [$inst findITerm $pin] connect $net
        if {$name eq "enable_n_next"} {
            set loads $enable_loads
        } elseif {[dict exists $feeds $name]} {
            set loads [list [dict get $feeds $name]]
        } else {
            error "mask_place: output $name feeds nothing"
        }
        foreach load $loads {
            lassign $load target target_pin
            set iterm [$target findITerm $target_pin]
            $iterm disconnect
            $iterm connect $net
        }
        continue
    }
    if {$name eq "clk"} {
        # The clock stage hangs the clock gates on the tree.
        continue
    }
    if {$name in {rst_n scan_en}} {
        set pin [expr {$name eq "rst_n" ? "RESET_B" : "SCE"}]
        dict for {group anchor} $anchors {
            set source [tap_net [pin_net $anchor $pin]]
            set net [net_named eco_mask_${name}_$group]
            add_buffer eco_mask_${name}_${group}_buf sg13g2_buf_2 $source $net
            foreach item $pins {
                lassign $item inst inst_pin
                if {[group_of $inst] eq $group} {
                    [$inst findITerm $inst_pin] connect $net
                }
            }
        }
        continue
    }
    set source [tap_net [dict get $taps $name] [llength $pins]]
    if {[fanout $source] + [llength $pins] <= 8} {
        set net $source
    } else {
        set net [net_named eco_mask_in_$key]
        add_buffer eco_mask_in_${key}_buf sg13g2_buf_4 $source $net
        incr buffered
    }
    foreach item $pins {
        lassign $item inst pin
        [$inst findITerm $pin] connect $net
    }
}
puts "mask_place: $buffered input ports buffered"

# Scan enable of the new flops, as their clock gates
foreach inst $created {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        [$inst findITerm SCE] connect [net_named eco_mask_scan_en_[group_of $inst]]
    }
}

connect_supplies
fix_release_cells

# =============================================================================
# Placement
# =============================================================================

# Each new cell starts at the mean of the cells it connects to, settled over
# a few rounds with the release cells fixed, and is then legalized into the
# free sites nearest to it. The mask register outputs do not pull the bank
# copies, which belong beside the drain: the copy is loaded once a law, while
# the drain selects a bit every cycle.
set movable [new_cells]
set position [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        dict set position [$inst getName] [centre $inst]
    }
}
foreach inst $movable {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[dict exists $position $name]} {
                lassign [dict get $position $name] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    if {$count == 0} {
        lassign [dict get $position [lindex [dict keys $position] 0]] sum_x sum_y
        set count 1
    }
    dict set start [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
dict for {name xy} $start {
    dict set position $name $xy
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $movable {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            set mask_net [string match *cfg_elem_mask* [$net getName]]
            if {$mask_net && [string match u_law.* [$inst getName]]} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$mask_net && [string match u_law.* $other_name]} continue
                if {$other_name ne [$inst getName] && [dict exists $position $other_name]} {
                    lassign [dict get $position $other_name] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $movable {
    lassign [dict get $position [$inst getName]] x y
    set box [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $box / 2}] $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}
place_new_cells

set moved 0.0
foreach inst $movable {
    lassign [dict get $position [$inst getName]] x y
    lassign [centre $inst] placed_x placed_y
    set moved [expr {max($moved, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
puts [format "mask_place: %d new cells placed, largest legalization move %.1f um" [llength $movable] $moved]

save_stage 20_mask_place
