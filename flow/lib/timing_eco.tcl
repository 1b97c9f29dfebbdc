# -----------------------------------------------------------------------------
# timing_eco.tcl : extraction, figures and touched nets of an ECO
# -----------------------------------------------------------------------------

# Extracts the routed design and reads the result for every corner, since a
# file read once serves only the corner that was current.
proc read_extraction {spef} {
  global platform_dir corners
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Setup at the slow corner, hold at each corner, and the electrical limits,
# in ps and counts.
proc eco_figures {} {
  global corners setup_corner
  set figures [dict create]
  dict set figures "setup WNS ($setup_corner)" [expr {min(0.0, [worst_slack -max -corner $setup_corner])}]
  dict set figures "setup TNS ($setup_corner)" [total_negative_slack -max -corner $setup_corner]
  dict set figures "setup worst slack ($setup_corner)" [worst_slack -max -corner $setup_corner]
  foreach corner $corners {
    dict set figures "hold worst slack ($corner)" [worst_slack -min -corner $corner]
    dict set figures "hold TNS ($corner)" [total_negative_slack -min -corner $corner]
  }
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  dict set figures "fanout violations" [sta::max_fanout_violation_count]
  return $figures
}

# Master, place and nets of every cell, to find what a repair changed.
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# Removes the wires of every net with a pin on a cell that was added,
# removed, resized or moved between the two snapshots, and of every net that
# a kept cell's pin joined or left, so that the router wires them again;
# returns the number of nets. A kept flop whose data pin was rebuffered keeps
# the wires of its clock.
proc unroute_touched_nets {before after} {
  set block [ord::get_db_block]
  set touched [dict create]
  dict for {name cell} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $cell 0 2]} {
      foreach {pin net} [lindex $cell 3] {
        dict set touched $net 1
      }
    } else {
      set old_nets [lindex [dict get $before $name] 3]
      foreach {pin net} [lindex $cell 3] {
        if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne $net} {
          dict set touched $net 1
          if {[dict exists $old_nets $pin]} {
            dict set touched [dict get $old_nets $pin] 1
          }
        }
      }
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $cell 3] {
        dict set touched $net 1
      }
    }
  }
  set unrouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  return [list [dict size $touched] $unrouted]
}

# Before and after figures side by side, into the log and a report.
proc report_eco {file before after} {
  set lines [list [format "%-32s %12s %12s" Figure Before After]]
  dict for {name value} $before {
    set later [dict get $after $name]
    if {[string match *violations $name]} {
      lappend lines [format "%-32s %12d %12d" $name $value $later]
    } else {
      lappend lines [format "%-32s %12.2f %12.2f" $name $value $later]
    }
  }
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
    puts "eco: $line"
  }
  close $channel
}
