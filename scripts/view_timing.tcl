# -----------------------------------------------------------------------------
# view_timing.tcl : worst port slacks of a netlist or timing model
# -----------------------------------------------------------------------------

# The layout is read as its database, a timing model through a wrapper
# netlist.
if {$::env(VIEW_DATABASE) ne ""} {
  read_db $::env(VIEW_DATABASE)
}
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
if {$::env(VIEW_DATABASE) eq ""} {
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(VIEW_TOP)
}
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
}
# The block's own constraints find the clock tree's arrivals as they are read.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# One line a port and check: setup and hold slack at an input, the latest
# and earliest clock-to-output at an output. An untimed port says none.
foreach name $::env(VIEW_PORTS) {
  set port [get_ports $name]
  if {[llength $port] != 1} {
    puts "PORT $name missing"
    continue
  }
  set input [expr {[get_property $port direction] eq "input"}]
  foreach {check delay} [expr {$input ? {setup max hold min} : {late max early min}}] {
    set ends [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $delay]
    if {[llength $ends] == 0} {
      puts "PORT $name $check none"
    } elseif {$input} {
      puts "PORT $name $check [get_property [lindex $ends 0] slack]"
    } else {
      puts "PORT $name $check [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]"
    }
  }
}
puts "VIEW TIMING DONE"
