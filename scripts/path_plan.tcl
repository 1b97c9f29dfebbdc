# -----------------------------------------------------------------------------
# path_plan.tcl : the setup paths of a stage at the slow corner, one line per
# endpoint, for scripts/path_plan.py to group by unit, start and end
# -----------------------------------------------------------------------------
# Environment: FLOW_DIR (the settings' folder), PLAN_STAGE (such as 4_place),
# PLAN_SLACK_PS (endpoints at or under this slack), PLAN_OUT (the table).

source $::env(FLOW_DIR)/setup.tcl
set stage $::env(PLAN_STAGE)
# Stages from the clock tree on see propagated clocks.
set tree [expr {![string match {[1-4]_*} $stage]}]
open_stage $stage $tree
if {[string match {6_*} $stage] && [file exists $layout_dir/$stage.spef]} {
  read_spef $layout_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

set paths [find_timing_paths -path_delay max -corner $setup_corner -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $::env(PLAN_SLACK_PS)]
set out [open $::env(PLAN_OUT) w]
puts $out [join {slack_ps start end start_clock end_clock levels arrival_ps} \t]
foreach path_end $paths {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set points [get_property $path_end points]
  # Logic levels: the cell outputs on the path, the launching register's too
  set levels 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  puts $out [join [list [format %.1f [get_property $path_end slack]] [get_full_name $start] [get_full_name $end] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    $levels [format %.1f [get_property [lindex $points end] arrival]]] \t]
}
close $out
puts "path plan: [llength $paths] endpoints at or under $::env(PLAN_SLACK_PS) ps in $::env(PLAN_OUT)"
