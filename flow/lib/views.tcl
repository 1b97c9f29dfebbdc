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

# The model writer leaves out arcs that run from one output of a cell to
# another, such as the SN-from-CON arcs of ASAP7's full and half adders, so
# a port path through one would read faster in the model than on the layout.
# Before the model is written, each such arc is folded into the arcs from the
# cell's inputs: an input-to-output arc whose late delay is below that of
# the way through the other output takes the latter. The late arrival at
# every pin stays as it was; early delays are left alone.
proc fold_output_arcs {patterns} {
  set scenes [sta::scenes]
  if {[llength $scenes] != 1} {
    error "fold_output_arcs: one corner a session, not [llength $scenes]"
  }
  set scene [lindex $scenes 0]
  set cells 0
  set folded 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr cells
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set pairs 0
    foreach mid $outputs {
      foreach out $outputs {
        if {$mid eq $out} {
          continue
        }
        set mid_out [late_arc_delays $mid $out]
        if {![dict size $mid_out]} {
          continue
        }
        incr pairs
        foreach input $inputs {
          set in_mid [late_arc_delays $input $mid]
          foreach edge [get_timing_edges -from $input -to $out] {
            foreach arc [$edge timing_arcs] {
              set from [$arc from_edge_name]
              set to [$arc to_edge_name]
              set via -1.0
              dict for {key first} $in_mid {
                lassign $key in_edge mid_edge
                if {$in_edge eq $from && [dict exists $mid_out [list $mid_edge $to]]} {
                  set via [expr {max($via, $first + [dict get $mid_out [list $mid_edge $to]])}]
                }
              }
              if {$via > [lindex [$edge arc_delays $arc] end]} {
                sta::set_arc_delay $edge $arc $scene max $via
                incr folded
              }
            }
          }
        }
      }
    }
    if {$pairs == 0} {
      error "fold_output_arcs: [get_full_name $inst] ($master) has no arc between its outputs"
    }
  }
  puts "views: $folded arcs of $cells cells ($patterns) folded through their other output"
}

# {from_edge to_edge} -> the largest late delay of the arcs between two pins
proc late_arc_delays {from_pin to_pin} {
  set delays {}
  foreach edge [get_timing_edges -from $from_pin -to $to_pin] {
    foreach arc [$edge timing_arcs] {
      set delay [lindex [$edge arc_delays $arc] end]
      set key [list [$arc from_edge_name] [$arc to_edge_name]]
      if {![dict exists $delays $key] || [dict get $delays $key] < $delay} {
        dict set delays $key $delay
      }
    }
  }
  return $delays
}

open_stage 6_final 1
read_spef $layout_dir/6_final.spef
fold_output_arcs {FAx1_ASAP7_75t_* HAxp5_ASAP7_75t_*}
write_timing_model -corner $::env(VIEW_CORNER) -library_name ${design}_$::env(VIEW_CORNER) \
  $layout_dir/6_final_$::env(VIEW_CORNER).lib
