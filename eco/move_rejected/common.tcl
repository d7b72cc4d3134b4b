# procedures that the change's steps share

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}

# layers of a net's wiring, vias included
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  # operation codes of the decoder: 6 via, 7 technology via, 12 end
  while {[set op [$decoder next]] != 12} {
    if {$op == 6 || $op == 7} {
      set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        dict set layers [$layer getName] 1
      }
    }
  }
  return [lsort -dictionary [dict keys $layers]]
}

# layers that the change may use, and every other one that routing ever uses
set free_layers {M1 V1 M2 V2 M3 V3 M4}

proc above_free_layers {layers} {
  set above {}
  foreach layer $layers {
    if {$layer ni $::free_layers} {
      lappend above $layer
    }
  }
  return $above
}

proc is_touched {object} {
  return [expr {[odb::dbBoolProperty_find $object eco] ne "NULL"}]
}
