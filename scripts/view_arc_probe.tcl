# -----------------------------------------------------------------------------
# view_arc_probe.tcl : port figures of the layout with and without the
# adders' SN-from-CON arcs
# -----------------------------------------------------------------------------

# The views check compares each timing model with the layout's own timer.
# ASAP7's full and half adders (FAx1, HAxp5) time SN from their own CON
# output as well as from their inputs. This probe reads the layout as the
# views check does, prints the figures of the ports given, then disables
# those output-to-output arcs and prints them again, so that a model that
# leaves the arcs out can be told from one that is wrong in another way.
# It is a diagnosis, not a check: it passes whatever the figures.

read_db $::env(PROBE_DATABASE)
foreach library $::env(PROBE_LIBS) {
  read_liberty $library
}
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)

proc port_figures {label} {
  foreach name $::env(PROBE_PORTS) {
    set port [get_ports $name]
    if {[llength $port] != 1} {
      error "view_arc_probe: no port $name"
    }
    set input [expr {[get_property $port direction] eq "input"}]
    foreach {check delay} [expr {$input ? {setup max hold min} : {late max early min}}] {
      set ends [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $delay]
      if {[llength $ends] == 0} {
        error "view_arc_probe: no $check path at $name"
      }
      if {$input} {
        set value [get_property [lindex $ends 0] slack]
      } else {
        set value [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
      }
      puts [format "PROBE %-10s %-18s %-6s %10.1f" $label $name $check $value]
    }
  }
}

port_figures layout
set cells [get_lib_cells {*/FAx1_ASAP7_75t_* */HAxp5_ASAP7_75t_*}]
if {[llength $cells] == 0} {
  error "view_arc_probe: no adder cells in the libraries"
}
set_disable_timing -from CON -to SN $cells
port_figures no_sn_con
puts "PROBE DONE"
