# -----------------------------------------------------------------------------
# checks.tcl : stop conditions for the layout stages
# -----------------------------------------------------------------------------

# Reads constraints while counting every object query that finds nothing
# and was not asked to be quiet.
proc read_sdc_checked {file} {
  set ::empty_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [checked_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::empty_queries "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename checked_$query $query
  }
  if {$status} {
    error $message
  }
  return $::empty_queries
}

# Fails the stage with every fault found, after reporting them all. Until
# the cells are legal, the grid is checked without them.
proc check_stage {{legal 1}} {
  global flow_sdc
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set faults {}

  # constraints
  foreach query [read_sdc_checked $flow_sdc] {
    lappend faults "constraint matches nothing: $query"
  }
  if {![check_setup -unconstrained_endpoints -verbose]} {
    lappend faults "unconstrained endpoints (listed above)"
  }

  # macros
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "macro $name is turned ([$inst getOrient])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "macro $name lies outside the die"
    }
    set origin [$inst getLocation]
    if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro $name overlaps [$other getName]"
      }
    }
  }

  # supplies
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          lappend faults "supply pin [$iterm getName] is not connected"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      lappend faults "supply net $net: $message"
    }
  }

  foreach fault [lsort -unique $faults] {
    puts "check: $fault"
  }
  if {[llength $faults] > 0} {
    error "check: [llength $faults] faults"
  }
  puts "check: constraints, macros and supplies clean"
}

# Fails the stage on global route overflow, after the router has written its
# congestion report: each entry there is a gcell edge over the capacity left
# by the layer adjustments. The router writes no report for a route without
# overflow, so the stale one is removed before each route.
proc check_congestion {report} {
  if {![file exists $report]} {
    puts "check: global route overflow 0 tracks (no congestion report)"
    return
  }
  set file [open $report]
  set text [read $file]
  close $file
  set entries [regexp -all {violation type:} $text]
  set edges 0
  set tracks 0
  foreach {match usage over} [regexp -all -inline {usage:(\d+) congestion:(\d+)} $text] {
    incr edges
    incr tracks $over
  }
  if {$entries == 0 || $edges != $entries} {
    error "check: $report has $entries entries, $edges of them with an overflow figure"
  }
  puts "check: global route overflow $tracks tracks on $edges gcell edges, listed in $report"
  if {$tracks > 0} {
    error "check: global route overflow of $tracks tracks"
  }
}
