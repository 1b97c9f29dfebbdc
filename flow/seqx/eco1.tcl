# -----------------------------------------------------------------------------
# eco1.tcl : ECO 1, removal of unreachable logic on the 1.0 database
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/logic_eco.tcl

set start_database $::env(ECO_START)
set eco_source     $::env(ECO_SOURCE)
set python         [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]

set_thread_count $threads
read_db $start_database
read_libraries
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_wire_values

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M3 $pin_layer_adjustment
set_global_routing_layer_adjustment M4-$max_routing_layer $upper_layer_adjustment

file mkdir $layout_dir
set requests $layout_dir/eco1_requests.txt
set channel [open $requests w]

# -----------------------------------------------------------------------------
# Rotator stages that no replica selects
# -----------------------------------------------------------------------------
# Replica t > 0 serves offsets from the span to 31 / t, so its rotation
# (t + 1) * offset mod 32 sets only some bits. The patched rotators build no
# stage for the other bits, so their P6 rotation registers go and the stages
# read 0.
set top_text [read [open $eco_source/rtl/seqx.sv]]
if {![regexp {parameter\s+int\s+REPLICATION_SPAN\s*=\s*(\d+)} $top_text -> span]} {
  error "eco: no REPLICATION_SPAN in $eco_source/rtl/seqx.sv"
}
set rotators [expr {31 / $span + 1}]
for {set replica 1} {$replica < $rotators} {incr replica} {
  set bits 0
  for {set offset $span} {$offset <= 31 / $replica} {incr offset} {
    set bits [expr {$bits | (($offset * ($replica + 1)) & 31)}]
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    if {!($bits >> $bit & 1)} {
      set index [expr {5 * $replica + $bit}]
      foreach register [registers_named "u_copy_path.p6_rotation\[$index\]"] {
        puts $channel "remove_register rotator $register 0"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Queue search without the pushed line
# -----------------------------------------------------------------------------
# The hit and entry registers of the P4 search see the push flag as 0, which
# takes the pushed line's compare out of their fan-in and nowhere else.
set search_registers [concat [registers_named "u_window.hit_q\["] [registers_named "u_window.entry_q\["]]
puts $channel "tie_register queue_search [join [registers_named u_copy_path.p7_push\$]] 0 [join $search_registers]"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The removed registers leave their chains shorter, so flops move from the
# longest core chains to the shortest, each at the nearest link.
set core_inputs {}
for {set index 0} {$index < $scan_chains_core} {incr index} {
  lappend core_inputs "scan_in\[$index\]"
}
puts $channel "balance_chains [join $core_inputs]"
close $channel

set positions $layout_dir/eco1_positions.txt
set channel [open $positions w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    puts $channel "[netlist_name [$inst getName]] $x $y"
  }
}
close $channel

# -----------------------------------------------------------------------------
# Logic edit
# -----------------------------------------------------------------------------
set start_netlist $layout_dir/eco1_start.v
write_verilog $start_netlist
set edits $layout_dir/eco1_edits.tcl
exec $python scripts/eco_logic.py $start_netlist --lib {*}[liberty_files ss] --requests $requests \
  --dont-use {*}$dont_use_cells --positions $positions --edits $edits --report $layout_dir/eco1_logic.rpt >@ stdout 2>@ stderr

set cells_before [llength [[ord::get_db_block] getInsts]]

global_route -start_incremental
source $edits
global_connect
lassign [eco_clean_nets] rerouted deleted
puts "eco: [expr {$cells_before - [llength [[ord::get_db_block] getInsts]]}] cells fewer, $rerouted nets to route again, $deleted nets deleted"
check_placement

set congestion_report $layout_dir/6_eco1_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
check_congestion $congestion_report

# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------
detailed_route -output_drc $layout_dir/6_eco1_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 0

place_fillers
check_antennas
save_stage 6_eco1_route

# -----------------------------------------------------------------------------
# Repair, only where the edit left a violation
# -----------------------------------------------------------------------------
# Every cell of the start stays where it is: repair may add and size cells,
# and legalization moves only those.
read_extraction $layout_dir/6_eco1_route.spef
set before [eco_figures]
set violations 0
dict for {name value} $before {
  if {([string match *violations $name] && $value > 0) || ([string match "*worst slack*" $name] && $value < 0)} {
    incr violations
  }
}

if {$violations} {
  remove_fillers
  set cells_before [cell_snapshot]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  set locked {}
  dict for {name cell} $cells_before {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $cell 0] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  lassign [unroute_touched_nets $cells_before [cell_snapshot]] touched unrouted
  puts "eco: repair touched $touched nets, $unrouted of them had wires"
  set congestion_report $layout_dir/6_eco_congestion.rpt
  file delete $congestion_report
  global_route -end_incremental -congestion_report_file $congestion_report
  check_congestion $congestion_report
  detailed_route -output_drc $layout_dir/6_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 0
  place_fillers
  check_antennas
} else {
  puts "eco: no violation after the edit, no repair"
}

read_extraction $layout_dir/6_eco.spef
report_eco $layout_dir/6_eco_repair.rpt $before [eco_figures]

check_stage
report_stage 6_eco
save_stage 6_eco
