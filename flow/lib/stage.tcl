# -----------------------------------------------------------------------------
# stage.tcl : reading and saving layout stages
# -----------------------------------------------------------------------------

proc liberty_files {corner} {
  global platform_dir vt_flavors macro_ram macro_regfile
  set tag [dict get {ss SS ff FF} $corner]
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach flavor $vt_flavors {
    set vt [dict get {L LVT R RVT SL SLVT} $flavor]
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  lappend files $lib_dir/$macro_ram.lib $lib_dir/$macro_regfile.lib
  return $files
}

proc read_libraries {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  global platform_dir vt_flavors macro_ram macro_regfile
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_ram.lef
  read_lef $platform_dir/lef/$macro_regfile.lef
}

proc set_wire_values {} {
  global platform_dir m8_resistance m9_resistance clock_wire_layer
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_wire_rc -clock -layer $clock_wire_layer
}

proc open_netlist {} {
  global synth_netlist design flow_sdc threads
  set_thread_count $threads
  read_physical
  read_libraries
  read_verilog $synth_netlist
  link_design $design
  read_sdc $flow_sdc
  set_wire_values
}

# Behind the clock tree the clocks are propagated and the constraints see
# the tree, which sets the port budgets' reference pins.
proc open_stage {name {clock_tree 0}} {
  global layout_dir flow_sdc threads
  set_thread_count $threads
  read_db $layout_dir/$name.odb
  read_libraries
  set ::clock_tree_built $clock_tree
  read_sdc $flow_sdc
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
}

# Each threshold voltage's implant needs fillers of its own.
proc place_fillers {} {
  global vt_flavors filler_cells
  set fillers {}
  foreach flavor $vt_flavors {
    foreach filler $filler_cells {
      lappend fillers ${filler}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fillers
  global_connect
}

proc save_stage {name} {
  global layout_dir
  file mkdir $layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
  write_verilog $layout_dir/$name.v
}
