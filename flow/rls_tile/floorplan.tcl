source flow/common/open.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# core size
# The core is square and holds CORE_ROWS rows, the outline of release 1.0, on which the top's floorplan
# and the pin maps stand. The utilization that the cells reach is printed: own cell area over the
# placeable core, with each plain flop counted at the size of its scan twin and grown by what port
# buffers and repair add in placement (1.5% once synthesis kept a margin for the derate and the wires).
set placement_growth 0.015
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  foreach {plain scan} $::env(SCAN_TWINS) {
    if {[string match ${plain}_* [$master getName]]} {
      set twin [[ord::get_db] findMaster [string map [list $plain $scan] [$master getName]]]
      set area [expr {[$twin getWidth] * [$twin getHeight]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set dbu [$tech getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(SITE)] ne "NULL"} {
    set site [$lib findSite $::env(SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows $::env(CORE_ROWS)
set sites [expr {int(round($rows * $row_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um for %.1f um2 of cells, %.1f um2 once placed, at %.1f%%" $core_width $core_height \
  $cell_area [expr {$cell_area * (1 + $placement_growth)}] \
  [expr {100 * $cell_area * (1 + $placement_growth) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# chain pins
# chain_in and chain_out use the same layer and the same offset from the south edge, bit for bit, so
# that neighbouring tiles face each other straight across the channel. They sit in the south part of
# the side edges, where the U-shaped data path starts and ends.
proc track_position {layer_name direction value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction eq "y"} {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
  }
  set step [expr {round(($value * $dbu - $origin) / double($pitch))}]
  return [expr {($origin + $step * $pitch) / double($dbu)}]
}

set chain_fields {valid op tag data}
set chain_bits {}
foreach field $chain_fields {
  set ports [get_ports chain_in_$field*]
  foreach port [lsort -dictionary [lmap port $ports {get_name $port}]] {
    lappend chain_bits [string range $port [string length chain_in_] end]
  }
}
set pitch $::env(CHAIN_PIN_PITCH)
set first [expr {$margin + $::env(CHAIN_PIN_CENTRE) * $core_height - $pitch * ([llength $chain_bits] - 1) / 2.0}]
set index 0
foreach bit $chain_bits {
  set y [track_position $::env(SIDE_PIN_LAYER) y [expr {$first + $index * $pitch}]]
  place_pin -pin_name chain_in_$bit -layer $::env(SIDE_PIN_LAYER) -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name chain_out_$bit -layer $::env(SIDE_PIN_LAYER) -location [list $die_width $y] -force_to_die_boundary
  incr index
}

# scan flops
source flow/common/scan_swap.tcl

# data path guides
source flow/rls_tile/guides.tcl

# taps and power grid
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)
source flow/rls_tile/pdn.tcl
pdngen

# spare cells
# The clusters stand on a square grid, each in the middle of its own cell of the core, so that every
# row site has one within half a pitch in x and in y.
source flow/common/spares.tcl
set clusters [lsort -dictionary [dict keys [spare_clusters]]]
set side [expr {int(round(sqrt([llength $clusters])))}]
if {$side * $side != [llength $clusters]} {
  error "[llength $clusters] spare clusters do not make a square grid"
}
set spare_pitch_x [expr {$core_width / $side}]
set spare_pitch_y [expr {$core_height / $side}]
set index 0
foreach cluster $clusters {
  set x [expr {$margin + ($index % $side + 0.5) * $spare_pitch_x}]
  set y [expr {$margin + ($index / $side + 0.5) * $spare_pitch_y}]
  place_spare_cluster [dict get [spare_clusters] $cluster] $x $y
  incr index
}
puts [format "spare clusters: %d on a %d by %d grid at %.2f x %.2f um" [llength $clusters] $side $side $spare_pitch_x $spare_pitch_y]

# south pins
# Clock, reset, index and scan enable sit at the middle of the south edge, and each chain's scan_in and
# scan_out pair below the eighth of the tile that the chain covers. The pins share their layer with the
# supply straps, so each group goes into the gap between two straps nearest its place.
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $::env(SOUTH_PIN_LAYER)} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}
set straps [lsort -real -index 0 [lsort -unique $straps]]
set gaps {}
set edge 0.0
foreach strap $straps {
  lappend gaps [list $edge [lindex $strap 0]]
  set edge [lindex $strap 1]
}
lappend gaps [list $edge $die_width]

proc place_in_gap {names x} {
  global gaps
  set clearance 0.2
  set best ""
  foreach gap $gaps {
    lassign $gap low high
    if {$high - $low < 2 * $clearance + 0.1 * [llength $names]} continue
    set distance [expr {abs(($low + $high) / 2 - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {$low + $clearance}] [expr {$high - $clearance}]]
    }
  }
  lassign $best distance low high
  set step [expr {($high - $low) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set pin_x [track_position $::env(SOUTH_PIN_LAYER) x [expr {$low + $index * $step}]]
    place_pin -pin_name $name -layer $::env(SOUTH_PIN_LAYER) -location [list $pin_x 0] -force_to_die_boundary
    incr index
  }
}

set names [concat clk rst_n scan_en [lsort -dictionary [lmap port [get_ports cfg_tile_index*] {get_name $port}]]]
place_in_gap $names [expr {$die_width / 2}]
set chains [llength [get_ports $::env(SCAN_INPUTS)*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set names [list $::env(SCAN_INPUTS)\[$chain\] $::env(SCAN_OUTPUTS)\[$chain\]]
  place_in_gap $names [expr {$margin + ($chain + 0.5) * $core_width / $chains}]
}


source flow/common/report.tcl
write_db $results/$::env(FLOW_TOP).odb
