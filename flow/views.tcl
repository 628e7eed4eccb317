# -----------------------------------------------------------------------------
# views.tcl  Timing view of the routed block at one corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, a view takes the slow corner's
# clock-to-output delays.
set corner  $::env(VIEW_CORNER)
set corners [list $corner]
source flow/setup.tcl

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_stage final/txseq
read_spef $flow_dir/final/txseq_$corner.spef

# =============================================================================
# Constraints without driving cells
# =============================================================================

# The driving cells would add their delay to every arc of the view, so the
# function-mode SDC is read here without them.
set func [open $func_sdc]
set lines [split [read $func] "\n"]
close $func
set source [open [file join [file dirname $func_sdc] txseq.sdc]]
set shared [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $shared {} shared

set view_sdc $views_dir/txseq_view_$corner.sdc
set out [open $view_sdc w]
foreach line $lines {
    if {![string match "source *" $line]} {
        puts $out $line
    }
}
puts $out $shared
close $out

set ::clock_tree_built 1
read_sdc $view_sdc
source $platform/setRC.tcl

# =============================================================================
# Liberty
# =============================================================================

write_timing_model -library_name txseq_$corner -cell_name txseq $views_dir/txseq_$corner.lib
file delete $view_sdc
