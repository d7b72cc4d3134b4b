set ::clock_tree_built 1
source flow/common/open.tcl
source flow/rls_top/timing.tcl
source eco/move_rejected/common.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set top $::env(FLOW_TOP)
set top_layer M4
set tech [[ord::get_db] getTech]

# Only nets whose release 1.3 wiring lies within M1 to M4 may be routed again, so that no mask from V4
# up changes. The change is refused if it touches any other.
set touched {}
set refused {}
foreach net [$block getNets] {
  if {![is_touched $net]} {
    continue
  }
  lappend touched $net
  set high [above_free_layers [wire_layers $net]]
  if {[llength $high] > 0} {
    lappend refused "[$net getName] ($high)"
  }
}
if {[llength $refused] > 0} {
  puts "ERROR the change is refused: wiring above $top_layer on [join $refused {, }]"
  exit 1
}
puts "route: [llength $touched] nets touched, all wired within M1 to $top_layer"

# Every other net keeps its wires: it is held dont_touch and its wiring fixed while the router runs,
# since the router otherwise moves routed wires to make way.
set held_nets {}
foreach net [$block getNets] {
  if {![is_touched $net] && [$net getWire] ne "NULL"} {
    lappend held_nets [list $net [$net isDoNotTouch] [$net getWireType]]
    $net setDoNotTouch 1
    $net setWireType FIXED
  }
}
puts "route: [llength $held_nets] other nets held"

# V4 is blocked over the touched nets' pins and 10 um around them, so that they cannot climb above M4.
# The blockage leaves out every shape of release 1.3 on M4 and M5, and 0.05 um round each cut on V4, so
# that no wire there meets it and none is moved. A new cut cannot fit in what it leaves out, and it
# lasts for the route alone.
set dbu [$block getDbUnitsPerMicron]
set via_layer [$tech findLayer V4]
set kept_layers [list [$tech findLayer M4] $via_layer [$tech findLayer M5]]
set xs {}
set ys {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set die [$block getDieArea]
set margin [expr {10 * $dbu}]
set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}]
set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]
set gap [expr {round(0.05 * $dbu)}]
set step [expr {round(0.012 * $dbu)}]
set keep_outs {}

# a box, widened by a gap and out to the step's grid, if it meets the region
proc keep_out {bx0 by0 bx1 by1 {gap 0}} {
  set bx0 [expr {($bx0 - $gap) / $::step * $::step}]
  set by0 [expr {($by0 - $gap) / $::step * $::step}]
  set bx1 [expr {-((-$bx1 - $gap) / $::step) * $::step}]
  set by1 [expr {-((-$by1 - $gap) / $::step) * $::step}]
  if {$bx1 >= $::x0 && $bx0 <= $::x1 && $by1 >= $::y0 && $by0 <= $::y1} {
    lappend ::keep_outs [list [expr {max($bx0, $::x0)}] [expr {max($by0, $::y0)}] \
      [expr {min($bx1, $::x1)}] [expr {min($by1, $::y1)}]]
  }
}

proc via_keep_outs {x y via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer in $::kept_layers} {
      keep_out [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] \
        [expr {$layer eq $::via_layer ? $::gap : 0}]
    }
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[$box xMax] >= $x0 - $gap && [$box xMin] <= $x1 + $gap && [$box yMax] >= $y0 - $gap && [$box yMin] <= $y1 + $gap} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set last {}
      while {[set op [$decoder next]] != 12} {
        if {$op == 6 || $op == 7} {
          lassign [$decoder getPoint] x y
          via_keep_outs $x $y [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          set last [list $x $y]
        } elseif {$op == 0 || $op == 1 || $op == 2} {
          set last {}
        } elseif {$op == 4 || $op == 5} {
          lassign [$decoder getPoint] x y
          set layer [$decoder getLayer]
          if {$last ne {} && $layer in $kept_layers} {
            lassign $last lx ly
            set half [expr {[$layer getWidth] / 2}]
            keep_out [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
              [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}]
          }
          set last [list $x $y]
        } elseif {$op == 8 && [$decoder getLayer] in $kept_layers} {
          keep_out {*}[$decoder getRect]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        via_keep_outs {*}[$sbox getViaXY] $via
      } elseif {[$sbox getTechLayer] in $kept_layers} {
        keep_out [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# the region less the keep-outs, band by band on the step's grid
set starts [lsort -integer -index 1 $keep_outs]
set next 0
set active {}
set blockages {}
for {set bottom $y0} {$bottom < $y1} {incr bottom $step} {
  set ceiling [expr {min($bottom + $step, $y1)}]
  while {$next < [llength $starts] && [lindex $starts $next 1] < $ceiling} {
    lappend active [lindex $starts $next]
    incr next
  }
  set active [lmap box $active {expr {[lindex $box 3] > $bottom ? $box : [continue]}}]
  set x $x0
  foreach box [lsort -integer -index 0 $active] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 > $x} {
      lappend blockages [odb::dbObstruction_create $block $via_layer $x $bottom $bx0 $ceiling]
    }
    set x [expr {max($x, $bx1)}]
  }
  if {$x < $x1} {
    lappend blockages [odb::dbObstruction_create $block $via_layer $x $bottom $x1 $ceiling]
  }
}
puts [format "route: V4 blocked over %.2f %.2f %.2f %.2f um in %d pieces, around %d shapes" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  [llength $blockages] [llength $keep_outs]]

# The touched nets lose their wires and are routed again, globally on M2 to M4 and then in detail, in a
# session of edits, ahead of every other net. Their pins are joined again inside it, so that the global
# router counts them as edited.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  $net setDoNotTouch $net_held
}
global_route -end_incremental
detailed_route -output_drc $results/route_drc.rpt -verbose 1 -no_timing \
  -first_nets [lmap net $touched {$net getName}] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach held $held_nets {
  lassign $held net dont_touch wire_type
  $net setDoNotTouch $dont_touch
  $net setWireType $wire_type
}

# the new wiring stays within M1 to M4
set high_nets {}
foreach net $touched {
  set high [above_free_layers [wire_layers $net]]
  if {[llength $high] > 0} {
    lappend high_nets "[$net getName] ($high)"
  }
}
if {[llength $high_nets] > 0} {
  puts "ERROR wiring above $top_layer on [join $high_nets {, }]"
  exit 1
}
puts "route: [llength $touched] nets routed within M1 to $top_layer"

write_db $results/$top.odb
