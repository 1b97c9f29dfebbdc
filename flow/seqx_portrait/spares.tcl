# -----------------------------------------------------------------------------
# spares.tcl : spare cell clusters for metal-only changes
# -----------------------------------------------------------------------------

# Logic band between the macro columns, or below the macro rows
proc logic_band {} {
  global macro_ram macro_regfile ram_halo macro_plan
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set x1 [$core xMax]
  set y0 [$core yMin]
  set y1 [$core yMax]
  set middle [expr {($x0 + $x1) / 2}]
  set halo [expr {round($ram_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_ram} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
      set x0 [expr {max($x0, [$box xMax] + $halo)}]
    } elseif {[$box xMin] > $middle} {
      set x1 [expr {min($x1, [$box xMin] - $halo)}]
    }
  }
  # No cluster stands beside the literal banks, south of their top edge.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_regfile} {
      set y0 [expr {max($y0, [[$inst getBBox] yMax] + $halo)}]
    }
  }
  if {$macro_plan eq "rows"} {
    # rows plan: the band lies south of the lowest macro row
    set x0 [$core xMin]
    set x1 [$core xMax]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $macro_ram} {
        set y1 [expr {min($y1, [[$inst getBBox] yMin] - $halo)}]
      }
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

# East edge of a fixed cell in a stretch of one row, or of a macro within the
# margin of it
proc row_blocked {x0 x1 y0 y1 margin} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set keep [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
    if {[$box xMin] - $keep < $x1 && $x0 < [$box xMax] + $keep && \
        [$box yMin] - $keep < $y1 && $y0 < [$box yMax] + $keep} {
      return [expr {[$box xMax] + $keep}]
    }
  }
  return ""
}

# Clusters of spare cells on a rows x columns grid over the logic band. Gate
# inputs and flop D pins are tied low by the cluster's tie cell; gate outputs
# stay open. Gates and tie cells are fixed and kept from repair; flops take
# the core clock and scan_en and stay free for the stitcher, the tree and
# repair, so they are only held in place through global placement.
proc insert_spare_cells {rows columns cluster clock_port enable_port margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  lassign [logic_band] band_x0 band_y0 band_x1 band_y1
  set inset [expr {round($margin * $dbu)}]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set cells {}
  set width 0
  foreach {kind master_name count} $cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind$index $master $kind]
      set width [expr {$width + [$master getWidth]}]
    }
  }

  set inserted 0
  set moved_clusters {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$band_x0 + $inset + ($column + 0.5) * ($band_x1 - $band_x0 - 2 * $inset) / $columns - $width / 2}]
      set y [expr {$band_y0 + $inset + ($row + 0.5) * ($band_y1 - $band_y0 - 2 * $inset) / $rows}]
      set cluster_row ""
      foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
          set cluster_row $candidate
        }
      }
      if {$cluster_row eq ""} {
        error "spares: no row at cluster $row, $column"
      }
      set box [$cluster_row getBBox]
      set y [$box yMin]
      set x [expr {[$box xMin] + round(($x - [$box xMin]) / double($site_width)) * $site_width}]
      set start $x

      # Step east past taps and macro keep-outs in the row
      for {set tries 0} {$tries < 200} {incr tries} {
        set blocker [row_blocked $x [expr {$x + $width}] $y [expr {$y + [$box dy]}] $inset]
        if {$blocker eq ""} {
          break
        }
        set x [expr {[$box xMin] + int(ceil(($blocker - [$box xMin]) / double($site_width))) * $site_width}]
      }
      if {$tries == 200 || $x + $width > $band_x1} {
        error "spares: no room for cluster $row, $column"
      }
      if {$x != $start} {
        lappend moved_clusters [format "r%d_c%d by %.2f um" $row $column [expr {($x - $start) / double($dbu)}]]
      }

      set prefix spare_r${row}_c$column
      set tie_net [odb::dbNet_create $block ${prefix}_tie]
      set gates {}
      set flops {}
      foreach cell $cells {
        lassign $cell name master kind
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setOrient [$cluster_row getOrient]
        $inst setLocation $x $y
        set x [expr {$x + [$master getWidth]}]
        if {$kind eq "tie"} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
              $iterm connect $tie_net
            }
          }
          lappend gates $inst
        } elseif {[string match SDF* [$master getName]]} {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $enable_net
          lappend flops $inst
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
          lappend gates $inst
        }
        incr inserted
      }
      foreach inst $gates {
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
      }
      $tie_net setDoNotTouch 1
      foreach inst $flops {
        $inst setPlacementStatus FIRM
      }
    }
  }
  puts [format "spares: %d cells in %d clusters over the band x %.3f to %.3f, y %.3f to %.3f um" $inserted \
    [expr {$rows * $columns}] [expr {$band_x0 / double($dbu)}] [expr {$band_x1 / double($dbu)}] \
    [expr {$band_y0 / double($dbu)}] [expr {$band_y1 / double($dbu)}]]
  foreach moved $moved_clusters {
    puts "spares: cluster $moved east of a tap or macro"
  }
  return $inserted
}

# Spare flops held for global placement become free again.
proc release_spare_flops {} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "spares: $released flops released"
}
