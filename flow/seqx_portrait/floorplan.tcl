# -----------------------------------------------------------------------------
# floorplan.tcl : seqx_portrait outline, macros, pins and M7 reserve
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

set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
set core_y0 $core_margin
set core_y1 [expr {$core_y0 + floor(($die_height - 2 * $core_margin) / $row_height + 1e-6) * $row_height}]

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: %s plan, cells %.0f um2, macros %.0f um2" $macro_plan $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

suppress_message PPL 70
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Window and dictionary banks
# -----------------------------------------------------------------------------
# Macro origins sit on a 2.16 um grid in y, which holds both the rows and the
# M4 tracks, so the macros' M4 pins land on track in R0 and MY.
set macro_grid 2.16
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc bank_macro {bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "$bank.u_bank.u_macro"} {
      return $inst
    }
  }
  error "floorplan: no macro for bank $bank"
}

set ram_top [expr {$core_y0 + floor(($core_y1 - $ram_height - $core_y0) / $macro_grid) * $macro_grid}]
set slot_pitch [expr {ceil(($ram_height + 2 * $ram_halo) / $macro_grid) * $macro_grid}]
set channels {}
set pin_edges {}

if {$macro_plan eq "columns"} {
  # West column mirrored, east column as drawn: every pin edge faces the band.
  set east_x [expr {floor(($core_x1 - $ram_width) / $site_width) * $site_width}]
  set slot 0
  foreach west $west_column east $east_column {
    set y [expr {$ram_top - $slot * $slot_pitch}]
    place_macro -macro_name [[bank_macro $west] getName] -location [list $core_x0 $y] -orientation MY -exact
    place_macro -macro_name [[bank_macro $east] getName] -location [list $east_x $y] -orientation R0 -exact
    incr slot
  }
  set ram_bottom $y
  set band_x0 [expr {$core_x0 + $ram_width + $ram_halo}]
  set band_x1 [expr {$east_x - $ram_halo}]
} elseif {$macro_plan eq "rows"} {
  # Pairs face each other across a channel, as in 1.0: the dictionary pair
  # in the north row over window pair 0, both window pairs below it.
  set pair_width [expr {2 * $ram_width + $pin_channel}]
  set pair_gap [expr {$core_x1 - $core_x0 - 2 * $pair_width}]
  set row 0
  foreach banks [list $north_row $south_row] {
    set y [expr {$ram_top - $row * $slot_pitch}]
    set pair_x $core_x0
    foreach {west east} $banks {
      set west_x [snap $pair_x $site_width]
      set east_x [snap [expr {$pair_x + $ram_width + $pin_channel}] $site_width]
      place_macro -macro_name [[bank_macro $west] getName] -location [list $west_x $y] -orientation MY -exact
      place_macro -macro_name [[bank_macro $east] getName] -location [list $east_x $y] -orientation R0 -exact
      lappend channels [list [expr {$west_x + $ram_width + $ram_halo}] $y [expr {$east_x - $ram_halo}] [expr {$y + $ram_height}]]
      set pair_x [expr {$pair_x + $pair_width + $pair_gap}]
    }
    incr row
  }
  set ram_bottom $y
  set band_x0 $core_x0
  set band_x1 $core_x1
} else {
  error "floorplan: unknown macro plan $macro_plan"
}

# -----------------------------------------------------------------------------
# Literal banks in the band's south-west corner
# -----------------------------------------------------------------------------
# The banks stand in one row, each facing east toward the literal aligner,
# in bank order from west to east. Two by two they would stand in front of
# the read data pins of the west column's south macro, whose 256 lines
# would then have to cross the banks' strapped M6.
# Their origins stand on a 0.432 um grid, which holds both the sites and the
# M5 tracks, as the 1.0 bank at the core's corner does; off that grid the
# router left hundreds of spacing faults at the pins of the bank nearest
# the band. A bank is fed only through the M7 pair of the free stretch
# above it, so the banks stand two band periods apart, rounded down to that
# grid, and each one lies under a pair.
set bank 0
set regfile_grid 0.432
set regfile_x0 [expr {$macro_plan eq "columns" ? $band_x0 : $core_x0}]
set regfile_pitch [expr {floor(2 * $m7_period_tracks * $m7_pitch / $regfile_grid) * $regfile_grid}]
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles] {
  set x [expr {ceil($regfile_x0 / $regfile_grid) * $regfile_grid + $bank * $regfile_pitch}]
  set y $core_y0
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  incr bank
}
set bank_top [expr {$y + $regfile_height}]
set bank_east [expr {$x + $regfile_width}]

foreach inst [concat $rams $regfiles] {
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: logic band x %.3f to %.3f um, macros down to y %.3f um, literal banks to %.3f, %.3f um" \
  $band_x0 $band_x1 $ram_bottom $bank_east $bank_top]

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
# In each whole period the middle third of the tracks is blocked, from track
# centre minus half a wire width to the last centre plus half a width. The
# slot ends a few tracks into a period, which a band of their own takes,
# so that the reserve is at least a third.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set half_wire [expr {[$m7 getWidth] / 2}]
set first_reserved [expr {($m7_period_tracks - $m7_reserved_tracks) / 2}]
set whole_tracks [expr {[llength $m7_tracks] / $m7_period_tracks * $m7_period_tracks}]
set die_box [$block getDieArea]
set bands {}
for {set start 0} {$start < $whole_tracks} {incr start $m7_period_tracks} {
  lappend bands [list [expr {$start + $first_reserved}] [expr {$start + $first_reserved + $m7_reserved_tracks - 1}]]
}
if {$whole_tracks < [llength $m7_tracks]} {
  lappend bands [list $whole_tracks [expr {[llength $m7_tracks] - 1}]]
}
set reserved 0
foreach band $bands {
  lassign $band first last
  odb::dbObstruction_create $block $m7 [expr {[lindex $m7_tracks $first] - $half_wire}] [$die_box yMin] \
    [expr {[lindex $m7_tracks $last] + $half_wire}] [$die_box yMax]
  incr reserved [expr {$last - $first + 1}]
}
set share [expr {double($reserved) / [llength $m7_tracks]}]
puts [format "floorplan: M7 reserve %d of %d tracks (%.2f%%) in %d bands" $reserved [llength $m7_tracks] \
  [expr {100 * $share}] [llength $bands]]
if {$share < $m7_min_share} {
  error "floorplan: M7 reserve below [expr {100 * $m7_min_share}]%"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# West and east pins stand on M6 over the macros, which block M1 to M4 only,
# and on M4 below them.
set low_pins [expr {$ram_bottom - $ram_halo}]

# west: literals just north of the banks, so that their wires reach the
# aligner without crossing the banks' strapped M6; sequences above them
set lit_bottom [expr {$bank_top + $regfile_halo}]
place_pin_row [ports_of lit_*] west M6 $lit_bottom [expr {$lit_bottom + 70.0}]
place_pin_row [ports_of seq_*] west M6 [expr {$lit_bottom + 71.0}] [expr {$lit_bottom + 111.0}]

# east: output stream on both layers, the south half of the edge
set stream [ports_of m_axis_*]
place_pin_row [alternate $stream 0] east M4 $core_y0 $low_pins
place_pin_row [alternate $stream 1] east M6 $core_y0 [expr {$core_y0 + 120.0}]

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
