# Spare cells for changes in the metal layers alone. The RTL instantiates them in clusters named
# u_spare_*, and every step finds them by these queries.

proc spare_clusters {} {
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(u_spare_[a-z_]*[0-9]+)[./]} [$inst getName] -> cluster]} {
      dict lappend clusters $cluster $inst
    }
  }
  return $clusters
}

proc spare_cells {} {
  set cells {}
  dict for {cluster insts} [spare_clusters] {
    lappend cells {*}$insts
  }
  return $cells
}

proc is_spare_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

# The revision field's tie cells, one pair for each bit
proc revision_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_revision[./]*} [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Packs a cluster's cells onto free row sites nearest to a point, widest first, and holds them there.
# Sites taken by placed cells (taps, other clusters) and rows cut by keep-outs are avoided. Every input
# of a cluster is on its tie net, so the cells keep a gap of four sites between them, which the router
# needs to reach that many pins in so small an area.
proc place_spare_cluster {insts x y} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 12.0]
  set gap [ord::microns_to_dbu 0.216]
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $target_y) > $reach || [$box xMax] < $target_x - $reach || [$box xMin] > $target_x + $reach} {
      continue
    }
    lappend rows $row
  }
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMax] < $target_x - 2 * $reach || [$box xMin] > $target_x + 2 * $reach \
        || [$box yMax] < $target_y - 2 * $reach || [$box yMin] > $target_y + 2 * $reach} {
      continue
    }
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set order [lsort -integer -decreasing -index 0 [lmap inst $insts {list [[$inst getMaster] getWidth] $inst}]]
  foreach entry $order {
    set inst [lindex $entry 1]
    set width [lindex $entry 0]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set occupied [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
      set first [expr {max([$box xMin], $target_x - $reach)}]
      set first [expr {[$box xMin] + (($first - [$box xMin] + $site - 1) / $site) * $site}]
      set last [expr {min([$box xMax], $target_x + $reach) - $width}]
      for {set left $first} {$left <= $last} {incr left $site} {
        set free 1
        foreach span $occupied {
          if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set cost [expr {abs($left + $width / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left $row]
        }
      }
    }
    if {$best eq ""} {
      error "no free sites for [$inst getName] within 12 um of ($x, $y)"
    }
    lassign $best cost left row
    set box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    dict lappend taken [$box yMin] [list [expr {$left - $gap}] [expr {$left + $width + $gap}]]
  }
}

# No step may remove, size or buffer a spare or revision cell, or buffer the nets inside a cluster or
# on a revision bit. The tree builder and the scan stitching must still connect the spare flops, so
# these are held only once the tree is built.
proc hold_spares {with_flops} {
  set held 0
  foreach inst [concat [spare_cells] [revision_cells]] {
    if {[is_spare_flop $inst] && !$with_flops} {
      continue
    }
    $inst setDoNotTouch 1
    incr held
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && ![is_spare_flop $inst]} {
        $net setDoNotTouch 1
      }
    }
  }
  return $held
}
