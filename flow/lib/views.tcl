# -----------------------------------------------------------------------------
# views.tcl : timing model of one corner
# -----------------------------------------------------------------------------

# Each corner is written in a session of its own with only its libraries,
# since a session holding both gives the fast view the slow clock-to-output.
source $::env(FLOW_DIR)/setup.tcl
set corners [list $::env(VIEW_CORNER)]

# The driving cell of the constraints is left out, or the clock port's
# driver is counted into every arc of the model.
set view_sdc $layout_dir/6_final_view.sdc
set source [open $flow_sdc]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set flow_sdc $view_sdc

open_stage 6_final 1
read_spef $layout_dir/6_final.spef
write_timing_model -corner $::env(VIEW_CORNER) -library_name ${design}_$::env(VIEW_CORNER) \
  $layout_dir/6_final_$::env(VIEW_CORNER).lib
