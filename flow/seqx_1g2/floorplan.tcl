# -----------------------------------------------------------------------------
# floorplan.tcl : seqx_1g2 outline, macros, pins and M7 reserve
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_netlist

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# -----------------------------------------------------------------------------
# Outline and the synthesized area
# -----------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
set rams {}
set regfiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] \
      $macro_ram     { lappend rams $inst } \
      $macro_regfile { lappend regfiles $inst } \
      default        { error "floorplan: unexpected macro [$inst getName]" }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $rams] != 6 || [llength $regfiles] != 4} {
  error "floorplan: expected 6 $macro_ram and 4 $macro_regfile, found [llength $rams] and [llength $regfiles]"
}

set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]

# The outline was fixed at RTL freeze, so the starting utilization is now a
# result, which the floorplan check holds to its target.
set row_width [expr {6 * $ram_width + 3 * $pin_channel + 4 * $ram_halo}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set m7_period [expr {$m7_period_tracks * $m7_pitch}]
if {abs($die_width / $m7_period - round($die_width / $m7_period)) > 1e-6} {
  error "floorplan: die width $die_width um is not a whole number of M7 band periods"
}

set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
set core_y0 $core_margin
set core_y1 [expr {$core_y0 + floor(($die_height - 2 * $core_margin) / $row_height + 1e-6) * $row_height}]
if {$row_width > $core_x1 - $core_x0} {
  error "floorplan: the macro row needs $row_width um, the core is [expr {$core_x1 - $core_x0}] um wide"
}

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, target core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_target [expr {100 * $utilization}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

suppress_message PPL 70
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macro row along the north edge
# -----------------------------------------------------------------------------
# Macro origins sit on a 2.16 um grid, which holds both the rows and the
# M4 tracks, so the macros' M4 pins land on track in R0 and MY.
set macro_grid 2.16
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $named]] {dict get $named $name}]
}

set dictionary {}
set window {}
foreach inst [by_name $rams] {
  if {[string match $dictionary_pattern [$inst getName]]} {
    lappend dictionary $inst
  } else {
    lappend window $inst
  }
}
if {[llength $dictionary] != 2} {
  error "floorplan: $dictionary_pattern matches [llength $dictionary] macros, not 2"
}

# Each pair puts its pin edges face to face across the channel: the west
# macro is mirrored (MY), the east one stays R0.
set pair_width [expr {2 * $ram_width + $pin_channel}]
set pair_gap [expr {($core_x1 - $core_x0 - 3 * $pair_width) / 2}]
set ram_y [expr {$core_y0 + floor(($core_y1 - $ram_height - $core_y0) / $macro_grid) * $macro_grid}]
set pair_x $core_x0
set channels {}
foreach {west east} [concat $dictionary $window] {
  set west_x [snap $pair_x $site_width]
  set east_x [snap [expr {$pair_x + $ram_width + $pin_channel}] $site_width]
  place_macro -macro_name [$west getName] -location [list $west_x $ram_y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $ram_y] -orientation R0 -exact
  lappend channels [list [expr {$west_x + $ram_width + $ram_halo}] $ram_y [expr {$east_x - $ram_halo}] [expr {$ram_y + $ram_height}]]
  set pair_x [expr {$pair_x + $pair_width + $pair_gap}]
}

# -----------------------------------------------------------------------------
# Literal banks in the south-west corner
# -----------------------------------------------------------------------------
# Both columns face east, toward the literal aligner; bank b sits in row
# b / 2 so the byte lanes run south to north as the literal pins do.
set bank 0
foreach inst [by_name $regfiles] {
  set column [expr {$bank % 2}]
  set row [expr {$bank / 2}]
  set x [snap [expr {$core_x0 + $column * ($regfile_width + $regfile_channel)}] $site_width]
  set y [expr {$core_y0 + $row * ceil(($regfile_height + 2 * $regfile_halo) / $macro_grid) * $macro_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  incr bank
}
set bank_top [expr {$y + $regfile_height}]

foreach inst [concat $rams $regfiles] {
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Rows, halos and taps
# -----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

# Soft blockages keep the placer's logic out of the pin channels, which the
# macros' wires need, and still let repair put hold buffers by the pins.
foreach channel $channels {
  create_blockage -region $channel -soft
}

# -----------------------------------------------------------------------------
# M7 reserve for the packet buses
# -----------------------------------------------------------------------------
# In each period the middle third of the tracks is blocked, from track
# centre minus half a wire width to the last centre plus half a width.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set half_wire [expr {[$m7 getWidth] / 2}]
set first_reserved [expr {($m7_period_tracks - $m7_reserved_tracks) / 2}]
set band_start -1
set reserved 0
set index 0
foreach track $m7_tracks {
  set phase [expr {$index % $m7_period_tracks}]
  if {$phase == $first_reserved} {
    set band_start $track
  }
  if {$phase == $first_reserved + $m7_reserved_tracks - 1 && $band_start >= 0} {
    odb::dbObstruction_create $block $m7 [expr {$band_start - $half_wire}] [[$block getDieArea] yMin] \
      [expr {$track + $half_wire}] [[$block getDieArea] yMax]
    incr reserved $m7_reserved_tracks
    set band_start -1
  }
  incr index
}
puts "floorplan: M7 reserve $reserved of [llength $m7_tracks] tracks"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set macro_bottom [expr {$ram_y - $ram_halo}]

# west: literals beside the banks on M6, sequences above them on M4
place_pin_row [ports_of lit_*] west M6 $core_y0 $bank_top
place_pin_row [ports_of seq_*] west M4 [expr {$bank_top + $regfile_halo}] $macro_bottom

# east: output stream on both layers
set stream [ports_of m_axis_*]
place_pin_row [alternate $stream 0] east M4 $core_y0 $macro_bottom
place_pin_row [alternate $stream 1] east M6 $core_y0 $macro_bottom

# south: dictionary load, clock and resets, registers and test, scan
set scan_ports {}
foreach in [ports_of scan_in*] out [ports_of scan_out*] {
  lappend scan_ports $in $out
}
set span [expr {$die_width / 100.0}]
place_pin_row [ports_of dict_*]                             south $south_layer [expr {3 * $span}]  [expr {45 * $span}]
place_pin_row [ports_of clk rst_n]                          south $south_layer [expr {49 * $span}] [expr {51 * $span}]
place_pin_row [ports_of apb_*]                              south $south_layer [expr {54 * $span}] [expr {70 * $span}]
place_pin_row [ports_of tck trst_n tms tdi tdo scan_en test_mode] south $south_layer [expr {72 * $span}] [expr {76 * $span}]
place_pin_row $scan_ports                                   south $south_layer [expr {78 * $span}] [expr {97 * $span}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a pin: $unplaced"
}

save_stage 1_floorplan
