# -----------------------------------------------------------------------------
# logic_eco.tcl : netlist edits of a functional ECO on a placed database
# -----------------------------------------------------------------------------

# Nets whose pins change, so that their wires are removed and routed again
set ::eco_touched_nets [dict create]

proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched_nets [$net getName] 1
  }
}

# The database escapes the brackets of bus bits in names, the netlist does
# not.
proc database_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc netlist_name {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet [database_name $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Registers whose netlist names start with the prefix, in name order
proc registers_named {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [netlist_name [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $name] && [[$inst getMaster] isSequential]} {
      lappend found $name
    }
  }
  if {![llength $found]} {
    error "eco: no register named $prefix*"
  }
  return [lsort -dictionary $found]
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  set net [eco_find_net $net_name]
  $iterm connect $net
  eco_touch $net
}

# A cell of another master on the same origin, orientation and name
proc eco_replace {inst_name master_name pins} {
  set block [ord::get_db_block]
  set inst [eco_find_inst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $inst_name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    set net [eco_find_net $net_name]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
}

proc eco_remove {inst_name} {
  set inst [eco_find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# The logic edit plans no tie cell: a pin left constant means that the
# reduced cell had no match, which the plan must answer first.
proc eco_tie {inst_name pin value} {
  error "eco: $inst_name/$pin would need a tie to $value"
}

# Removes the wires of every touched net, and the nets that nothing joins
# any more; returns the counts.
proc eco_clean_nets {} {
  set block [ord::get_db_block]
  set rerouted 0
  set deleted 0
  foreach name [dict keys $::eco_touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr deleted
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  return [list $rerouted $deleted]
}
