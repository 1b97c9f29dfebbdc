# -----------------------------------------------------------------------------
# ir_levels.tcl : static drop of one rail by grid layer
# -----------------------------------------------------------------------------

# Inputs from the environment: IR_DATABASE (the sign-off run's final
# database), IR_POWER (its per-instance power table), IR_NET, IR_VOLTS,
# IR_SOURCES (layer, x, y in um, one feed point a line), IR_SOURCE_SIZE (um),
# IR_MACRO_MW (cell and mW pairs) and IR_OUT (folder).
read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(IR_NET)]

# Sheet and cut resistances of the kit, in ohm per square and ohm per cut
set resistances {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3
}
dict for {layer ohms} $resistances {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# Instance power: each cell's share of the workload, each macro its estimate
# on top of the switching of the nets that it drives. The table gives names
# without the database's escapes.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set table [open $::env(IR_POWER)]
gets $table
set loaded 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  set watts $total
  if {[dict exists $::env(IR_MACRO_MW) $cell]} {
    set watts [expr {$watts + 1e-3 * [dict get $::env(IR_MACRO_MW) $cell]}]
  }
  if {$watts > 0} {
    if {![dict exists $instances $name]} {
      puts "ERROR instance $name is not in the database"
      exit 1
    }
    psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $watts
    incr loaded
  }
}
close $table
puts "IR LEVELS loaded $loaded instances"

# Feed points: the net's block pins become plain wires, and a new pin holds
# one square at each bump feed point, so that the solver feeds only there.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set half [expr {round(500 * $::env(IR_SOURCE_SIZE))}]
set feeds 0
foreach {layer x y} $::env(IR_SOURCES) {
  set x [expr {round(1000 * $x)}]
  set y [expr {round(1000 * $y)}]
  set y0 [expr {min(max($y - $half, 0), [[$block getDieArea] yMax] - 2 * $half)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] $y0 [expr {$x + $half}] [expr {$y0 + 2 * $half}]
  incr feeds
}
$pin setPlacementStatus FIRM
puts "IR LEVELS $feeds feed points"

analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)/$::env(IR_NET).voltage.csv

# Worst drop of each layer in squares of 10 um, from the solver's heat map
gui::set_heatmap IRDrop Net $::env(IR_NET)
foreach layer {M9 M8 M7 M6 M5 M4 M3 M2 M1} {
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $::env(IR_OUT)/$::env(IR_NET).$layer.csv
}
puts "IR LEVELS DONE"
