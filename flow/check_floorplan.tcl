set level $::env(FLOW_LEVEL)
set def_file $::env(FLOW_INPUT)
set flow_dir [file join [file dirname [info script]] $level]

# targets of each level
# Utilization may sit up to two points under the target and one point over it.
set utilization_below 0.02
set utilization_above 0.01
set channel_limit 10.0
set targets {
  rls_tile {
    utilization 0.58
    top_layer M5
    edges {west {chain_in_*} east {chain_out_*} south {clk rst_n cfg_tile_index* scan_en scan_in* scan_out*}}
    chains 8
  }
  rls_top {
    utilization 0.53
    top_layer M7
    edges {west {sym* ref*} east {wt_*} south {s_axi_* clk axi_clk rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}}
    chains 8
    tiles 8
    tile_master rls_tile
    tile_top_layer M5
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]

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
  # On a routed layout that an ECO changed, the own cell area is the placed figure of the release that
  # it started from plus the area of the cells that the ECO added (FLOORPLAN_PLACED_AREA_UM2,
  # FLOORPLAN_ADDED_AREA_UM2), since the tree and the repairs after placement are not counted.
  set area_source "cells"
  if {[info exists ::env(FLOORPLAN_PLACED_AREA_UM2)]} {
    set placed_area $::env(FLOORPLAN_PLACED_AREA_UM2)
    set added_area $::env(FLOORPLAN_ADDED_AREA_UM2)
    if {![string is double -strict $placed_area] || ![string is double -strict $added_area]} {
      result utilization 0 "placed area '$placed_area' or added area '$added_area' is no number"
      finish
    }
    set cell_area [expr {$placed_area + $added_area}]
    set area_source [format "placed cells %.1f um2 and %.1f um2 added, that is" $placed_area $added_area]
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

# channel windows
# Every cell in a channel is sorted by kind. Taps, the cfg_tile_index ties, clock buffers, the cells of
# the return stage west of the next tile and repeaters of nets that run across a tile may sit there.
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
  set kinds {tap tie clock return repeater crossing other}
  set allowed {tap tie clock return repeater}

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
        # of that stage.
        set slots [net_slots [output_net $inst]]
        set own_stage [expr {[llength $::net_ends] > 0}]
        foreach end $::net_ends {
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
