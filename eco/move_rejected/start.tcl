source flow/common/open.tcl
source eco/move_rejected/common.tcl
source eco/move_rejected/change.tcl
set block [ord::get_db_block]
set top $::env(FLOW_TOP)
set dbu [$block getDbUnitsPerMicron]
set report [open $results/start.txt w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# spare clusters and their free cells
# A cell is free while every input is on its cluster's tie net, and a flop while its D is.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_spare_(?:window_)?[0-9]+)\.(u_\w+)$} [$inst getName] -> cluster cell]} {
    dict lappend clusters $cluster $inst
  }
}
set free_cells {}
dict for {cluster insts} $clusters {
  set tie_net NULL
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_R"} {
      set tie_net [[$inst findITerm L] getNet]
    }
  }
  set free 0
  set xs 0.0
  set ys 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    set master [$inst getMaster]
    if {[$master getName] eq "TIELOx1_ASAP7_75t_R"} {
      continue
    }
    set on_tie 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$master isSequential] && $pin ne "D"} {
        continue
      }
      if {[$iterm getNet] ne $tie_net} {
        set on_tie 0
      }
    }
    if {$on_tie} {
      incr free
    }
  }
  dict set free_cells $cluster $free
  dict set cluster_centre $cluster [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# Each cluster in turn is the one, among those not yet taken with as many free cells, with the least sum
# of distances (x plus y) from its centre to the drivers of the release 1.3 nets that it taps and to the
# clusters taken before it that its nets join.
proc anchors {chosen taken} {
  set points {}
  foreach {sink pin driver driver_pin} $::connections {
    if {![string match ${chosen}.* $sink]} {
      continue
    }
    set driver_cluster [lindex [split $driver .] 0]
    if {![string match u_spare_* $driver]} {
      dict set points $driver [centre [[find_iterm $driver $driver_pin] getInst]]
    } elseif {$driver_cluster in $taken} {
      dict set points $driver_cluster [dict get $::cluster_centre $driver_cluster]
    }
  }
  foreach {sink pin driver driver_pin} $::connections {
    set sink_cluster [lindex [split $sink .] 0]
    if {[string match ${chosen}.* $driver] && $sink_cluster in $taken} {
      dict set points $sink_cluster [dict get $::cluster_centre $sink_cluster]
    }
  }
  return [dict values $points]
}

proc score {cluster points} {
  lassign [dict get $::cluster_centre $cluster] cx cy
  set sum 0.0
  foreach point $points {
    lassign $point x y
    set sum [expr {$sum + abs($cx - $x) + abs($cy - $y)}]
  }
  return $sum
}

say "free spare cells, and the sum of distances (um) from each cluster to the points that each chosen one joins"
set header [format "%-18s %5s" cluster free]
set taken {}
foreach chosen $spare_clusters {
  append header [format " %10s" $chosen]
  dict set points_of $chosen [anchors $chosen $taken]
  lappend taken $chosen
}
say $header
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set line [format "%-18s %5d" $cluster [dict get $free_cells $cluster]]
  foreach chosen $spare_clusters {
    append line [format " %10.1f" [score $cluster [dict get $points_of $chosen]]]
  }
  say $line
}
set status 0
set taken {}
foreach chosen $spare_clusters {
  set best {}
  foreach cluster [dict keys $clusters] {
    if {$cluster in $taken || [dict get $free_cells $cluster] < [dict get $free_cells $chosen]} {
      continue
    }
    set value [score $cluster [dict get $points_of $chosen]]
    if {$best eq {} || $value < [lindex $best 1]} {
      set best [list $cluster $value]
    }
  }
  lassign $best cluster value
  say [format "%s: the best free cluster for its logic is %s, at %.1f um" $chosen $cluster $value]
  if {$cluster ne $chosen} {
    say "ERROR $chosen is not the best free cluster for the logic that it joins"
    set status 1
  }
  lappend taken $chosen
}

# every net that the change touches, with the layers of its release 1.3 wiring
set touched {}
foreach {sink pin driver driver_pin} $connections {
  foreach iterm [list [find_iterm $sink $pin] [find_iterm $driver $driver_pin]] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {bit from from_pin to to_pin} $revision_moves {
  foreach iterm [list [find_iterm $from $from_pin] [find_iterm $to $to_pin]] {
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
}
say ""
say "nets touched, with the layers of their release 1.3 wiring"
set above 0
foreach name [lsort -dictionary [dict keys $touched]] {
  set layers [wire_layers [dict get $touched $name]]
  set high [above_free_layers $layers]
  if {[llength $high] > 0} {
    incr above
  }
  say [format "%-44s %s%s" $name [expr {[llength $layers] ? [join $layers " "] : "no wiring"}] \
    [expr {[llength $high] ? "  (above M4)" : ""}]]
}
say "[dict size $touched] nets touched, $above with wiring above M4"
foreach {driver pin meaning} $tapped {
  say [format "tap %-44s %s" [[[find_iterm $driver $pin] getNet] getName] $meaning]
}
close $report

write_db $results/$top.odb
exit $status
