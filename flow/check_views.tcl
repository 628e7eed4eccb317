# -----------------------------------------------------------------------------
# check_views.tcl  View netlist and mode SDC read alone
# -----------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set sram      $::env(SRAM_DIR)
set views_dir $::env(VIEWS_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(SRAM_2P)] && $::env(SRAM_2P)} {
    lappend macros RM_IHPSG13_2P_256x32_c2_bm_bist
}
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $views_dir/txseq.v
link_design txseq

# Each SDC is read on its own with only the view set loaded. Every end must
# be timed, apart from the inputs that the logic does not use (apb_penable,
# apb_pprot, the byte offset of apb_paddr), whose ports are ends of nothing.
# Every register must be clocked, apart from the idle spare flops, whose
# clock pins stay on their tie cells until a change wires them.
proc tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

foreach mode {func shift} {
    read_sdc $views_dir/txseq_$mode.sdc
    set clean [check_setup -verbose -no_output_delay -multiple_clock -loops -generated_clocks]

    # Unclocked registers
    set clocked [dict create]
    foreach pin [all_registers -clock [all_clocks] -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![dict exists $clocked $name] && !([string match spare* $name] && [tied $pin])} {
            lappend unclocked $name
        }
    }
    if {[llength $unclocked]} {
        error "check_views: $mode SDC leaves [llength $unclocked] register clock pins unclocked, such as [lrange $unclocked 0 2]"
    }

    # Untimed ends
    set untimed {}
    foreach path [sta::find_timing_paths -path_delay max -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_full_name [$path endpoint]]
        if {[$path slack] > 1e20 && ![regexp {^apb_(penable|pprot\[\d\]|paddr\[[01]\])$} $end]} {
            lappend untimed $end
        }
    }
    if {!$clean || [llength $untimed] || [llength [all_clocks]] != 2} {
        error "check_views: $mode SDC leaves [llength $untimed] ends untimed, such as [lrange $untimed 0 2], or misses a clock"
    }
    puts "check_views: $mode read alone, [llength [all_clocks]] clocks, slack [worst_slack -max] ns"
}
