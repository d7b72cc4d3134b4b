source flow/common/open.tcl
source flow/rls_top/settings.tcl
source flow/rls_top/timing.tcl

# channel windows opened
# Global placement leaves over the tile row the cells that are drawn to both ends of it, where the
# legalizer would take them to the nearest free sites, the windows'. Every cell that is not held at a
# designed site is first put back at the edge of its own zone, beside u_tile_0 or u_tile_7, so that the
# nets that cross the row are buffered by repair alone. The windows then open for those repeaters, the
# ties, the repair and the clock trunk.
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set halo [ord::microns_to_dbu $tile_halo]
set row_west [expr {[lindex $tiles 0 0] - $halo}]
set row_east [expr {[lindex $tiles end 1] + $halo}]

set returned {west 0 east 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$center <= $row_west || $center >= $row_east} {
    continue
  }
  if {[string match $east_pattern [$inst getName]]} {
    $inst setLocation $row_east [$box yMin]
    dict incr returned east
  } else {
    $inst setLocation [expr {$row_west - [$master getWidth]}] [$box yMin]
    dict incr returned west
  }
}
puts "cells put back at the edge of their zone: [dict get $returned west] west, [dict get $returned east] east"

set core_bottom [[$block getCoreArea] yMin]
set window_top [expr {$core_bottom + [ord::microns_to_dbu [expr {$trunk_window_height + $return_window_height}]]}]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] < $core_bottom || [$box yMax] > $window_top} {
    continue
  }
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    if {[$box xMin] >= [lindex $west 1] && [$box xMax] <= [lindex $east 0]} {
      odb::dbBlockage_destroy $blockage
      incr opened
      break
    }
  }
}
puts "channel windows: $opened blockages removed"

# tie cells
# Every tile's cfg_tile_index pins get tie cells of their own in the channel window beside the tile,
# rather than one shared cell wired along the row.
foreach tie $tie_cells {
  repair_tie_fanout -separation 1 $tie
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports

# The scan outputs leave at the south edge straight under u_tile_7's scan_out pins, across the blocked
# strip, where the nearest free sites to the pins are those of the last channel window. Their port
# buffers go to the east zone beside u_tile_7 instead, and the nets from the tile's pins to them are
# kept from repair, which would otherwise buffer them beside the pins, in the window.
set scan_out_buffers {}
foreach pattern $south_east_pins {
  foreach port [$block getBTerms] {
    if {![string match $pattern [$port getName]] || [$port getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
        $inst setLocation $row_east [[$inst getBBox] yMin]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set_dont_touch [get_nets [[$input getNet] getName]]
          }
        }
        lappend scan_out_buffers [$inst getName]
      }
    }
  }
}
if {[llength $scan_out_buffers] != [llength [get_ports $south_east_pins]]} {
  error "expected one port buffer for each of [llength [get_ports $south_east_pins]] scan outputs, found [llength $scan_out_buffers]"
}
repair_design

# setup repair on ideal clocks
# Nets that cross the tile row find repeater sites only in the channel windows, a tile pitch apart,
# and repair_design sizes their buffers for slew alone. Logic and pins are kept for the equivalence
# check.
repair_timing -setup -skip_pin_swap -skip_gate_cloning

# legal placement
detailed_placement
optimize_mirroring
check_placement

source flow/common/report.tcl
write_db $results/$::env(FLOW_TOP).odb
write_def $results/$::env(FLOW_TOP).def
