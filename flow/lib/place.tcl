# -----------------------------------------------------------------------------
# place.tcl : placement, scan stitching and repair
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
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
# Density band under the macro row, for global placement only: fixed taps
# lie under it, which detailed placement would count as misplaced.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set ram_bottom [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_ram} {
    set ram_bottom [expr {min($ram_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set band [create_blockage -region [list [expr {[$core xMin] / double($dbu)}] [expr {$ram_bottom - $place_band_depth}] \
  [expr {[$core xMax] / double($dbu)}] $ram_bottom] -max_density $place_band_density]

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
odb::dbBlockage_destroy $band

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
