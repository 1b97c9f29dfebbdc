# -----------------------------------------------------------------------------
# eco3.tcl : ECO 3, BIST stop fix in the base layers of a routed database
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/lib/logic_eco.tcl
source $::env(FLOW_DIR)/eco3_settings.tcl

set_thread_count $threads
read_db $::env(ECO_START)
read_libraries
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_wire_values

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M3 $pin_layer_adjustment
set_global_routing_layer_adjustment M4-$max_routing_layer $upper_layer_adjustment

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
file mkdir $layout_dir

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# -----------------------------------------------------------------------------
# Registers and nets of the stop decision
# -----------------------------------------------------------------------------
# The scan flops have only QN, so each register's true value is the output
# of the inverter that the netlist already has on QN.
proc register_inst {name} {
  set found [registers_named $name]
  if {[llength $found] != 1} {
    error "eco3: [llength $found] registers named $name*"
  }
  return [eco_find_inst [lindex $found 0]]
}

proc true_inverter {register} {
  set inverted [[$register findITerm QN] getNet]
  set found {}
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco3: [llength $found] inverters on [$inverted getName], the QN of [$register getName]"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco3: [$inst getName] drives no net"
}

set stop_flop        [register_inst {u_control.stop$}]
set stop_true        [output_net [true_inverter $stop_flop]]
set seq_inverter     [true_inverter [register_inst {u_intake.seq_ready$}]]
set dict_inverter    [true_inverter [register_inst {u_dictionary.dict_ready$}]]
set seq_ready_true   [output_net $seq_inverter]
set dict_ready_true  [output_net $dict_inverter]
set stop_next_old    [[$stop_flop findITerm D] getNet]
puts "eco3: stop [$stop_flop getName], D [$stop_next_old getName], stop [$stop_true getName],\
  seq_ready [$seq_ready_true getName] from [$seq_inverter getName],\
  dict_ready [$dict_ready_true getName] from [$dict_inverter getName]"

# -----------------------------------------------------------------------------
# Timing before
# -----------------------------------------------------------------------------
# The stop flop's data pin, and the two ready outputs whose nets the edit
# loads
proc report_stop_paths {file pins} {
  global corners setup_corner
  set channel [open $file w]
  close $channel
  foreach endpoint [concat $pins [get_ports {seq_ready dict_ready}]] {
    report_checks -path_delay max -to $endpoint -corner $setup_corner -fields {slew cap} >> $file
    foreach corner $corners {
      report_checks -path_delay min -to $endpoint -corner $corner >> $file
    }
  }
}

proc ready_slacks {} {
  set slacks [dict create]
  foreach port {seq_ready dict_ready} {
    set slack [get_property [get_ports $port] slack_max]
    if {![string is double -strict $slack]} {
      error "eco3: no setup slack at output $port ($slack)"
    }
    dict set slacks $port $slack
  }
  return $slacks
}

read_extraction $layout_dir/6_eco3_before.spef
set before [eco_figures]
set ready_before [ready_slacks]
set stop_pin [get_pins "[$stop_flop getName]/D"]
report_stop_paths $layout_dir/6_eco3_before.rpt $stop_pin

# -----------------------------------------------------------------------------
# Gaps of spacer cells
# -----------------------------------------------------------------------------
# Every free site of the routed layout holds a fill or decap cell. A gap is
# a run of them between two other cells (or a row end) in one row.
proc is_spacer {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Gaps within the search distance of a point: {row_y x_from x_to spacers}
proc gaps_near {x y} {
  global block eco3_search_um dbu
  set reach [expr {round(($eco3_search_um + 5.0) * $dbu)}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_y - $y) > $reach || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend rows $inst_y [list [$box xMin] [$box xMax] $inst]
  }
  set gaps {}
  dict for {row_y cells} $rows {
    set run {}
    set run_from 0
    set run_to 0
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell from to inst
      if {[is_spacer $inst] && ([llength $run] == 0 || $from == $run_to)} {
        if {![llength $run]} {
          set run_from $from
        }
        lappend run $inst
        set run_to $to
        continue
      }
      if {[llength $run]} {
        lappend gaps [list $row_y $run_from $run_to $run]
      }
      set run {}
      if {[is_spacer $inst]} {
        set run [list $inst]
        set run_from $from
        set run_to $to
      }
    }
    if {[llength $run]} {
      lappend gaps [list $row_y $run_from $run_to $run]
    }
  }
  return $gaps
}

# The gap nearest the point that holds the cell and is no longer than the
# longest gap allowed, and the cell's place in it. Runs cut by the search
# window are left out, so every gap taken is whole.
proc choose_gap {master x y} {
  global block eco3_search_um eco3_max_gap_sites dbu taken_gaps
  set width  [$master getWidth]
  set height [$master getHeight]
  set site   [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach  [expr {round($eco3_search_um * $dbu)}]
  set window [expr {round(($eco3_search_um + 4.0) * $dbu)}]
  set best {}
  set best_cost 0
  foreach gap [gaps_near $x $y] {
    lassign $gap row_y from to spacers
    set length [expr {$to - $from}]
    if {$length < $width || $length > $eco3_max_gap_sites * $site} {
      continue
    }
    if {$from <= $x - $window || $to >= $x + $window || [info exists taken_gaps($row_y,$from)]} {
      continue
    }
    set place [expr {$x - $width / 2}]
    set place [expr {$from + round(double($place - $from) / $site) * $site}]
    set place [expr {max($from, min($place, $to - $width))}]
    set cost [expr {abs($place + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
    if {$cost > $reach} {
      continue
    }
    if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && $length < [lindex $best 3])} {
      set best [list $row_y $from $to $length $place $spacers]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco3: no gap of spacer cells for [$master getName] within $eco3_search_um um of ([um $x], [um $y])"
  }
  return $best
}

proc row_orient {row_y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $row_y} {
      return [$row getOrient]
    }
  }
  error "eco3: no row at [um $row_y]"
}

# Places a new cell in the chosen gap after taking the gap's spacers, and
# connects its pins; the rest of the gap is filled again at the end.
set added_cells {}
set taken_cells {}
set gap_boxes {}
proc add_cell {name master_name x y pins} {
  global block added_cells taken_cells gap_boxes taken_gaps
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco3: no master $master_name"
  }
  lassign [choose_gap $master $x $y] row_y from to length place spacers
  set taken_gaps($row_y,$from) 1
  foreach spacer $spacers {
    lassign [$spacer getLocation] spacer_x spacer_y
    lappend taken_cells [list [$spacer getName] [[$spacer getMaster] getName] $spacer_x $spacer_y \
      [expr {$spacer_x + [[$spacer getMaster] getWidth]}] [expr {$spacer_y + [[$spacer getMaster] getHeight]}]]
    odb::dbInst_destroy $spacer
  }
  lappend gap_boxes [list $from $row_y $to [expr {$row_y + [$master getHeight]}]]

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [row_orient $row_y]
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco3: $master_name has no pin $pin"
    }
    $iterm connect $net
    eco_touch $net
  }
  set box [$inst getBBox]
  lappend added_cells [list $name $master_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts "eco3: $name ($master_name) at ([um $place], [um $row_y]) in a gap of [llength $spacers] spacers,\
    [um $length] um, [um [expr {abs($place + [$master getWidth] / 2 - $x)}]] um from its target"
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------
# stop_next = (stop | ~(seq_ready | dict_ready)) & stop_next_old, which
# equals bist_request & (stop | stop_now & ~seq_ready & ~dict_ready). Each
# ready is buffered beside its inverter, so that the wire to the stop
# flop's gates hangs behind the buffer and not on the output port's path.
set fill_before [dict create]
foreach inst [$block getInsts] {
  if {[is_spacer $inst]} {
    dict set fill_before [$inst getName] 1
  }
}
set cells_before [llength [$block getInsts]]
global_route -start_incremental

set seq_ready_far  [odb::dbNet_create $block eco3_seq_ready]
set dict_ready_far [odb::dbNet_create $block eco3_dict_ready]
set transfer_idle  [odb::dbNet_create $block eco3_transfer_idle]
set stop_next      [odb::dbNet_create $block eco3_stop_next]

add_cell eco3_seq_ready_buffer $eco3_buffer {*}[center $seq_inverter] [list A $seq_ready_true Y $seq_ready_far]
add_cell eco3_dict_ready_buffer $eco3_buffer {*}[center $dict_inverter] [list A $dict_ready_true Y $dict_ready_far]
add_cell eco3_transfer_idle_gate $eco3_nor {*}[center $stop_flop] [list A $seq_ready_far B $dict_ready_far Y $transfer_idle]
add_cell eco3_stop_next_gate $eco3_or_and {*}[center $stop_flop] [list A1 $stop_true A2 $transfer_idle B $stop_next_old Y $stop_next]

set stop_data [$stop_flop findITerm D]
eco_touch $stop_next_old
$stop_data disconnect
$stop_data connect $stop_next

# The rest of each gap is filled from the spacer list; every new spacer
# must lie in a gap that a new cell took.
place_fillers
set refill_cells {}
foreach inst [$block getInsts] {
  if {![is_spacer $inst] || [dict exists $fill_before [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set inside 0
  foreach gap $gap_boxes {
    lassign $gap x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set inside 1
    }
  }
  if {!$inside} {
    error "eco3: refill [$inst getName] at ([um [$box xMin]], [um [$box yMin]]) lies outside the gaps taken"
  }
  lappend refill_cells [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# A spacer that keeps its name but changed master or place counts as both
# taken and refilled.
foreach inst [$block getInsts] {
  if {[is_spacer $inst] && [dict exists $fill_before [$inst getName]]} {
    foreach taken $taken_cells {
      if {[lindex $taken 0] eq [$inst getName]} {
        set box [$inst getBBox]
        lappend refill_cells [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# A spacer placed again with its old name, master and place did not change;
# it is recorded as kept and leaves both lists.
set kept_cells {}
set changed_refill {}
foreach cell $refill_cells {
  if {[lsearch -exact $taken_cells $cell] >= 0} {
    lappend kept_cells $cell
  } else {
    lappend changed_refill $cell
  }
}
set changed_taken {}
foreach cell $taken_cells {
  if {[lsearch -exact $kept_cells $cell] < 0} {
    lappend changed_taken $cell
  }
}
global_connect

set cells_after [llength [$block getInsts]]
set expected [expr {$cells_before + [llength $added_cells] - [llength $taken_cells] + [llength $refill_cells]}]
if {$cells_after != $expected} {
  error "eco3: $cells_after cells after the edit, expected $expected"
}
check_placement

lassign [eco_clean_nets] rerouted deleted
if {$deleted} {
  error "eco3: the edit deleted $deleted nets"
}
puts "eco3: [llength $added_cells] cells added, [llength $changed_taken] spacers taken,\
  [llength $changed_refill] spacers placed again, [llength $kept_cells] spacers kept, $rerouted nets to route again"

set congestion_report $layout_dir/6_eco3_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
check_congestion $congestion_report

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $layout_dir/6_eco3_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 0
check_antennas

# -----------------------------------------------------------------------------
# Timing of the new paths and of the ready outputs
# -----------------------------------------------------------------------------
read_extraction $layout_dir/6_eco.spef
report_eco $layout_dir/6_eco3_timing.rpt $before [eco_figures]
report_stop_paths $layout_dir/6_eco3_after.rpt $stop_pin
set report $layout_dir/6_eco3_paths.rpt
set channel [open $report w]
close $channel
foreach net [list $seq_ready_far $dict_ready_far $transfer_idle $stop_next] {
  report_checks -path_delay max -through [get_nets [$net getName]] -corner $setup_corner -fields {slew cap} >> $report
  foreach corner $corners {
    report_checks -path_delay min -through [get_nets [$net getName]] -corner $corner >> $report
  }
}

# The sign-off figures give no slack for each port, so the stage holds the
# ready outputs to their slack on the start.
set ready_after [ready_slacks]
set ready_faults {}
foreach port {seq_ready dict_ready} {
  set old [dict get $ready_before $port]
  set new [dict get $ready_after $port]
  puts [format "eco3: output %s setup slack %+.1f ps before, %+.1f ps after" $port $old $new]
  if {$new < $old - $eco3_ready_loss_ps} {
    lappend ready_faults [format "%s lost %.1f ps, more than %.1f ps" $port [expr {$old - $new}] $eco3_ready_loss_ps]
  }
}

# New paths at every corner
set path_faults {}
foreach net [list $seq_ready_far $dict_ready_far $transfer_idle $stop_next] {
  set pins [get_pins -of_objects [get_nets [$net getName]]]
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 0} {
      lappend path_faults "[get_full_name $pin]: setup slack $slack ps"
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < 0} {
      lappend path_faults "[get_full_name $pin]: hold slack $slack ps"
    }
  }
}

# -----------------------------------------------------------------------------
# Edit record
# -----------------------------------------------------------------------------
# One line per cell added, spacer taken, spacer placed again and spacer
# kept (name, master, box in um), then the nets routed again and the ready
# slacks, for the frozen check's exceptions, the layer comparison and the
# run record.
set channel [open $layout_dir/eco3_cells.txt w]
puts $channel "# ECO 3 edit of [file tail $::env(ECO_START)]: kind name master llx lly urx ury (um)"
foreach {kind cells} [list added $added_cells taken $changed_taken refill $changed_refill kept $kept_cells] {
  foreach cell $cells {
    lassign $cell name master x0 y0 x1 y1
    puts $channel "$kind [netlist_name $name] $master [um $x0] [um $y0] [um $x1] [um $y1]"
  }
}
foreach name [lsort [dict keys $::eco_touched_nets]] {
  puts $channel "rerouted [netlist_name $name]"
}
foreach port {seq_ready dict_ready} {
  puts $channel [format "ready %s %.2f %.2f" $port [dict get $ready_before $port] [dict get $ready_after $port]]
}
close $channel

if {[llength $ready_faults] || [llength $path_faults]} {
  foreach fault [concat $ready_faults $path_faults] {
    puts "eco3: $fault"
  }
  error "eco3: [llength $ready_faults] ready outputs and [llength $path_faults] new pins out of their limits"
}

check_stage
report_stage 6_eco
save_stage 6_eco
