# -----------------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and skew per clock
# -----------------------------------------------------------------------------

# Inputs come from the environment: TECH_LEF, SC_LEF, MACRO_LEF and LIB_SS
# from the top Makefile, and the CLOCK_REPORT_* values from the check's target.
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "clock report: cannot read $path"
  }
  return $path
}

# Insertion delay of one clock pin: its arrival less that of the clock edge
# at the root of the same path, with no derate. The rising edge at the pin is
# taken, except for cells that capture on the falling edge.
proc insertion_delay {pin} {
  set transition rise
  if {[regexp {^(DFFL|SDFL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set transition fall
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
}

proc spread {name delays} {
  if {[llength $delays] == 0} {
    return [format "%-10s %-10s %6d %10s %10s %10s" $::clock $name 0 - - -]
  }
  set sorted [lsort -real $delays]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [format "%-10s %-10s %6d %10.1f %10.1f %10.1f" $::clock $name [llength $delays] $low $high [expr {$high - $low}]]
}

set failures {}
if {[catch {
  # =============================================================================
  # Design
  # =============================================================================

  foreach lef [concat [input TECH_LEF] [input SC_LEF] [input MACRO_LEF]] {
    read_lef [readable $lef]
  }
  foreach lib [input LIB_SS] {
    read_liberty [readable $lib]
  }
  read_def [readable [input CLOCK_REPORT_DEF]]
  read_spef [readable [input CLOCK_REPORT_SPEF]]

  set ::clock_tree_built 1
  read_sdc [readable [input CLOCK_REPORT_SDC]]
  set_propagated_clock [all_clocks]
  unset_timing_derate
  sta::find_timing_cmd 1

  # =============================================================================
  # Insertion delay and skew
  # =============================================================================

  set macro_masters [input CLOCK_REPORT_MACROS]
  set macro_cells {}
  foreach master $macro_masters {
    set macro_cells [concat $macro_cells [get_cells -quiet -filter "ref_name == $master" *]]
  }
  if {[llength $macro_cells] == 0} {
    lappend failures "no instance of $macro_masters"
  }

  # Register clock pins behind a clock gate, through the tree's buffers and
  # inverters below each gate
  set gated [dict create]
  foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
    set pending [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $pending] > 0} {
      set pin [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
          set pending [concat $pending [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          dict set gated [get_full_name $load] 1
        }
      }
    }
  }

  set lines {}
  set shares {}
  foreach ::clock [input CLOCK_REPORT_CLOCKS] {
    if {[llength [get_clocks -quiet $::clock]] == 0} {
      lappend failures "$::clock: no such clock"
      continue
    }

    set registers {}
    set macros {}
    set missing 0
    set seen {}
    set behind_gates 0
    foreach pin [all_registers -clock $::clock -clock_pins] {
      set name [get_full_name $pin]
      dict set seen $name 1
      if {[dict exists $gated $name]} {
        incr behind_gates
      }
      set delay [insertion_delay $pin]
      if {$delay eq ""} {
        incr missing
      } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        lappend macros $delay
      } else {
        lappend registers $delay
      }
    }

    # Macro clock pins that the timer does not list as register clocks
    foreach cell $macro_cells {
      foreach pin [get_pins -quiet -of_objects $cell] {
        if {[dict exists $seen [get_full_name $pin]]} {
          continue
        }
        if {$::clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
          set delay [insertion_delay $pin]
          if {$delay eq ""} {
            incr missing
          } else {
            lappend macros $delay
          }
        }
      }
    }

    if {[llength $registers] == 0} {
      lappend failures "$::clock: no register clock pins with an arrival"
    }
    if {$missing > 0} {
      lappend failures "$::clock: $missing register clock pins without an arrival"
    }
    lappend lines [spread registers $registers]
    if {[llength $macros] > 0} {
      lappend lines [spread macros $macros]
    }
    if {[llength $registers] > 0} {
      lappend shares [format "%-10s %d of %d register clock pins behind clock gates (%.1f%%)" $::clock \
        $behind_gates [llength $registers] [expr {100.0 * $behind_gates / [llength $registers]}]]
    }
  }

  puts ""
  puts [format "%-10s %-10s %6s %10s %10s %10s" Clock Sinks Pins "Min (ps)" "Max (ps)" "Skew (ps)"]
  foreach line $lines {
    puts $line
  }
  puts ""
  foreach share $shares {
    puts $share
  }
  puts ""
  if {[llength $lines] == 0} {
    lappend failures "empty report"
  }
} message]} {
  lappend failures $message
}

foreach failure $failures {
  puts "CLOCKS FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "CLOCKS PASS"
exit 0
