set_thread_count $::env(FLOW_THREADS)
set output $::env(HANDOFF_LEF)

# technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# supply pins
# The chip's grid lands on the straps of the supply layers, so every strap there becomes a pin shape of
# its net. The special wires then leave the session's copy of the design, since the layers below are
# blocked whole and the vias between the straps lie inside them.
set supply_layers $::env(HANDOFF_SUPPLY_LAYERS)
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    error "supply net [$net getName] has no pin"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} {
        continue
      }
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  if {!$straps} {
    error "supply net [$net getName] has no strap on $supply_layers"
  }
  $bpin setPlacementStatus FIRM
  puts "[$net getName]: $straps straps on $supply_layers"
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# obstructions
# Every routing layer up to the top signal layer is blocked over the whole die, as in the tile's
# abstract, so that the chip routes over the block only on the supply layers.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $output
