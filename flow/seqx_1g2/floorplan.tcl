# -----------------------------------------------------------------------------
# floorplan.tcl : seqx_1g2 outline, pins and macros from the 1.0 floorplan
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_netlist

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The 1.0 floorplan's outline, core, pins and macros, read from its DEF
source $layout_dir/reference_floorplan.tcl

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
lassign $reference_die die_x0 die_y0 die_x1 die_y1
if {abs($die_x1 - $die_x0 - $die_width) > 1e-6 || abs($die_y1 - $die_y0 - $die_height) > 1e-6} {
  error "floorplan: the reference die is [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um, not $die_width x $die_height"
}
lassign $reference_core core_x0 core_y0 core_x1 core_y1

suppress_message PPL 70
initialize_floorplan -die_area $reference_die -core_area $reference_core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Each macro goes where the 1.0 floorplan put it, unless macro_moves in the
# settings gives it another place and orientation.
set rams {}
set regfiles {}
set placed 0
foreach entry $reference_macros {
  lassign $entry name master x y orientation
  if {[dict exists $macro_moves $name]} {
    lassign [dict get $macro_moves $name] x y orientation
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "floorplan: no $master named $name in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  if {$master eq $macro_ram} {
    lappend rams $inst
  } else {
    lappend regfiles $inst
  }
  incr placed
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "floorplan: macro [$inst getName] has no place in the reference"
  }
}
if {[llength $rams] != 6 || [llength $regfiles] != 4} {
  error "floorplan: expected 6 $macro_ram and 4 $macro_regfile, found [llength $rams] and [llength $regfiles]"
}

# -----------------------------------------------------------------------------
# Rows, halos and taps
# -----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

# Soft blockages keep the placer's logic out of the pin channels between
# facing macros, which the macros' wires need.
set ram_boxes {}
foreach inst $rams {
  set box [$inst getBBox]
  lappend ram_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set ram_boxes [lsort -real -index 0 $ram_boxes]
foreach west [lrange $ram_boxes 0 end-1] east [lrange $ram_boxes 1 end] {
  set gap [expr {[lindex $east 0] - [lindex $west 2]}]
  if {abs($gap - $pin_channel) < 0.5} {
    create_blockage -region [list [expr {[lindex $west 2] + $ram_halo}] [lindex $west 1] \
      [expr {[lindex $east 0] - $ram_halo}] [lindex $west 3]] -soft
  }
}

# -----------------------------------------------------------------------------
# M7 reserve for the packet buses
# -----------------------------------------------------------------------------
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
# Every pin on the layer and at the place that it has in the 1.0 floorplan;
# the shapes must come out exactly equal.
foreach entry $reference_pins {
  lassign $entry name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

set moved {}
foreach entry $reference_pins {
  lassign $entry name layer x y box
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    lappend moved $name
    continue
  }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set placed_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {[[$shape getTechLayer] getName] ne $layer || $placed_box ne [lmap value $box {expr {round($value * $dbu)}}]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "floorplan: [llength $moved] pins differ from the reference, such as [lrange $moved 0 4]"
}
if {[llength [$block getBTerms]] != [llength $reference_pins]} {
  error "floorplan: the netlist has [llength [$block getBTerms]] ports, the reference [llength $reference_pins]"
}
puts "floorplan: [llength $reference_pins] pins and $placed macros as in the reference"

save_stage 1_floorplan
