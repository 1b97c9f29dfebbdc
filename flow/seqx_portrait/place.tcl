# -----------------------------------------------------------------------------
# place.tcl : seqx_portrait placement, scan stitching and repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_stage 3_scan

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# scan_en is held out of the placer's buffering and timing, and gets its
# own tree by location once the flops have their places.
set_dont_touch [get_nets scan_en]
set_disable_timing [get_ports scan_en]
# Density strips beside the macros' pin edges, where their buses turn into
# the logic, for global placement only: fixed taps lie under them, which
# detailed placement would count as misplaced. Below a row of macros the
# strip runs along the row, as in 1.0.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set depth [expr {round($place_band_depth * $dbu)}]
set halo [expr {round($ram_halo * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_ram} {
    continue
  }
  set box [$inst getBBox]
  if {$macro_plan eq "rows"} {
    set strip [list [$core xMin] [expr {[$box yMin] - $halo - $depth}] [$core xMax] [expr {[$box yMin] - $halo}]]
  } elseif {[$inst getOrient] eq "MY"} {
    set strip [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $depth}] [$box yMax]]
  } else {
    set strip [list [expr {[$box xMin] - $halo - $depth}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]
  }
  lappend strips [lmap value $strip {expr {$value / double($dbu)}}]
}
set bands {}
foreach strip [lsort -unique $strips] {
  lappend bands [create_blockage -region $strip -max_density $place_band_density]
}

# Global placement puts no logic west of the literal banks, under the west
# column, where every wire to the band would cross the banks.
if {$macro_plan eq "columns"} {
  set west_strip [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $macro_ram && [$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
      lset west_strip 2 [expr {[$box xMax] + $halo}]
      lset west_strip 3 [expr {min([lindex $west_strip 3], [$box yMin] - $halo)}]
    }
  }
  lappend bands [create_blockage -region [lmap value $west_strip {expr {$value / double($dbu)}}]]
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
foreach band $bands {
  odb::dbBlockage_destroy $band
}
release_spare_flops

# -----------------------------------------------------------------------------
# Scan chains by location
# -----------------------------------------------------------------------------
stitch_scan_chains [list $scan_core_clock $scan_chains_core $scan_apb_clock $scan_chains_apb]
unset_dont_touch [get_nets scan_en]
unset_disable_timing [get_ports scan_en]
buffer_tree scan_en $scan_en_buffer $scan_en_fanout

# -----------------------------------------------------------------------------
# Port buffers and electrical repair
# -----------------------------------------------------------------------------
# Each data port drives or is driven by one buffer of its own, so the block's
# pin load and drive do not depend on the logic behind it.
buffer_ports -inputs -outputs

# Timing repair may take out a buffer on a path without a setup check, as
# the asynchronous resets are, so each reset port's buffer is kept by name.
# buffer_ports passes over the core reset, which gets its buffer here.
foreach port $reset_ports {
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  set load_cells [get_cells -of_objects $loads]
  if {[llength $loads] == 1 && [string match BUF* [get_property $load_cells ref_name]]} {
    set_dont_touch $load_cells
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins $loads \
      -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    set_dont_touch [get_cells ${port}_port_buffer*]
  }
}
estimate_parasitics -placement
repair_design

# Setup repair behind the tree takes out buffers that lie on no failing
# path, port buffers among them, so each data port's own buffer is kept.
# The scan ports are left out, since the chains are stitched again after
# the tree.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [string match scan_* [$bterm getName]]} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "place: $kept port buffers kept from repair"

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement
global_connect

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
check_stage
report_stage 4_place

save_stage 4_place
