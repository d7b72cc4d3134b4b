source flow/common/open.tcl
set block [ord::get_db_block]
set top $::env(FLOW_TOP)

proc is_new {object} {
  return [expr {[odb::dbBoolProperty_find $object eco] ne "NULL"}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaves of the register file's event counters, with their drivers and sink counts
set counters {u_register_file.moves_started* u_register_file.moves_accepted* u_register_file.updates_sent*}
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set counter 0
  foreach pattern $counters {
    if {[string match $pattern $name]} {
      set counter 1
    }
  }
  if {!$counter} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$driver eq ""} {
    error "leaf [$net getName] has no driver"
  }
  dict set leaves $net [list [centre $driver] $sinks]
}
if {[dict size $leaves] == 0} {
  error "no clock leaf of the register file's counters"
}

# Each new register joins the nearest of these leaves that stays within the tree's cluster size.
set cluster_size $::env(CTS_CLUSTER_SIZE)
set joined 0
foreach inst [$block getInsts] {
  if {![is_new $inst]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  dict for {net entry} $leaves {
    lassign $entry point sinks
    if {$sinks >= $cluster_size} continue
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  # once every leaf holds the cluster size, the one with the fewest sinks takes the register
  if {$best eq ""} {
    set fewest 0
    dict for {net entry} $leaves {
      lassign $entry point sinks
      if {$best eq "" || $sinks < $fewest} {
        set best $net
        set fewest $sinks
        set best_distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      }
    }
  }
  $clock connect $best
  if {[odb::dbBoolProperty_find $best eco] eq "NULL"} {
    odb::dbBoolProperty_create $best eco 1
  }
  dict set leaves $best [list [lindex [dict get $leaves $best] 0] [expr {[lindex [dict get $leaves $best] 1] + 1}]]
  incr joined
  puts [format "clock %s on %s, %.1f um from its driver" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
dict for {net entry} $leaves {
  puts "leaf [$net getName]: [lindex $entry 1] sinks"
}
puts "clock: $joined registers joined [dict size $leaves] leaves"

write_db $results/$top.odb
