source flow/common/open.tcl
set block [ord::get_db_block]
set top $::env(FLOW_TOP)

proc is_new {object} {
  return [expr {[odb::dbBoolProperty_find $object eco] ne "NULL"}]
}

proc mark {object} {
  if {![is_new $object]} {
    odb::dbBoolProperty_create $object eco 1
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set new_flops {}
set old_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  if {[is_new $inst]} {
    lappend new_flops $inst
  } elseif {[[$inst findITerm SI] getNet] ne "NULL" && [[$inst findITerm SE] getNet] ne "NULL"} {
    lappend old_flops $inst
  }
}
if {[llength $new_flops] == 0} {
  error "no new scan flop"
}

# Each new flop takes the scan enable of the nearest release 1.1 scan flop, so that the enable's
# buffer tree keeps its shape.
proc nearest_old {point} {
  set best ""
  set best_distance 0
  foreach inst $::old_flops {
    set d [distance $point [centre $inst]]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}
foreach inst $new_flops {
  set neighbour [nearest_old [centre $inst]]
  set enable [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  mark $enable
}

# The new flops go into one chain ahead of the release 1.1 flop of the register file that lies nearest
# to their middle, in the order of a walk from that flop to the nearest flop not yet taken.
set sum_x 0
set sum_y 0
foreach inst $new_flops {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set middle [list [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]]
set register_file_flops {}
foreach inst $old_flops {
  if {[string match u_register_file.* [$inst getName]]} {
    lappend register_file_flops $inst
  }
}
set old_flops $register_file_flops
set successor [nearest_old $middle]
set successor_input [$successor findITerm SI]
set chain_net [$successor_input getNet]
mark $chain_net
$successor_input disconnect

set order {}
set left $new_flops
set point [centre $successor]
while {[llength $left] > 0} {
  set best_index 0
  set best_distance -1
  for {set index 0} {$index < [llength $left]} {incr index} {
    set d [distance $point [centre [lindex $left $index]]]
    if {$best_distance < 0 || $d < $best_distance} {
      set best_index $index
      set best_distance $d
    }
  }
  set inst [lindex $left $best_index]
  lappend order $inst
  set point [centre $inst]
  set left [lreplace $left $best_index $best_index]
}

# the walk runs away from the successor, so the chain enters at its far end
set net $chain_net
foreach inst [lreverse $order] {
  [$inst findITerm SI] connect $net
  set net [[$inst findITerm QN] getNet]
  mark $net
  puts "scan [$inst getName]"
}
$successor_input connect $net
puts "scan: [llength $order] flops ahead of [$successor getName]"

write_db $results/$top.odb
