source flow/common/open.tcl
set block [ord::get_db_block]
set top $::env(FLOW_TOP)

proc is_new {object} {
  return [expr {[odb::dbBoolProperty_find $object eco] ne "NULL"}]
}

set new_cells {}
set kept {}
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    lappend new_cells $inst
  } else {
    dict set kept $inst [$inst getPlacementStatus]
  }
}

# A new cell starts at the mean of the placed cells that it connects to, and of the new cells placed
# before it, so that the chains of new logic start beside the register file.
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      if {[[$peer getMaster] isBlock]} continue
      set box [$peer getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

# The new registers start among the register file's event counters, whose clock leaves they join.
set counters {}
foreach inst [$block getInsts] {
  foreach pattern {u_register_file.moves_started* u_register_file.moves_accepted* u_register_file.updates_sent*} {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend counters [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if {[llength $counters] == 0} {
  error "no event counter in the register file"
}

for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    if {[[$inst getMaster] isSequential]} {
      set points $counters
    } else {
      set points [neighbours $inst]
    }
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
set unplaced 0
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced new cells have no placed neighbour"
}

# Every release 1.1 cell is locked while the new cells are legalized into free sites, and takes back its
# own status afterwards, so that no placed cell moves.
dict for {inst status} $kept {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement 20
dict for {inst status} $kept {
  $inst setPlacementStatus $status
}
check_placement -verbose

foreach inst $new_cells {
  set box [$inst getBBox]
  puts [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
}

write_db $results/$top.odb
