# -----------------------------------------------------------------------------
# cts.tcl : clock tree and timing repair
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
open_stage 4_place

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Core clock and its root
# -----------------------------------------------------------------------------
# The core clock is the clock with the most registers, and its root is the
# port that the clock is defined on.
set core_clock ""
set core_registers 0
foreach clock [all_clocks] {
  set count [llength [all_registers -clock [get_name $clock] -cells]]
  if {$count > $core_registers} {
    set core_clock [get_name $clock]
    set core_registers $count
  }
}
set root_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $core_clock] sources] 0]]]
set root_box [$root_port getBBox]
puts [format "cts: %s enters at port %s (%.1f, %.1f) um, %d registers" $core_clock [$root_port getName] \
  [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}] $core_registers]

# -----------------------------------------------------------------------------
# Stage clock gates beside their registers
# -----------------------------------------------------------------------------
# Each gate moves to the centre of the registers on its gated clock, so that
# its branch starts among them and adds no trunk of its own. Its enable
# wire, which has most of a cycle, takes the length instead.
set gates [get_cells -filter "is_clock_gate == 1" *]
set gated 0
foreach gate $gates {
  set inst [sta::sta_to_db_inst $gate]
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0} {
    error "cts: clock gate [$inst getName] drives nothing"
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [centre $sink] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  lassign [centre $inst] gate_x gate_y
  puts [format "cts: gate %-48s %4d sinks, moved %6.1f um" [$inst getName] [llength $sinks] \
    [expr {hypot($x - $gate_x, $y - $gate_y) / $dbu}]]
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y)}]
  incr gated [llength $sinks]
}
detailed_placement
puts [format "cts: %d gates, %d of %d %s registers behind them (%.1f%%)" [llength $gates] $gated $core_registers \
  $core_clock [expr {100.0 * $gated / $core_registers}]]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree builder hangs each macro's clock pin on a leaf of the register
# tree and balances it with the flops. Its own rule on the upper levels is
# left off, since every trunk net gets the rule below.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -apply_ndr none
set_propagated_clock [all_clocks]
global_connect

# -----------------------------------------------------------------------------
# Trunk rule
# -----------------------------------------------------------------------------
# Trunk nets, from the port to the inputs of the leaf buffers, take double
# width and spacing, which halves their resistance and keeps neighbours off
# them. Nets that reach register or macro clock pins keep the default rule.
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
}
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[dict exists $sink_pins [get_full_name [sta::db_to_sta_pin $iterm]]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    incr leaves
  } else {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "cts: $trunk trunk nets with double width and spacing, $leaves leaf nets"

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------
restitch_scan_chains [list $scan_core_clock $scan_chains_core $scan_apb_clock $scan_chains_apb]
if {[info exists scan_out_buffers] && $scan_out_buffers} {
  buffer_scan_outputs $port_buffer
}

# Port budgets count from the mean clock arrival at the port registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Macro clock arrival
# -----------------------------------------------------------------------------
# Each macro's clock arrival against the mean arrival of the registers that
# launch into it and capture from it.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}
foreach cell [get_cells -filter "is_memory == 1" *] {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set clock_pins {}
  set data_inputs {}
  foreach pin $inputs {
    if {[llength [get_property $pin clocks]] > 0 && [sta::is_clock $pin]} {
      lappend clock_pins $pin
    } else {
      lappend data_inputs $pin
    }
  }
  set launch [get_pins -quiet -of_objects [get_cells -quiet -of_objects \
    [get_fanin -to $data_inputs -startpoints_only -flat]] -filter "is_clock"]
  set capture [get_pins -quiet -of_objects [get_cells -quiet -of_objects \
    [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]] -filter "is_clock"]
  puts [format "cts: %-44s clock %6.1f ps, launching registers %6.1f ps, capturing %6.1f ps" [get_full_name $cell] \
    [mean_arrival $clock_pins] [mean_arrival $launch] [mean_arrival $capture]]
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
check_stage
report_clock_skew
report_stage 5_cts

save_stage 5_cts
