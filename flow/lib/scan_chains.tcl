# -----------------------------------------------------------------------------
# scan_chains.tcl : scan flop swap and chain stitching by location
# -----------------------------------------------------------------------------

# Registers of each clock, by instance name.
proc register_clocks {clocks} {
  set owner {}
  foreach clock $clocks {
    foreach cell [all_registers -clock $clock -cells] {
      dict set owner [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
  return $owner
}

# Moves every connection of an instance onto a new one of another master,
# under the same name; swapMaster refuses masters with other pins.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  dict for {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  return $replacement
}

# Swaps the plain rising-edge flops of the scanned clocks for scan flops of
# the same drive and threshold voltage, with SE on scan_en.
proc swap_scan_flops {clocks excluded enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set owner [register_clocks $clocks]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QN|DFF[HL]Q|DFFASRHQN)x(\d+)_ASAP7_75t_(\w+)$} $master -> kind drive flavor]} {
      continue
    }
    set name [$inst getName]
    set reason ""
    if {![dict exists $owner $name]} {
      set reason "clock not scanned"
    } elseif {$kind ne "DFFHQN"} {
      set reason "no scan twin of $kind"
    } else {
      foreach pattern $excluded {
        if {[string match $pattern $name]} {
          set reason "excluded"
        }
      }
    }
    if {$reason ne ""} {
      dict lappend kept $reason $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "swap_scan_flops: no SDFHx${drive}_ASAP7_75t_$flavor for $name"
    }
    set flop [replace_master $inst $scan_master]
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  dict for {reason names} $kept {
    puts "scan: [llength $names] flops left out ($reason), such as [lindex $names 0]"
  }
  return $swapped
}

# Register behind a net, through buffers and inverters.
proc driving_register {net owner} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $owner [$inst getName]]} {
        return [$inst getName]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            set next [$pin getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# First stages of synchronizers: scan flops whose D comes from a register
# of another clock.
proc synchronizer_first_stages {owner} {
  set block [ord::get_db_block]
  set stages {}
  dict for {name clock} $owner {
    set d [[$block findInst $name] findITerm D]
    if {$d eq "NULL"} {
      continue
    }
    set driver [driving_register [$d getNet] $owner]
    if {$driver ne "" && [dict get $owner $driver] ne $clock} {
      lappend stages $name
    }
  }
  return $stages
}

# Removes a net that drives nothing, with the ties, buffers and inverters
# that fed only it; synthesis ties the unstitched scan outputs this way.
proc remove_dangling {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    remove_dangling $input
  }
}

proc connect_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dangling $old
  }
  $bterm connect $net
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Orders the flops of one clock into chains: equal-count vertical stripes
# from west to east, each walked north on its west half and back south on
# its east half, so that both ends of every chain lie near the south edge.
proc order_chains {flops count} {
  set block [ord::get_db_block]
  set located {}
  foreach name $flops {
    set box [[$block findInst $name] getBBox]
    lappend located [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $located $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
    lappend chains [lmap flop [concat $north $south] {lindex $flop 0}]
  }
  return $chains
}

# Stitches each chain from its scan_in port through SI and QN to its
# scan_out port; a chain never ends on a synchronizer's first stage.
proc stitch_chain {flops index first_stages} {
  set block [ord::get_db_block]
  while {[lindex $flops end] in $first_stages} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }
  set previous [port_net "scan_in\[$index\]"]
  foreach name $flops {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan_q]
      [$inst findITerm QN] connect $previous
    }
  }
  connect_port "scan_out\[$index\]" $previous
  return [llength $flops]
}

proc stitch_scan_chains {chain_plan} {
  set owner [register_clocks [lmap clock [all_clocks] {get_name $clock}]]
  set first_stages [synchronizer_first_stages $owner]
  set block [ord::get_db_block]
  set index 0
  dict for {clock count} $chain_plan {
    set flops {}
    dict for {name flop_clock} $owner {
      if {$flop_clock eq $clock && [string match SDF* [[[$block findInst $name] getMaster] getName]]} {
        lappend flops $name
      }
    }
    foreach chain [order_chains $flops $count] {
      set length [stitch_chain $chain $index $first_stages]
      puts "scan: chain $index on $clock, $length flops"
      incr index
    }
  }
  puts "scan: [llength $first_stages] synchronizer first stages kept off chain ends"
}

# Orders the flops of one clock into chains after the clock tree: the same
# equal-count stripes from west to east, walked north and back south, but
# with the flops of each clock leaf kept together, so that neighbours on a
# chain share a leaf buffer and their shift paths see no skew.
proc order_chains_by_leaf {flops count} {
  set block [ord::get_db_block]
  set leaves {}
  foreach name $flops {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Leaves by the x of their centre, each leaf's flops from south to north
  set located {}
  dict for {leaf members} $leaves {
    set x 0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
    }
    lappend located [list [expr {$x / [llength $members]}] [lsort -integer -index 2 $members]]
  }
  set sequence {}
  foreach leaf [lsort -real -index 0 $located] {
    foreach member [lindex $leaf 1] {
      lappend sequence [concat $member [list [lindex $leaf 0]]]
    }
  }

  set total [llength $sequence]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $sequence [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # Pieces of leaves within the stripe, with their centres
    set pieces {}
    set piece {}
    set key ""
    foreach flop $stripe {
      if {[lindex $flop 3] ne $key && [llength $piece] > 0} {
        lappend pieces $piece
        set piece {}
      }
      set key [lindex $flop 3]
      lappend piece $flop
    }
    lappend pieces $piece

    # West pieces walk north, east pieces come back south.
    set middle [expr {[llength $stripe] / 2}]
    set seen 0
    set north {}
    set south {}
    foreach piece $pieces {
      set y 0
      foreach flop $piece {
        set y [expr {$y + [lindex $flop 2]}]
      }
      set centre [expr {$y / [llength $piece]}]
      if {$seen < $middle} {
        lappend north [list $centre [lsort -integer -increasing -index 2 $piece]]
      } else {
        lappend south [list $centre [lsort -integer -decreasing -index 2 $piece]]
      }
      incr seen [llength $piece]
    }
    set order {}
    foreach piece [concat [lsort -real -increasing -index 0 $north] [lsort -real -decreasing -index 0 $south]] {
      foreach flop [lindex $piece 1] {
        lappend order [lindex $flop 0]
      }
    }
    lappend chains $order
  }
  return $chains
}

# Takes the chains apart and stitches them again by clock leaf. Buffers
# that served only the old scan connections are removed with them.
proc restitch_scan_chains {chain_plan} {
  set owner [register_clocks [lmap clock [all_clocks] {get_name $clock}]]
  set first_stages [synchronizer_first_stages $owner]
  set block [ord::get_db_block]

  set flops_of {}
  dict for {name clock} $owner {
    if {[dict exists $chain_plan $clock] && [string match SDF* [[[$block findInst $name] getMaster] getName]]} {
      dict lappend flops_of $clock $name
    }
  }

  set old_nets {}
  dict for {clock flops} $flops_of {
    foreach name $flops {
      set si [[$block findInst $name] findITerm SI]
      set net [$si getNet]
      if {$net ne "NULL"} {
        lappend old_nets [$net getName]
        $si disconnect
      }
    }
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dangling $net
    }
  }

  set index 0
  dict for {clock count} $chain_plan {
    set leaves [llength [lsort -unique [lmap name [dict get $flops_of $clock] {[[[$block findInst $name] findITerm CLK] getNet] getName}]]]
    foreach chain [order_chains_by_leaf [dict get $flops_of $clock] $count] {
      set length [stitch_chain $chain $index $first_stages]
      puts "scan: chain $index on $clock, $length flops"
      incr index
    }
    puts "scan: $clock chains ordered over $leaves clock leaves"
  }
}

# Puts a buffer of its own, kept from repair, before each scan_out port. The
# stitcher takes away the buffers that buffer_ports gave the ports, so a
# chain's last flop would otherwise drive its port and its own logic on one
# net.
proc buffer_scan_outputs {buffer} {
  foreach port [get_ports scan_out*] {
    set name [string map {[ _ ] {}} [get_name $port]]
    insert_buffer -buffer_cell $buffer -load_pins $port -buffer_name ${name}_port_buffer -net_name ${name}_buffered
    set_dont_touch [get_cells ${name}_port_buffer*]
  }
  puts "scan: [llength [get_ports scan_out*]] scan_out ports buffered"
}

# Buffers a net in clusters of nearby loads, level by level, until its
# driver sees no more than the fanout given.
proc buffer_tree {net_name buffer fanout} {
  set block [ord::get_db_block]
  set level 0
  while {1} {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $loads] <= $fanout} {
      break
    }
    set clusters [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set columns [expr {max(1, int(ceil(sqrt($clusters))))}]
    set loads [lsort -integer -index 1 $loads]
    set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
    set count 0
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lsort -integer -index 2 [lrange $loads [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      for {set start 0} {$start < [llength $slice]} {incr start $fanout} {
        set group [lrange $slice $start [expr {$start + $fanout - 1}]]
        set x 0
        set y 0
        foreach load $group {
          set x [expr {$x + [lindex $load 1]}]
          set y [expr {$y + [lindex $load 2]}]
        }
        set dbu [$block getDefUnits]
        set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
        insert_buffer -buffer_cell $buffer -load_pins [lmap load $group {sta::db_to_sta_pin [lindex $load 0]}] \
          -location $location -buffer_name ${net_name}_buffer_${level}_$count -net_name ${net_name}_${level}_$count
        incr count
      }
    }
    puts "scan: $net_name level $level, $count buffers"
    incr level
  }
}
