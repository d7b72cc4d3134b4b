# Stitches the scan flops by location into one chain for each scan input. The core is cut into as many
# vertical stripes as there are chains, each with the same number of flops, and stripe k takes the chain
# whose scan pins are k-th from the west. A chain runs north through the west half of its stripe and back
# south through the east half, so that it starts and ends near its pins on the south edge.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set flops {}
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] ne "SE"} continue
  set inst [$iterm getInst]
  if {[$inst findITerm SI] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp "^$::env(SCAN_INPUTS)\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
    lappend chains [list [[$bterm getBBox] xMin] $index]
  }
}
set chains [lsort -real -index 0 $chains]
set count [llength $chains]
set created 0

set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
for {set stripe 0} {$stripe < $count} {incr stripe} {
  set index [lindex $chains $stripe 1]
  set first [expr {$stripe * $total / $count}]
  set last [expr {($stripe + 1) * $total / $count - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 1 [lrange $members $half end]]]

  # scan_in feeds the first flop; whatever the input drove before moves to the chain's end
  set head [[$block findBTerm "$::env(SCAN_INPUTS)\[$index\]"] getNet]
  set tail_loads {}
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tail_loads $iterm
      $iterm disconnect
    }
  }
  set net $head
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_[incr created]"]
      [$inst findITerm QN] connect $net
    }
  }
  foreach iterm $tail_loads {
    $iterm connect $net
  }

  # a scan output that the RTL tied low is driven by the chain's end instead, through its port buffer
  set output [$block findBTerm "$::env(SCAN_OUTPUTS)\[$index\]"]
  if {[llength $tail_loads] == 0} {
    set driver ""
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set driver_input ""
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set driver_input $iterm
        }
      }
    }
    if {$driver_input ne ""} {
      $driver_input disconnect
      $driver_input connect $net
    } else {
      $output disconnect
      $output connect $net
    }
  }
  puts "scan chain $index: [llength $order] flops"
}

# tie cells and nets left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set tie_net [$iterm getNet]
    if {[$iterm isOutputSignal] && $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $tie_net
      break
    }
  }
}
