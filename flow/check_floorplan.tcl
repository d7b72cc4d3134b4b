set level $::env(FLOW_LEVEL)
set def_file $::env(FLOW_INPUT)
set flow_dir [file join [file dirname [info script]] $level]

# targets of each level
# Utilization may sit up to two points under the target and one point over it.
set utilization_below 0.02
set utilization_above 0.01
set channel_limit 10.0
# Spare clusters stand at most spare_pitch_limit apart, a set pitch within spare_pitch_tolerance, and
# each within spare_offset (x plus y) of its grid point.
set spare_pitch_limit 25.0
set spare_pitch_tolerance 2.0
set spare_offset 2.0
set targets {
  rls_tile {
    utilization 0.58
    top_layer M5
    edges {west {chain_in_*} east {chain_out_*} south {clk rst_n cfg_tile_index* scan_en scan_in* scan_out*}}
    chains 8
    spare_clusters 16
    window_spares 0
    spare_grid {core {4 4}}
    spare_pitch 18.63
    spare_distance 19.0
  }
  rls_top {
    utilization 0.53
    top_layer M7
    edges {west {sym* ref*} east {wt_*} south {s_axi_* clk axi_clk rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}}
    chains 8
    tiles 8
    tile_master rls_tile
    tile_top_layer M5
    spare_clusters 24
    window_spares 7
    spare_grid {west {4 4} east {2 4}}
    spare_distance 25.0
    revision 0x01
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]
# A metal change that raises the revision names its value (FLOORPLAN_REVISION, as 0x02).
if {[info exists ::env(FLOORPLAN_REVISION)] && $::env(FLOORPLAN_REVISION) ne ""} {
  dict set target revision $::env(FLOORPLAN_REVISION)
}

set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "floorplan: $::passed passed, $::failed failed"
  if {$::failed > 0 || $::passed == 0} {
    exit 1
  }
  exit 0
}

# settings of the level's flow
# A level keeps them in settings.tcl, in the exports of config.mk, or in both.
set settings {}
set settings_file [file join $flow_dir settings.tcl]
if {[file exists $settings_file]} {
  set reader [interp create]
  set before [$reader eval {info globals}]
  if {[catch {$reader eval [list source $settings_file]} message]} {
    result settings 0 "cannot read $settings_file: $message"
    finish
  }
  foreach name [$reader eval {info globals}] {
    if {$name ni $before} {
      dict set settings $name [$reader eval [list set $name]]
    }
  }
  interp delete $reader
}
set make_file [file join $flow_dir config.mk]
if {[file exists $make_file]} {
  set channel [open $make_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $channel
}
if {[dict size $settings] == 0} {
  result settings 0 "no settings.tcl or config.mk in $flow_dir"
  finish
}

proc setting {name {default ""}} {
  if {[dict exists $::settings $name]} {
    return [dict get $::settings $name]
  }
  return $default
}

# design
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
if {[catch {read_def $def_file} message]} {
  result def 0 "cannot read $def_file: $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc level_of {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# placement legality
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"

if {[catch {check_placement -verbose} message]} {
  result legal 0 "check_placement: $message (its warnings above name the faults)"
} else {
  result legal 1 "check_placement clean on [llength $cells] cells"
}

# utilization
# Own cell area counts every standard cell but taps, fillers and decaps. The placeable area is the
# rows' area less what macros and placement blockages cover.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match *WELLTAP* $type] || [string match *SPACER* $type] || [string match ENDCAP* $type]} {
    continue
  }
  if {[string match -nocase *fill* [$master getName]] || [string match -nocase *decap* [$master getName]] || [string match -nocase *tapcell* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set blockers {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend blockers [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc covered_length {low high intervals} {
  set total 0
  set reach $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval left right
    set left [expr {max($left, $reach)}]
    set right [expr {min($right, $high)}]
    if {$right > $left} {
      incr total [expr {$right - $left}]
      set reach $right
    }
  }
  return $total
}

set placeable 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covering {}
  foreach blocker $blockers {
    lassign $blocker left bottom right top
    if {$bottom < [$box yMax] && $top > [$box yMin]} {
      lappend covering [list $left $right]
    }
  }
  set open [expr {[$box dx] - [covered_length [$box xMin] [$box xMax] $covering]}]
  set placeable [expr {$placeable + [um $open] * [um [$box dy]]}]
}
if {$placeable <= 0} {
  result utilization 0 "no placeable rows"
} else {
  # The target holds for the placed design. On a routed layout, whose clock tree and repair cells
  # are not counted, the cell area is the placed design's (FLOORPLAN_PLACED_AREA_UM2).
  set area_source "cells"
  if {[info exists ::env(FLOORPLAN_PLACED_AREA_UM2)]} {
    set placed_area $::env(FLOORPLAN_PLACED_AREA_UM2)
    if {![string is double -strict $placed_area]} {
      result utilization 0 "placed area '$placed_area' is no number"
      finish
    }
    set area_source [format "cells %.1f um2 in this layout, placed cells" $cell_area]
    set cell_area $placed_area
  }
  set utilization [expr {$cell_area / $placeable}]
  set goal [dict get $target utilization]
  set ok [expr {$utilization >= $goal - $utilization_below && $utilization <= $goal + $utilization_above}]
  result utilization $ok [format "%.1f%% (%s %.1f um2 over %.1f um2 placeable), target %.0f%% (-%.0f/+%.0f points)" \
    [expr {100 * $utilization}] $area_source $cell_area $placeable [expr {100 * $goal}] [expr {100 * $utilization_below}] [expr {100 * $utilization_above}]]
}

# pin sides
set edges [dict get $target edges]
set misplaced {}
set unknown {}
set checked 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set expected ""
  dict for {edge patterns} $edges {
    if {[matches $name $patterns]} {
      set expected $edge
    }
  }
  if {$expected eq ""} {
    lappend unknown $name
    continue
  }
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (no pin shape)"
    continue
  }
  set box [$port getBBox]
  set sides {}
  if {[$box xMin] <= [$die xMin]} {
    lappend sides west
  }
  if {[$box xMax] >= [$die xMax]} {
    lappend sides east
  }
  if {[$box yMin] <= [$die yMin]} {
    lappend sides south
  }
  if {[$box yMax] >= [$die yMax]} {
    lappend sides north
  }
  if {$sides ne [list $expected]} {
    lappend misplaced "$name on {$sides}, not $expected"
  }
  incr checked
}
result pin_sides [expr {[llength $misplaced] == 0 && [llength $unknown] == 0}] \
  "$checked pins checked; misplaced: [lrange $misplaced 0 9][expr {[llength $misplaced] > 10 ? " ..." : ""}]; not in any edge list: [lrange $unknown 0 9]"

# pin layers
set top_layer [dict get $target top_layer]
set high {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [level_of $top_layer]} {
        lappend high "[$port getName] on [$layer getName]"
      }
    }
  }
}
result pin_layers [expr {[llength $high] == 0}] "signal pins above $top_layer: [lrange $high 0 9]"

# routing layers
set layers [setting signal_layers]
if {$layers eq "" && [setting MAX_ROUTING_LAYER] ne ""} {
  set layers [list [setting MIN_ROUTING_LAYER M1] [setting MAX_ROUTING_LAYER]]
}
if {[llength $layers] != 2} {
  result routing_layers 0 "no signal layers (signal_layers, or MIN_ROUTING_LAYER and MAX_ROUTING_LAYER) in $flow_dir"
} else {
  lassign $layers lowest highest
  set ok [expr {[level_of $lowest] >= 1 && [level_of $highest] == [level_of $top_layer] && [level_of $lowest] <= [level_of $highest]}]
  result routing_layers $ok "signal layers $lowest to $highest, allowed M1 to $top_layer"
}

# chain pins
# A chain input and its output must lie at one offset on one layer, on the west and east edges.
proc pin_shape {boxes} {
  set box [lindex $boxes 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc check_chain_pins {name inputs outputs width} {
  set unmatched {}
  set pairs 0
  foreach input [dict keys $inputs] {
    set output [string map {chain_in_ chain_out_} $input]
    if {![dict exists $outputs $output]} {
      lappend unmatched "$input (no $output)"
      continue
    }
    lassign [dict get $inputs $input] in_layer in_lx in_ly in_ux in_uy
    lassign [dict get $outputs $output] out_layer out_lx out_ly out_ux out_uy
    if {$in_layer ne $out_layer || $in_ly != $out_ly || $in_uy != $out_uy || $in_lx != 0 || $out_ux != $width} {
      lappend unmatched "$input/$output"
    }
    incr pairs
  }
  foreach output [dict keys $outputs] {
    if {![dict exists $inputs [string map {chain_out_ chain_in_} $output]]} {
      lappend unmatched "$output (no input)"
    }
  }
  result $name [expr {[llength $unmatched] == 0 && $pairs > 0}] "$pairs pairs; not matched in offset and layer: [lrange $unmatched 0 9]"
}

if {$level eq "rls_tile"} {
  set inputs {}
  set outputs {}
  foreach port [$block getBTerms] {
    set pins [$port getBPins]
    if {[llength $pins] == 0} {
      continue
    }
    set shape [pin_shape [[lindex $pins 0] getBoxes]]
    set shape [lreplace $shape 1 4 [expr {[lindex $shape 1] - [$die xMin]}] [expr {[lindex $shape 2] - [$die yMin]}] \
      [expr {[lindex $shape 3] - [$die xMin]}] [expr {[lindex $shape 4] - [$die yMin]}]]
    if {[string match chain_in_* [$port getName]]} {
      dict set inputs [$port getName] $shape
    } elseif {[string match chain_out_* [$port getName]]} {
      dict set outputs [$port getName] $shape
    }
  }
  check_chain_pins chain_pins $inputs $outputs [$die dx]
}

# tiles in their row
if {$level eq "rls_top"} {
  set tile_master [[ord::get_db] findMaster [dict get $target tile_master]]
  set tiles {}
  foreach inst $macros {
    if {[$inst getMaster] eq $tile_master} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
  set names [lmap inst $tiles {$inst getName}]
  set expected {}
  for {set index 0} {$index < [dict get $target tiles]} {incr index} {
    lappend expected u_tile_$index
  }
  set bottoms [lsort -unique [lmap inst $tiles {[$inst getBBox] yMin}]]
  set orients [lsort -unique [lmap inst $tiles {$inst getOrient}]]
  result tile_row [expr {$names eq $expected && [llength $bottoms] == 1 && $orients eq "R0"}] \
    "west to east: $names; bottoms [llength $bottoms]; orientations $orients"

  set inputs {}
  set outputs {}
  if {$tile_master ne "NULL"} {
    foreach mterm [$tile_master getMTerms] {
      set pins [$mterm getMPins]
      if {[llength $pins] == 0} {
        continue
      }
      set shape [pin_shape [[lindex $pins 0] getGeometry]]
      if {[string match chain_in_* [$mterm getName]]} {
        dict set inputs [$mterm getName] $shape
      } elseif {[string match chain_out_* [$mterm getName]]} {
        dict set outputs [$mterm getName] $shape
      }
    }
    check_chain_pins chain_pins $inputs $outputs [$tile_master getWidth]

    set high {}
    foreach mterm [$tile_master getMTerms] {
      foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > [level_of [dict get $target tile_top_layer]]} {
            lappend high "[$mterm getName] on [$layer getName]"
          }
        }
      }
    }
    result tile_pin_layers [expr {[llength $high] == 0}] "tile pins above [dict get $target tile_top_layer]: [lrange $high 0 9]"
  }

  # channels
  set widths {}
  set wide {}
  for {set index 0} {$index + 1 < [llength $tiles]} {incr index} {
    set gap [um [expr {[[[lindex $tiles [expr {$index + 1}]] getBBox] xMin] - [[[lindex $tiles $index] getBBox] xMax]}]]
    lappend widths [format %.3f $gap]
    if {$gap <= 0 || $gap > $channel_limit} {
      lappend wide $index
    }
  }
  result channels [expr {[llength $wide] == 0 && [llength $widths] == [dict get $target tiles] - 1}] \
    "widths $widths um, limit $channel_limit um"

  # keep-outs
  # Blockages must cover each channel but for its reserved windows (at most a quarter of it) and the
  # whole of each strip beside a tile.
  proc blocked_share {x0 y0 x1 y1} {
    set edges [list $y0 $y1]
    foreach blockage $::hard_blockages {
      lassign $blockage left bottom right top
      foreach y [list $bottom $top] {
        if {$y > $y0 && $y < $y1} {
          lappend edges $y
        }
      }
    }
    set edges [lsort -integer -unique $edges]
    set covered 0.0
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      set intervals {}
      foreach blockage $::hard_blockages {
        lassign $blockage left bottom right top
        if {$bottom <= $low && $top >= $high} {
          lappend intervals [list $left $right]
        }
      }
      set covered [expr {$covered + double([covered_length $x0 $x1 $intervals]) * ($high - $low)}]
    }
    return [expr {$covered / (double($x1 - $x0) * ($y1 - $y0))}]
  }

  set core_ly [$die yMax]
  set core_uy [$die yMin]
  foreach row [$block getRows] {
    set core_ly [expr {min($core_ly, [[$row getBBox] yMin])}]
    set core_uy [expr {max($core_uy, [[$row getBBox] yMax])}]
  }

  set open_channels {}
  set shares {}
  for {set index 0} {$index + 1 < [llength $tiles]} {incr index} {
    set left [[[lindex $tiles $index] getBBox] xMax]
    set right [[[lindex $tiles [expr {$index + 1}]] getBBox] xMin]
    if {$right <= $left} {
      lappend open_channels $index
      continue
    }
    set share [blocked_share $left $core_ly $right $core_uy]
    lappend shares [format %.2f $share]
    if {$share < 0.75} {
      lappend open_channels $index
    }
  }
  result channel_blockages [expr {[llength $open_channels] == 0 && [llength $tiles] > 1}] \
    "blocked share of each channel: $shares; under 0.75: $open_channels"

  set open_strips {}
  foreach inst $tiles {
    set box [$inst getBBox]
    foreach {y0 y1 side} [list $core_ly [$box yMin] south [$box yMax] $core_uy north] {
      if {$y1 > $y0 && [blocked_share [$box xMin] $y0 [$box xMax] $y1] < 0.99} {
        lappend open_strips "[$inst getName] $side"
      }
    }
  }
  result strip_blockages [expr {[llength $open_strips] == 0 && [llength $tiles] > 0}] "open strips: $open_strips"

  # return stages
  set pattern [setting return_pattern]
  set strays {}
  set found 0
  if {$pattern eq ""} {
    result return_stages 0 "return_pattern is not set in $flow_dir"
  } else {
    foreach inst $cells {
      if {![regexp "^$pattern" [$inst getName] -> stage] || [[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
      }
      incr found
      set box [$inst getBBox]
      set east [[[lindex $tiles $stage] getBBox] xMin]
      if {$stage > 0} {
        set west [[[lindex $tiles [expr {$stage - 1}]] getBBox] xMax]
      } else {
        set west [expr {$east - round($channel_limit * $dbu)}]
      }
      if {[$box xMin] < $west || [$box xMax] > $east} {
        lappend strays [$inst getName]
      }
    }
    result return_stages [expr {$found > 0 && [llength $strays] == 0}] \
      "$found return stage registers; outside the window west of their tile: [lrange $strays 0 9]"
  }

  # clock pin
  set clock_port [$block findBTerm clk]
  if {$clock_port eq "NULL" || [llength [$clock_port getBPins]] == 0} {
    result clock_pin 0 "clk has no pin"
  } else {
    set box [$clock_port getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
    result clock_pin [expr {$offset <= 0.05 && [$box yMin] <= [$die yMin]}] \
      [format "clk at %.1f%% of the die width from the middle of the south edge (limit 5%%)" [expr {100 * $offset}]]
  }

  # srams
  set face [setting sram_pin_face]
  set wrong {}
  set srams 0
  set west_limit [expr {[llength $tiles] > 0 ? [[[lindex $tiles 0] getBBox] xMin] : [$die xMax]}]
  foreach inst $macros {
    set master [$inst getMaster]
    if {$master eq $tile_master} {
      continue
    }
    incr srams
    set box [$inst getBBox]
    set flipped [expr {[$inst getOrient] in {MY R180}}]
    set sides {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set local [$mterm getBBox]
      if {[$inst getOrient] ni {R0 MX MY R180}} {
        dict set sides other 1
      } elseif {[$local xMin] == 0} {
        dict set sides [expr {$flipped ? "east" : "west"}] 1
      } elseif {[$local xMax] == [$master getWidth]} {
        dict set sides [expr {$flipped ? "west" : "east"}] 1
      } else {
        dict set sides other 1
      }
    }
    if {[dict keys $sides] ne $face || [$box xMax] > $west_limit} {
      lappend wrong "[$inst getName] ([$inst getOrient], pins [dict keys $sides])"
    }
  }
  result sram_orientation [expr {$srams > 0 && [llength $wrong] == 0 && $face ne ""}] \
    "$srams SRAMs in the west zone with pins facing '$face'; wrong: $wrong"
}

# macro legality
set outside {}
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
    lappend outside "[$inst getName] ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps "[$inst getName]/[$other getName]"
    }
  }
}
result macros [expr {[llength $outside] == 0 && [llength $overlaps] == 0}] \
  "[llength $macros] macros; outside the die or not fixed: $outside; overlapping: $overlaps"

# scan chains
# A chain is followed from its scan input through each scan flop's SI pin and output, across buffers
# and inverters, to its end: u_tile_0's scan input at the top, the scan output in a tile.
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_scan_flop $inst]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [string match -nocase {*BUF*} [$master getName]] + [string match -nocase {*INV*} [$master getName]] + [string match -nocase {HB*} [$master getName]] > 0}]
}

# next stops on a net: scan flop SI pins, the chain's end, or the same found behind repeaters
proc next_stops {net end depth} {
  set stops {}
  if {$net eq "NULL"} {
    return $stops
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {"[$inst getName]/$pin" eq $end} {
      lappend stops [list end $inst]
    } elseif {$pin eq "SI" && [is_scan_flop $inst]} {
      lappend stops [list flop $inst]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getName] eq $end} {
      lappend stops [list end $port]
    }
  }
  if {[llength $stops] == 0 && $depth < 64} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set stops [concat $stops [next_stops [output_net $inst] $end [expr {$depth + 1}]]]
      }
    }
  }
  return $stops
}

set chains [dict get $target chains]
set on_chain {}
set lengths {}
set broken {}
set sync_ends {}
set sync_pattern [setting synchronizer_first_stage]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$level eq "rls_top"} {
    set end "u_tile_0/scan_in\[$chain\]"
  } else {
    set end "scan_out\[$chain\]"
  }
  if {$port eq "NULL"} {
    lappend broken "$chain (no scan_in\[$chain\])"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set stops [next_stops $net $end 0]
    if {[llength $stops] != 1} {
      lappend broken "$chain after $length flops ([llength $stops] next stops)"
      break
    }
    lassign [lindex $stops 0] kind inst
    if {$kind eq "end"} {
      break
    }
    if {[dict exists $on_chain $inst]} {
      lappend broken "$chain loops at [$inst getName]"
      break
    }
    dict set on_chain $inst $chain
    set last $inst
    incr length
    set net [output_net $inst]
  }
  lappend lengths $length
  if {$last ne "" && $sync_pattern ne "" && [string match $sync_pattern [$last getName]]} {
    lappend sync_ends "$chain ends on [$last getName]"
  }
}
set extra {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index] && $index >= $chains} {
    lappend extra [$port getName]
  }
}
result scan_chains [expr {[llength $broken] == 0 && [llength $extra] == 0}] \
  "$chains chains of $lengths flops; broken: $broken; extra scan inputs: $extra"

set stray 0
set total 0
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    incr total
    if {![dict exists $on_chain $inst]} {
      incr stray
    }
  }
}
result scan_coverage [expr {$stray == 0 && $total > 0}] "$total scan flops, $stray on no chain"
if {$sync_pattern eq ""} {
  result scan_ends 1 "no synchronizer pattern in the settings, so no chain end can be a synchronizer stage"
} else {
  result scan_ends [expr {[llength $sync_ends] == 0}] "chains ending on a synchronizer's first stage: $sync_ends"
}

# spare clusters
# A cluster is found by its cells' names: u_spare_<n> holds the full set, u_spare_window_<n> the small
# set of a channel window.
set spare_sets {
  regular {
    u_tie_lo TIELOx1_ASAP7_75t_R
    u_flop_0 SDFHx1_ASAP7_75t_R
    u_flop_1 SDFHx1_ASAP7_75t_R
    u_inv_0 INVx1_ASAP7_75t_R
    u_inv_1 INVx1_ASAP7_75t_R
    u_nand2_0 NAND2x1_ASAP7_75t_R
    u_nand2_1 NAND2x1_ASAP7_75t_R
    u_nor2_0 NOR2x1_ASAP7_75t_R
    u_nor2_1 NOR2x1_ASAP7_75t_R
    u_ao21 AO21x1_ASAP7_75t_R
    u_aoi22 AOI22x1_ASAP7_75t_R
    u_xor2 XOR2x1_ASAP7_75t_R
    u_buf BUFx4_ASAP7_75t_R
  }
  window {
    u_tie_lo TIELOx1_ASAP7_75t_R
    u_flop_0 SDFHx1_ASAP7_75t_R
    u_inv_0 INVx1_ASAP7_75t_R
    u_nand2_0 NAND2x1_ASAP7_75t_R
    u_buf BUFx4_ASAP7_75t_R
  }
}
set spare_counts [list regular [dict get $target spare_clusters] window [dict get $target window_spares]]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set clusters {}
set faults {}
foreach inst $cells {
  set name [plain_name $inst]
  if {![string match u_spare_* $name]} {
    continue
  }
  if {[regexp {^(u_spare_(?:window_)?[0-9]+)[./](.+)$} $name -> cluster cell]} {
    dict set clusters $cluster $cell $inst
  } else {
    lappend faults "$name in no cluster"
  }
}

set found {regular 0 window 0}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  regexp {^u_spare_(window_)?([0-9]+)$} $cluster -> window index
  scan $index %d index
  set kind [expr {$window ne "" ? "window" : "regular"}]
  dict incr found $kind
  if {$index >= [dict get $spare_counts $kind]} {
    lappend faults "$cluster beyond the $kind count"
  }
  set members [dict get $clusters $cluster]
  dict for {cell master} [dict get $spare_sets $kind] {
    if {![dict exists $members $cell]} {
      lappend faults "$cluster.$cell missing"
    } elseif {[[[dict get $members $cell] getMaster] getName] ne $master} {
      lappend faults "$cluster.$cell is [[[dict get $members $cell] getMaster] getName], not $master"
    }
  }
  foreach cell [dict keys $members] {
    if {![dict exists $spare_sets $kind $cell]} {
      lappend faults "$cluster.$cell not in the $kind set"
    }
  }
}
dict for {kind count} $spare_counts {
  for {set index 0} {$index < $count} {incr index} {
    set cluster [expr {$kind eq "window" ? "u_spare_window_$index" : "u_spare_$index"}]
    if {![dict exists $clusters $cluster]} {
      lappend faults "$cluster missing"
    }
  }
}
result spare_count [expr {[llength $faults] == 0}] \
  "[dict get $found regular] clusters and [dict get $found window] window clusters, [dict get $spare_counts regular] and [dict get $spare_counts window] expected; faults: [lrange $faults 0 9][expr {[llength $faults] > 10 ? " ..." : ""}]"

# centre of each cluster's bounding box
set centres {}
dict for {cluster members} $clusters {
  set boxes [lmap inst [dict values $members] {$inst getBBox}]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  dict set centres $cluster [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
}

# grid
# Each zone's grid point stands in the middle of its own cell of the zone. A point on a keep-out
# moves to the nearest row site, as the floorplan does, and clusters are matched to points nearest
# first.
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set rows_lx [tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]]
set rows_ly [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]]
set rows_ux [tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]]
set rows_uy [tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]]
set zone_boxes [list core [list $rows_lx $rows_ly $rows_ux $rows_uy]]
if {$level eq "rls_top" && [llength $tiles] > 0} {
  set halo [expr {round([setting tile_halo 0] * $dbu)}]
  set zone_boxes [list \
    west [list $rows_lx $rows_ly [expr {[[[lindex $tiles 0] getBBox] xMin] - $halo}] $rows_uy] \
    east [list [expr {[[[lindex $tiles end] getBBox] xMax] + $halo}] $rows_ly $rows_ux $rows_uy]]
}

proc nearest_site {x y x0 x1} {
  set best ""
  foreach box $::row_boxes {
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set site_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $site_x $site_y]
    }
  }
  return [lrange $best 1 2]
}

set points {}
foreach {zone shape} [dict get $target spare_grid] {
  lassign $shape columns rows
  if {![dict exists $zone_boxes $zone]} {
    continue
  }
  lassign [dict get $zone_boxes $zone] x0 y0 x1 y1
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
      set aim [nearest_site $x $y $x0 $x1]
      if {$aim eq ""} {
        set aim [list $x $y]
      }
      dict set points [list $zone $column $row] $aim
    }
  }
}

set pairs {}
dict for {cluster centre} $centres {
  if {[string match u_spare_window_* $cluster]} {
    continue
  }
  dict for {point aim} $points {
    lappend pairs [list [expr {abs([lindex $centre 0] - [lindex $aim 0]) + abs([lindex $centre 1] - [lindex $aim 1])}] $cluster $point]
  }
}
set at_point {}
set matched {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance cluster point
  if {![dict exists $at_point $point] && ![dict exists $matched $cluster]} {
    dict set at_point $point $cluster
    dict set matched $cluster $distance
  }
}

set faults {}
set worst_offset {-1 none}
dict for {point aim} $points {
  if {![dict exists $at_point $point]} {
    lappend faults "no cluster at $point"
    continue
  }
  set cluster [dict get $at_point $point]
  set offset [um [dict get $matched $cluster]]
  if {$offset > [lindex $worst_offset 0]} {
    set worst_offset [list $offset $cluster]
  }
  if {$offset > $spare_offset} {
    lappend faults [format "%s %.2f um from its point %s" $cluster $offset $point]
  }
}
dict for {cluster centre} $centres {
  if {![string match u_spare_window_* $cluster] && ![dict exists $matched $cluster]} {
    lappend faults "$cluster on no grid point"
  }
}

# pitch between neighbours on the grid, x in a row and y in a column
set nominal [expr {[dict exists $target spare_pitch] ? [dict get $target spare_pitch] : ""}]
set gaps {}
dict for {point cluster} $at_point {
  lassign $point zone column row
  foreach {axis next} [list 0 [list $zone [expr {$column + 1}] $row] 1 [list $zone $column [expr {$row + 1}]]] {
    if {![dict exists $at_point $next]} {
      continue
    }
    set other [dict get $at_point $next]
    set gap [um [expr {abs([lindex [dict get $centres $other] $axis] - [lindex [dict get $centres $cluster] $axis])}]]
    lappend gaps $gap
    if {$gap > $spare_pitch_limit || ($nominal ne "" && abs($gap - $nominal) > $spare_pitch_tolerance)} {
      lappend faults [format "%s to %s %.2f um" $cluster $other $gap]
    }
  }
}

# a window cluster stands in the channel of its own number
if {$level eq "rls_top"} {
  dict for {cluster centre} $centres {
    if {![regexp {^u_spare_window_([0-9]+)$} $cluster -> index]} {
      continue
    }
    if {$index + 1 >= [llength $tiles] || [lindex $centre 0] <= [[[lindex $tiles $index] getBBox] xMax]
        || [lindex $centre 0] >= [[[lindex $tiles [expr {$index + 1}]] getBBox] xMin]} {
      lappend faults "$cluster outside channel $index"
    }
  }
}
set pitch_text [expr {[llength $gaps] > 0 ? [format "%.2f to %.2f um" [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]] : "none"}]
set pitch_goal [expr {$nominal ne "" ? "$nominal +/- $spare_pitch_tolerance um" : "at most $spare_pitch_limit um"}]
result spare_grid [expr {[llength $faults] == 0 && [llength $gaps] > 0}] \
  [format "grid %s; pitch %s (%s); largest offset from a grid point %.2f um (%s, limit %.1f um); faults: %s%s" \
    [dict get $target spare_grid] $pitch_text $pitch_goal {*}$worst_offset $spare_offset [lrange $faults 0 9] \
    [expr {[llength $faults] > 10 ? " ..." : ""}]]

# distance from every row site to the nearest cluster centre, x plus y
# Between two neighbouring centres' x on a row, the distance through the centres to the west rises
# and the distance through those to the east falls, so only the sites where the two meet and the row
# ends need to be measured.
set limit [dict get $target spare_distance]
set worst {-1}
set sites 0
set spots [dict values $centres]
set names [dict keys $centres]
foreach row [$block getRows] {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set count [$row getSiteCount]
  incr sites $count
  if {[llength $spots] == 0} {
    continue
  }
  set first [expr {[$box xMin] + $step / 2.0}]
  set last [expr {$first + ($count - 1) * $step}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set marks [list $first $last]
  foreach spot $spots {
    if {[lindex $spot 0] > $first && [lindex $spot 0] < $last} {
      lappend marks [lindex $spot 0]
    }
  }
  set marks [lsort -real -unique $marks]
  foreach low [lrange $marks 0 end-1] high [lrange $marks 1 end] {
    set rise ""
    set fall ""
    foreach spot $spots {
      lassign $spot spot_x spot_y
      set height [expr {abs($spot_y - $y)}]
      if {$spot_x <= $low && ($rise eq "" || $height - $spot_x < $rise)} {
        set rise [expr {$height - $spot_x}]
      }
      if {$spot_x >= $high && ($fall eq "" || $height + $spot_x < $fall)} {
        set fall [expr {$height + $spot_x}]
      }
    }
    if {$rise eq ""} {
      set meet $low
    } elseif {$fall eq ""} {
      set meet $high
    } else {
      set meet [expr {min(max(($fall - $rise) / 2.0, $low), $high)}]
    }
    set index [expr {int(floor(($meet - $first) / $step))}]
    foreach site [list $index [expr {$index + 1}]] {
      set x [expr {$first + $site * $step}]
      if {$x < $low || $x > $high} {
        continue
      }
      set distance [expr {min($rise eq "" ? inf : $x + $rise, $fall eq "" ? inf : $fall - $x)}]
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance $x $y]
      }
    }
  }
}
if {[llength $worst] < 3} {
  result spare_distance 0 "no spare clusters or no row sites"
} else {
  lassign $worst distance x y
  set nearest ""
  foreach name $names spot $spots {
    set reach [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
    if {$nearest eq "" || $reach < [lindex $nearest 0]} {
      set nearest [list $reach $name]
    }
  }
  result spare_distance [expr {[um $distance] <= $limit}] \
    [format "largest distance from a row site to the nearest cluster centre %.2f um, limit %.1f um, at site (%.3f %.3f) nearest %s; %d sites in %d rows" \
      [um $distance] $limit [um $x] [um $y] [lindex $nearest 1] $sites [llength [$block getRows]]]
}

# spare flops on the chains and the core clock
# The clock is traced from each flop's CLK pin back through buffers, inverters and clock gates.
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return "[$driver getName] ([$master getName])"
    }
  }
  return ""
}

set spare_flops 0
set unchained {}
set unclocked {}
dict for {cluster members} $clusters {
  dict for {cell inst} $members {
    if {![is_scan_flop $inst]} {
      continue
    }
    incr spare_flops
    if {![dict exists $on_chain $inst]} {
      lappend unchained [plain_name $inst]
    }
    set pin [$inst findITerm CLK]
    set source [expr {$pin eq "NULL" ? "" : [clock_source [$pin getNet]]}]
    if {$source ne "clk"} {
      lappend unclocked "[plain_name $inst] from '$source'"
    }
  }
}
result spare_chains [expr {$spare_flops > 0 && [llength $unchained] == 0 && [llength $unclocked] == 0}] \
  "$spare_flops spare flops; on no chain: [lrange $unchained 0 9]; not on clk: [lrange $unclocked 0 9]"

# revision field
# Each bit's net leaves the tie cell of the bit's value for the target revision and reaches the
# register file, and the bit's other cell is in place with its output open.
if {$level eq "rls_top"} {
  set value [expr {[dict get $target revision]}]
  set revision {}
  foreach inst $cells {
    if {[regexp {^u_revision[./]u_rev_(hi|lo)_([0-9]+)$} [plain_name $inst] -> polarity bit]} {
      dict set revision $bit $polarity $inst
    }
  }

  proc reaches_register_file {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match u_register_file* [plain_name $inst]]} {
          return 1
        }
        if {[is_repeater $inst]} {
          lappend queue [output_net $inst]
        }
      }
    }
    return 0
  }

  set faults {}
  set read 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set want [expr {($value >> $bit) & 1 ? "hi" : "lo"}]
    foreach polarity {hi lo} {
      set cell u_revision.u_rev_${polarity}_$bit
      set master [expr {$polarity eq "hi" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set pin [expr {$polarity eq "hi" ? "H" : "L"}]
      if {![dict exists $revision $bit $polarity]} {
        lappend faults "$cell missing"
        continue
      }
      set inst [dict get $revision $bit $polarity]
      if {[[$inst getMaster] getName] ne $master} {
        lappend faults "$cell is [[$inst getMaster] getName], not $master"
        continue
      }
      set net [[$inst findITerm $pin] getNet]
      set driving [expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)}]
      if {$driving && $polarity eq "hi"} {
        set read [expr {$read | (1 << $bit)}]
      }
      if {$polarity eq $want && !$driving} {
        lappend faults "bit $bit not on $cell"
      } elseif {$polarity ne $want && $driving} {
        lappend faults "bit $bit on $cell"
      } elseif {$polarity eq $want && ![reaches_register_file $net]} {
        lappend faults "bit $bit from $cell reaches no u_register_file load"
      }
    }
  }
  result revision [expr {[llength $faults] == 0}] \
    [format "tie cells read 0x%02X, target 0x%02X; faults: %s" $read $value [lrange $faults 0 9]]
}

# channel windows
# Every cell in a channel is sorted by kind. Taps, the cfg_tile_index ties, clock buffers, the cells of
# the return stage west of the next tile, the window spare clusters and repeaters of nets that run
# across a tile may sit there.
# Row-crossing registers belong beside the end tile where their signal arrives, and any other cell
# fails.
if {$level eq "rls_top"} {
  proc slot_of {x} {
    set slot 0
    foreach tile $::tiles {
      if {[[$tile getBBox] xMax] <= $x} {
        incr slot
      }
    }
    return $slot
  }

  proc pin_x {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return [lindex [$iterm getAvgXY] 1]
    }
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }

  proc port_x {port} {
    set box [$port getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }

  # slots of the driver and the loads of a net, looked through repeaters in both directions, and the
  # names of those cells
  proc net_slots {net} {
    set ::net_ends {}
    set slots {}
    set seen {}
    set queue [list $net]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach port [$net getBTerms] {
        lappend slots [slot_of [port_x $port]]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
          if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend slots [slot_of [pin_x $iterm]]
            lappend ::net_ends [$inst getName]
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
    return $slots
  }

  proc is_clock_buffer {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
    return 0
  }

  # repair may give a tie cell another threshold flavour, so the flavour is left out of the match
  set tie_masters [lmap cell [setting tie_cells] {regsub {_[A-Z]+$} [lindex [split $cell /] 0] {_*}}]
  set return_pattern [setting return_pattern]
  set crossing_pattern [setting crossing_pattern]
  set east_pattern [setting east_pattern]
  set trunk_top [expr {$core_ly + round([setting trunk_window_height 0] * $dbu)}]
  set window_top [expr {$trunk_top + round([setting return_window_height 0] * $dbu)}]
  set kinds {tap tie clock return spare repeater crossing other}
  set allowed {tap tie clock return spare repeater}

  set faults {}
  set totals {}
  for {set index 0} {$index + 1 < [llength $tiles]} {incr index} {
    set left [[[lindex $tiles $index] getBBox] xMax]
    set right [[[lindex $tiles [expr {$index + 1}]] getBBox] xMin]
    set counts [dict create {*}[concat {*}[lmap kind $kinds {list $kind 0}]]]
    set modules {}
    set examples {}
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] <= $left || [$box xMin] >= $right} {
        continue
      }
      set master [$inst getMaster]
      set name [$inst getName]
      if {[string match -nocase *fill* [$master getName]] || [string match -nocase *decap* [$master getName]]} {
        continue
      }
      if {[string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]] || [string match -nocase *tapcell* [$master getName]]} {
        set kind tap
      } elseif {[regexp {^u_spare_window_[0-9]+[./]} [plain_name $inst]]} {
        set kind spare
      } elseif {[matches [$master getName] $tie_masters]} {
        set kind tie
      } elseif {$return_pattern ne "" && [regexp "^$return_pattern" $name -> stage]} {
        set kind [expr {$stage == $index + 1 ? "return" : "other"}]
      } elseif {$crossing_pattern ne "" && [regexp $crossing_pattern $name] && [is_scan_flop $inst]} {
        set kind crossing
      } elseif {[is_repeater $inst] && [is_clock_buffer $inst]} {
        set kind clock
      } elseif {[is_repeater $inst]} {
        # A repeater between cells of the stage west of the next tile, such as a hold buffer, is part
        # of that stage. The window's spare flop is stitched into the stage's chain, so the hold buffer
        # behind it counts there too.
        set slots [net_slots [output_net $inst]]
        set own_stage [expr {[llength $::net_ends] > 0}]
        foreach end $::net_ends {
          if {[regexp "^u_spare_window_$index\[./\]" [string map {\\ {}} $end]]} {
            continue
          }
          if {![regexp "^$return_pattern" $end -> stage] || $stage != $index + 1} {
            set own_stage 0
          }
        }
        if {[llength $slots] > 0 && [tcl::mathfunc::max {*}$slots] - [tcl::mathfunc::min {*}$slots] >= 1} {
          set kind repeater
        } elseif {$own_stage} {
          set kind return
        } else {
          set kind other
        }
      } else {
        set kind other
      }
      if {[$box yMin] >= $window_top} {
        set kind other
      }
      dict incr counts $kind
      dict incr totals $kind
      if {$kind ni $allowed} {
        set module [expr {[string first . $name] > 0 ? [join [lrange [split $name .] 0 end-1] .] : "top"}]
        dict incr modules "$kind $module"
        if {![dict exists $examples "$kind $module"] || [llength [dict get $examples "$kind $module"]] < 5} {
          dict lappend examples "$kind $module" $name
        }
      }
    }
    puts "channel $index: [join [lmap kind $kinds {format "%s %d" $kind [dict get $counts $kind]}] {, }]"
    dict for {key count} $modules {
      puts "  not allowed: $key ($count): [dict get $examples $key][expr {$count > 5 ? " ..." : ""}]"
      lappend faults "channel $index $key ($count)"
    }
  }
  result window_cells [expr {[llength $faults] == 0 && [llength $tiles] > 1}] \
    "[join [lmap kind $kinds {format "%s %d" $kind [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]}] {, }] in all channels; not allowed: [lrange $faults 0 9][expr {[llength $faults] > 10 ? " ..." : ""}]"

  # row-crossing registers beside the end tile where their signal arrives
  set strays {}
  set found 0
  if {$crossing_pattern eq "" || [llength $tiles] == 0} {
    result crossing_registers 0 "crossing_pattern is not set in $flow_dir, or there are no tiles"
  } else {
    set reach [expr {round($channel_limit * $dbu)}]
    set first [[[lindex $tiles 0] getBBox] xMin]
    set last [[[lindex $tiles end] getBBox] xMax]
    foreach inst $cells {
      if {![regexp $crossing_pattern [$inst getName]] || ![is_scan_flop $inst]} {
        continue
      }
      incr found
      set box [$inst getBBox]
      if {[string match $east_pattern [$inst getName]]} {
        set ok [expr {[$box xMin] >= $last && [$box xMax] <= $last + $reach}]
      } else {
        set ok [expr {[$box xMax] <= $first && [$box xMin] >= $first - $reach}]
      }
      if {!$ok || [$box yMax] > $window_top} {
        lappend strays [$inst getName]
      }
    }
    result crossing_registers [expr {$found > 0 && [llength $strays] == 0}] \
      "$found row-crossing registers; not beside the end tile where they arrive: [lrange $strays 0 9][expr {[llength $strays] > 10 ? " ..." : ""}]"
  }
}

# chains through the tiles
if {$level eq "rls_top"} {
  set unlinked {}
  set count [llength $tiles]
  for {set chain 0} {$chain < $chains} {incr chain} {
    for {set index 0} {$index < $count} {incr index} {
      set tile [lindex $tiles $index]
      set iterm [$tile findITerm "scan_out\[$chain\]"]
      if {$index + 1 < $count} {
        set end "[[lindex $tiles [expr {$index + 1}]] getName]/scan_in\[$chain\]"
      } else {
        set end "scan_out\[$chain\]"
      }
      if {$iterm eq "NULL" || [llength [next_stops [$iterm getNet] $end 0]] != 1
          || [lindex [next_stops [$iterm getNet] $end 0] 0 0] ne "end"} {
        lappend unlinked "[$tile getName]/scan_out\[$chain\]"
      }
    }
  }
  result tile_scan_links [expr {[llength $unlinked] == 0 && $count > 0}] \
    "tile scan outputs not joined to the next tile or port: [lrange $unlinked 0 9]"
}

finish
