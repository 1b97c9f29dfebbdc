# -----------------------------------------------------------------------------
# eco2.tcl : ECO 2, BIST stop fix in metal with spare gates
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/logic_eco.tcl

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

# -----------------------------------------------------------------------------
# Nets of the stop decision
# -----------------------------------------------------------------------------
# The scan flops have only QN, so each register's true value is the output
# of an inverter that the netlist already has on QN.
proc register_inst {name} {
  set found [registers_named $name]
  if {[llength $found] != 1} {
    error "eco2: [llength $found] registers named $name*"
  }
  return [eco_find_inst [lindex $found 0]]
}

proc true_net {register} {
  set inverted [[$register findITerm QN] getNet]
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [$output getNet]
        }
      }
    }
  }
  error "eco2: no inverter on [$inverted getName], the QN of [$register getName]"
}

set stop_flop       [register_inst {u_control.stop$}]
set stop_true       [true_net $stop_flop]
set seq_ready_true  [true_net [register_inst {u_intake.seq_ready$}]]
set dict_ready_true [true_net [register_inst {u_dictionary.dict_ready$}]]
set stop_next_old   [[$stop_flop findITerm D] getNet]
puts "eco2: stop [$stop_flop getName], D [$stop_next_old getName], stop [$stop_true getName],\
  seq_ready [$seq_ready_true getName], dict_ready [$dict_ready_true getName]"

# -----------------------------------------------------------------------------
# Spare gates
# -----------------------------------------------------------------------------
# The cluster nearest the stop flop that still has a free NOR2 and OA21
# serves both gates. A spare is free while its output is open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_cluster {x y kinds} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_r\d+_c\d+)_} [$inst getName] -> prefix] || [info exists seen($prefix)]} {
      continue
    }
    set seen($prefix) 1
    set ready 1
    foreach kind $kinds {
      set spare [[ord::get_db_block] findInst ${prefix}_$kind]
      if {$spare eq "NULL" || ![spare_free $spare]} {
        set ready 0
      }
    }
    if {!$ready} {
      continue
    }
    lassign [[[ord::get_db_block] findInst ${prefix}_[lindex $kinds 0]] getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $prefix
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2: no cluster with a free [join $kinds { and }]"
  }
  return $best
}

# The spare's inputs leave the cluster's tie net, and its pins join the
# nets given. A spare gate is dont_touch, so the flag is lifted for the edit
# and set again after it.
proc use_spare {name pins} {
  set inst [eco_find_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
      set tie_flag [$net isDoNotTouch]
      $net setDoNotTouch 0
      eco_touch $net
      $iterm disconnect
      $net setDoNotTouch $tie_flag
    }
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco2: $name has no pin $pin"
    }
    $iterm connect $net
    eco_touch $net
  }
  $inst setDoNotTouch 1
  puts "eco2: $name ([[$inst getMaster] getName]) at [join [$inst getLocation] {, }] takes [expr {[llength $pins] / 2}] nets"
}

lassign [$stop_flop getLocation] stop_x stop_y
set cluster [nearest_cluster $stop_x $stop_y {nor20 oa210}]

# -----------------------------------------------------------------------------
# Timing before
# -----------------------------------------------------------------------------
# The stop flop's data pin, and the two ready outputs whose inverters the
# edit loads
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

read_extraction $layout_dir/6_eco2_before.spef
set before [eco_figures]
set stop_pin [get_pins "[$stop_flop getName]/D"]
report_stop_paths $layout_dir/6_eco2_before.rpt $stop_pin

# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------
# stop_next = (stop | ~(seq_ready | dict_ready)) & stop_next_old, which
# equals bist_request & (stop | stop_now & ~seq_ready & ~dict_ready).
set cells_before [llength [$block getInsts]]
global_route -start_incremental

set transfer_idle [odb::dbNet_create $block eco2_transfer_idle]
set stop_next     [odb::dbNet_create $block eco2_stop_next]

use_spare ${cluster}_nor20 [list A $seq_ready_true B $dict_ready_true Y $transfer_idle]
use_spare ${cluster}_oa210 [list A1 $stop_true A2 $transfer_idle B $stop_next_old Y $stop_next]
set stop_data [$stop_flop findITerm D]
eco_touch $stop_next_old
$stop_data disconnect
$stop_data connect $stop_next

lassign [eco_clean_nets] rerouted deleted
if {[llength [$block getInsts]] != $cells_before || $deleted} {
  error "eco2: the edit changed the cell count or deleted a net"
}
puts "eco2: $rerouted nets to route again"

set congestion_report $layout_dir/6_eco2_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
check_congestion $congestion_report

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# Fill and decaps stay where they are, so the router reaches the spare pins
# between them.
detailed_route -output_drc $layout_dir/6_eco2_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 0
check_antennas

# -----------------------------------------------------------------------------
# Timing of the new paths
# -----------------------------------------------------------------------------
read_extraction $layout_dir/6_eco.spef
report_eco $layout_dir/6_eco2_timing.rpt $before [eco_figures]
report_stop_paths $layout_dir/6_eco2_after.rpt $stop_pin
set report $layout_dir/6_eco2_paths.rpt
report_checks -path_delay max -through [get_nets [$transfer_idle getName]] -corner $setup_corner \
  -fields {slew cap} > $report
report_checks -path_delay max -through [get_nets [$stop_next getName]] -corner $setup_corner \
  -fields {slew cap} >> $report
foreach corner $corners {
  report_checks -path_delay min -through [get_nets [$stop_next getName]] -corner $corner >> $report
  report_checks -path_delay min -through [get_nets [$transfer_idle getName]] -corner $corner >> $report
}
check_stage
report_stage 6_eco
save_stage 6_eco
