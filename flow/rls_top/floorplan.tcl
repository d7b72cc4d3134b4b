source flow/common/open.tcl
source flow/rls_top/settings.tcl
source flow/rls_top/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# scan flops
# The swap comes first, so that the zones are sized for the scan flops' area.
source flow/common/scan_swap.tcl
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASR* $master]} {
    error "flop [$inst getName] ($master) has no scan twin"
  }
}

# own cell area
# Synthesis names only registers after their module, so the other cells join the zone of the cells
# or ports that they drive.
set zone_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match $east_pattern [$inst getName]]} {
    dict set zone_of $inst east
  } elseif {![string match _* [$inst getName]]} {
    dict set zone_of $inst west
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $zone_of $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[dict exists $zone_of [$load getInst]]} {
          dict set zone_of $inst [dict get $zone_of [$load getInst]]
          set changed 1
        }
      }
      foreach port [[$iterm getNet] getBTerms] {
        foreach pattern $east_pins {
          if {[string match $pattern [$port getName]]} {
            dict set zone_of $inst east
            set changed 1
          }
        }
      }
    }
  }
}

set cell_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $zone_of $inst] && [dict get $zone_of $inst] eq "east"} {
    set east_area [expr {$east_area + $area}]
  }
}

# outline
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(SITE)] ne "NULL"} {
    set row_height [um [[$lib findSite $::env(SITE)] getHeight]]
  }
}
set tile [$db findMaster $tile_master]
set tile_width [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]
set tiles [insts_of $tile_master]
if {[llength $tiles] != 8} {
  error "expected 8 instances of $tile_master, found [llength $tiles]"
}

set core_height [snap_up [expr {$south_strip + $tile_height + $north_strip}] $row_height]
set core_bottom $core_margin
set core_top [expr {$core_bottom + $core_height}]
set tile_y [expr {$core_bottom + $south_strip}]

# The channels' open windows are placeable, so their area is taken off the zones.
set window_width [expr {$channel_width - 2 * $tile_halo}]
set window_height [expr {$trunk_window_height + $return_window_height}]
set window_area [expr {7 * $window_width * $window_height}]

set history [insts_of $history_master]
set checkpoint [insts_of $checkpoint_master]
if {[llength $history] != 4 || [llength $checkpoint] != 1} {
  error "expected 4 $history_master and 1 $checkpoint_master"
}
set history_master_obj [$db findMaster $history_master]
set history_width [um [$history_master_obj getWidth]]
set history_height [um [$history_master_obj getHeight]]
set checkpoint_master_obj [$db findMaster $checkpoint_master]
set checkpoint_width [um [$checkpoint_master_obj getWidth]]
set checkpoint_height [um [$checkpoint_master_obj getHeight]]

set sram_keepout 0.0
foreach {width height count} [list $history_width $history_height 4 $checkpoint_width $checkpoint_height 1] {
  set sram_keepout [expr {$sram_keepout + $count * ($width + 2 * $sram_halo) * ($height + 2 * $sram_halo)}]
}

# The east zone is sized first, to its own cells or its least width, and the west zone takes the rest
# of the placeable area that the target asks for.
set placeable [expr {$cell_area * (1 + $placement_growth) / $utilization}]
set east_free [expr {$east_area * (1 + $placement_growth) / $utilization}]
set east_width [snap_up [expr {max($east_free / $core_height, $zone_minimum) + $tile_halo}] $grid_x]
set west_free [expr {$placeable - ($east_width - $tile_halo) * $core_height - $window_area}]
set west_width [snap_up [expr {($west_free + $sram_keepout) / $core_height + $tile_halo}] $grid_x]

set sram_columns [expr {2 * ($history_width + 2 * $sram_halo + $sram_pin_channel) + $checkpoint_width + 2 * $sram_halo}]
set west_minimum [snap_up [expr {$sram_columns + 2 * $sram_pin_channel + $tile_halo}] $grid_x]
if {$west_width < $west_minimum} {
  set west_width $west_minimum
}

set core_left $core_margin
set tile_x [snap_up [expr {$core_left + $west_width}] $grid_x]
set tile_pitch [snap_up [expr {$tile_width + $channel_width}] $grid_x]
set east_edge [expr {$tile_x + 7 * $tile_pitch + $tile_width}]
set core_right [snap_up [expr {$east_edge + $east_width}] $grid_x]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(TRACKS)

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [expr {$core_right - $core_left}] $core_height]
puts [format "zones: west %.3f um, east %.3f um, own cell area %.1f um2 (east %.1f um2)" $west_width $east_width $cell_area $east_area]

# tiles
set index 0
foreach inst $tiles {
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [expr {$tile_x + $index * $tile_pitch}] $tile_y]
  $inst setPlacementStatus FIRM
  incr index
}

# srams
# The SRAM LEFs put every signal pin on one vertical edge. The orientation is the one that turns that
# edge to the side named in the settings.
proc facing_orientation {master face} {
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set bbox [$mterm getBBox]
    if {[$bbox xMin] == 0} {
      dict set sides west 1
    } elseif {[$bbox xMax] == [$master getWidth]} {
      dict set sides east 1
    } else {
      dict set sides other 1
    }
  }
  if {[dict size $sides] != 1 || [dict exists $sides other]} {
    error "[$master getName] does not have all its signal pins on one vertical edge"
  }
  if {[dict keys $sides] eq $face} {
    return R0
  }
  return MY
}

proc place_sram {inst x y} {
  place_macro -macro_name [$inst getName] -orientation [facing_orientation [$inst getMaster] $::sram_pin_face] \
    -location [list $x $y] -exact
  $inst setPlacementStatus FIRM
}

# Logic west of the SRAMs takes the input registers and the correlators, logic east of them the
# regressor builder and the sequencer.
set west_free_width [expr {$tile_x - $tile_halo - $core_left - $sram_columns}]
set sram_x [snap_up [expr {$core_left + $west_logic_share * $west_free_width}] $grid_x]
set latest_sram_x [snap_down [expr {$tile_x - $tile_halo - $sram_pin_channel - $sram_columns}] $grid_x]
if {$sram_x > $latest_sram_x} {
  set sram_x $latest_sram_x
}

set column_height [expr {2 * $history_height + 2 * $sram_halo}]
set column_bottom [snap_down [expr {$core_bottom + ($core_height - $column_height) / 2}] $grid_y]
set x [expr {$sram_x + $sram_halo}]
foreach pair [list [lrange $history 0 1] [lrange $history 2 3]] {
  set y $column_bottom
  foreach inst $pair {
    place_sram $inst [snap_up $x $grid_x] $y
    set y [snap_up [expr {$y + $history_height + 2 * $sram_halo}] $grid_y]
  }
  set x [expr {$x + $history_width + 2 * $sram_halo + $sram_pin_channel}]
}

# The checkpoint SRAM sits at the north edge, which leaves rows below it for the regressor builder.
place_sram [lindex $checkpoint 0] [snap_up $x $grid_x] [snap_down [expr {$core_top - $sram_halo - $checkpoint_height}] $grid_y]

# keep-outs
# Rows are cut under every keep-out, so neither taps nor cells land there, and the placement
# blockages stay in the database as the record of the keep-out.
proc cut_rows_under {x0 y0 x1 y1} {
  set box_lx [dbu $x0]
  set box_ly [dbu $y0]
  set box_ux [dbu $x1]
  set box_uy [dbu $y1]
  foreach row [$::block getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMax] <= $box_lx || [$bbox xMin] >= $box_ux || [$bbox yMax] <= $box_ly || [$bbox yMin] >= $box_uy} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set row_lx [$bbox xMin]
    set row_ly [$bbox yMin]
    set row_ux [$bbox xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($box_lx - $row_lx) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $::block ${name}_w $site $row_lx $row_ly $orient HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$row_lx + (($box_ux - $row_lx + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_ux - $right_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $::block ${name}_e $site $right_start $row_ly $orient HORIZONTAL $right_sites $site_width
    }
  }
}

proc keep_out {x0 y0 x1 y1} {
  odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  cut_rows_under $x0 $y0 $x1 $y1
}

foreach inst [concat $history $checkpoint] {
  set bbox [$inst getBBox]
  cut_rows_under [expr {[um [$bbox xMin]] - $sram_halo}] [expr {[um [$bbox yMin]] - $sram_halo}] \
    [expr {[um [$bbox xMax]] + $sram_halo}] [expr {[um [$bbox yMax]] + $sram_halo}]
}

set window_top [expr {$core_bottom + $window_height}]
foreach inst $tiles {
  set bbox [$inst getBBox]
  set left [um [$bbox xMin]]
  set right [um [$bbox xMax]]
  cut_rows_under [expr {$left - $tile_halo}] $core_bottom [expr {$right + $tile_halo}] $core_top
  keep_out $left $core_bottom $right $tile_y
  keep_out $left [um [$bbox yMax]] $right $core_top
}

# channels
# Each channel keeps one open window at its south end, from the core edge up: first the sites
# for the clock trunk buffers, then those of the return stage that sits west of the next tile.
set windows {}
for {set index 0} {$index < 7} {incr index} {
  set left [um [[[lindex $tiles $index] getBBox] xMax]]
  set right [um [[[lindex $tiles [expr {$index + 1}]] getBBox] xMin]]
  keep_out $left $window_top $right $core_top
  lappend windows [list [expr {$left + $tile_halo}] [expr {$right - $tile_halo}]]
}

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0

# return stages
# Stage k sits at the west edge of u_tile_k, in the channel for k > 0 and beside u_tile_0 in the west
# zone for k = 0. Its registers are put on the window's sites here and held there, because the
# placer cannot take a fence region beside placement blockages.
proc place_in_window {insts x0 y0 x1 y1} {
  set rows {}
  foreach row [$::block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] >= [dbu $y0] && [$bbox yMax] <= [dbu $y1] && [$bbox xMax] > [dbu $x0] && [$bbox xMin] < [dbu $x1]} {
      lappend rows [list [$bbox yMin] $row]
    }
  }
  set taken {}
  foreach inst [$::block getInsts] {
    set bbox [$inst getBBox]
    if {[$inst isPlaced] && [$bbox xMax] > [dbu $x0] && [$bbox xMin] < [dbu $x1] && [$bbox yMax] > [dbu $y0] && [$bbox yMin] < [dbu $y1]} {
      lappend taken [list [$bbox xMin] [$bbox yMin] [$bbox xMax]]
    }
  }
  set queue $insts
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set bbox [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set limit [expr {min([$bbox xMax], [dbu $x1])}]
    set x [expr {[$bbox xMin] + (max(0, [dbu $x0] - [$bbox xMin]) + $site_width - 1) / $site_width * $site_width}]
    while {[llength $queue] > 0} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      set moved 1
      while {$moved} {
        set moved 0
        foreach obstacle $taken {
          lassign $obstacle left bottom right
          if {$bottom == [$bbox yMin] && $left < $x + $width && $right > $x} {
            set x $right
            set moved 1
          }
        }
      }
      if {$x + $width > $limit} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$bbox yMin]
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue] > 0} {
    error "[llength $queue] cells do not fit their window"
  }
}

# A stage's own gates, the inverters and the valid gate in front of its registers, go on the sites
# after its registers. They are kept from repair and timing-driven placement, which would otherwise
# resize or remove cells that cannot move.
set stage_x0 [expr {[um [[[lindex $tiles 0] getBBox] xMin]] - $tile_halo - $window_width}]
set stage_windows [linsert $windows 0 [list $stage_x0 [expr {$stage_x0 + $window_width}]]]
set stages {}
set stage_gates {}
foreach inst [$block getInsts] {
  if {![regexp "^$return_pattern" [$inst getName] -> stage]} {
    continue
  }
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict lappend stages $stage $inst
  } else {
    dict lappend stage_gates $stage $inst
  }
}
if {[dict size $stages] != 8} {
  error "expected 8 return stages, found [dict size $stages]"
}
# Each channel window also takes a small spare cluster after its stage's cells.
source flow/common/spares.tcl
set window_spares [lsort -dictionary [lmap name [dict keys [spare_clusters]] {
  if {![string match u_spare_window_* $name]} continue
  set name
}]]
if {[llength $window_spares] != [llength $windows]} {
  error "expected [llength $windows] window spare clusters, found [llength $window_spares]"
}
dict for {stage members} $stages {
  set gates [expr {[dict exists $stage_gates $stage] ? [dict get $stage_gates $stage] : {}}]
  set spares [expr {$stage > 0 ? [dict get [spare_clusters] [lindex $window_spares [expr {$stage - 1}]]] : {}}]
  lassign [lindex $stage_windows $stage] left right
  place_in_window [concat $members $gates $spares] $left [expr {$core_bottom + $trunk_window_height}] $right $window_top
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
}

# row-crossing registers
# Each register that takes a signal across the tile row sits beside the end tile where the signal
# arrives, at the south end in line with the channel windows: those of the east zone east of u_tile_7,
# the others west of u_tile_0 under return stage 0.
set crossing {east {} west {}}
foreach inst [$block getInsts] {
  if {[regexp $crossing_pattern [$inst getName]] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict lappend crossing [expr {[string match $east_pattern [$inst getName]] ? "east" : "west"}] $inst
  }
}
if {[llength [dict get $crossing east]] == 0 || [llength [dict get $crossing west]] == 0} {
  error "expected row-crossing registers on both sides, found [llength [dict get $crossing east]] east and [llength [dict get $crossing west]] west"
}
set landing_x0 [expr {[um [[[lindex $tiles 7] getBBox] xMax]] + $tile_halo}]
place_in_window [dict get $crossing east] $landing_x0 $core_bottom [expr {$landing_x0 + $window_width}] $window_top
place_in_window [dict get $crossing west] $stage_x0 $core_bottom [expr {$stage_x0 + $window_width}] \
  [expr {$core_bottom + $trunk_window_height}]
puts "row-crossing registers: [llength [dict get $crossing east]] east of u_tile_7, [llength [dict get $crossing west]] west of u_tile_0"

# spare cells in the zones
# Each zone gets a grid of clusters at a pitch of at most spare_pitch in x and in y, each cluster in the
# middle of its own cell of the grid. A grid point on an SRAM's keep-out takes the nearest free sites.
set zone_spares [lsort -dictionary [lmap name [dict keys [spare_clusters]] {
  if {[string match u_spare_window_* $name]} continue
  set name
}]]
set zones [list \
  west [list $core_left $core_bottom [expr {$tile_x - $tile_halo}] $core_top] \
  east [list [expr {$east_edge + $tile_halo}] $core_bottom $core_right $core_top]]
set grid_points {}
foreach {zone box} $zones {
  lassign $box x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch - 1e-6))}]
  set rows [expr {int(ceil(($y1 - $y0) / $spare_pitch - 1e-6))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend grid_points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  puts [format "spare grid %s: %d by %d at %.2f x %.2f um" $zone $columns $rows \
    [expr {($x1 - $x0) / $columns}] [expr {($y1 - $y0) / $rows}]]
}
if {[llength $grid_points] != [llength $zone_spares]} {
  error "the zones' grids take [llength $grid_points] spare clusters, the netlist has [llength $zone_spares]"
}
foreach cluster $zone_spares point $grid_points {
  place_spare_cluster [dict get [spare_clusters] $cluster] {*}$point
}

# closed windows
# Global placement would fill the free sites of the windows with logic from both zones, so they are
# blocked here, row by row around the taps and the placed stages. The placed stage opens them again
# for the ties, the repeaters and the clock trunk.
proc block_free_sites {x0 y0 x1 y1} {
  set placed {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > [dbu $x0] && [$box xMin] < [dbu $x1] && [$box yMax] > [dbu $y0] && [$box yMin] < [dbu $y1]} {
      lappend placed [list [$box yMin] [$box xMin] [$box xMax]]
    }
  }
  set spans {}
  foreach row [$::block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] < [dbu $y0] || [$bbox yMax] > [dbu $y1] || [$bbox xMax] <= [dbu $x0] || [$bbox xMin] >= [dbu $x1]} {
      continue
    }
    set taken {}
    foreach cell $placed {
      if {[lindex $cell 0] == [$bbox yMin]} {
        lappend taken [lrange $cell 1 2]
      }
    }
    set x [expr {max([$bbox xMin], [dbu $x0])}]
    set limit [expr {min([$bbox xMax], [dbu $x1])}]
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list $limit $limit]]] {
      lassign $interval left right
      if {$left > $x} {
        lappend spans [list [$bbox yMin] [$bbox yMax] $x [expr {min($left, $limit)}]]
      }
      set x [expr {max($x, $right)}]
    }
  }
  set rectangles {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span bottom top left right
    set merged 0
    for {set index 0} {$index < [llength $rectangles]} {incr index} {
      lassign [lindex $rectangles $index] rect_bottom rect_top rect_left rect_right
      if {$rect_top == $bottom && $rect_left == $left && $rect_right == $right} {
        lset rectangles $index 1 $top
        set merged 1
        break
      }
    }
    if {!$merged} {
      lappend rectangles $span
    }
  }
  foreach rectangle $rectangles {
    lassign $rectangle bottom top left right
    odb::dbBlockage_create $::block $left $bottom $right $top
  }
  return [llength $rectangles]
}

foreach window $windows {
  lassign $window left right
  block_free_sites $left $core_bottom $right $window_top
}

# pins
# The pins stand where the committed pin map puts them, the interface of release 1.0, so that the
# pin placer's order, which follows the netlist, cannot move them. Every port but clk must be in it.
set pin_map [open $pin_map_file]
gets $pin_map header
set mapped {}
while {[gets $pin_map line] >= 0} {
  lassign [split $line ,] name direction edge layer offset width
  if {$name eq $clock_pin} {
    continue
  }
  switch $edge {
    west {set location [list 0 $offset]; set size [list $pin_depth $width]}
    east {set location [list $die_width $offset]; set size [list $pin_depth $width]}
    south {set location [list $offset 0]; set size [list $width $pin_depth]}
    north {set location [list $offset $die_height]; set size [list $width $pin_depth]}
    default {error "pin $name on edge $edge in $pin_map_file"}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  lappend mapped $name
}
close $pin_map
foreach port [$block getBTerms] {
  if {[$port getName] ni $mapped && [$port getName] ne $clock_pin} {
    error "port [$port getName] is not in $pin_map_file"
  }
}

# clk enters at the middle of the south edge. The strip under the tiles carries it to the nearest
# channel window, where the trunk's root buffer has its sites.
set tracks [$block findTrackGrid [[$db getTech] findLayer $pin_layer_vertical]]
set clock_x 0
foreach track [$tracks getGridX] {
  if {abs([um $track] - $die_width / 2) < abs($clock_x - $die_width / 2)} {
    set clock_x [um $track]
  }
}
place_pin -pin_name $clock_pin -layer $pin_layer_vertical -location [list $clock_x 0] -pin_size {0.024 0.24}

# routing layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# power grid
source flow/rls_top/pdn.tcl
pdngen
check_power_grid -floorplanning -net VDD
check_power_grid -floorplanning -net VSS

source flow/common/report.tcl
write_db $results/$::env(FLOW_TOP).odb
