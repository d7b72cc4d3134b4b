source flow/common/open.tcl
source eco/move_rejected/common.tcl
source eco/move_rejected/change.tcl
set block [ord::get_db_block]
set top $::env(FLOW_TOP)

proc mark {net} {
  if {$net ne "NULL" && ![is_touched $net]} {
    odb::dbBoolProperty_create $net eco 1
  }
}

# The spare and revision cells and their nets are held dont_touch from placement on. The hold is
# lifted for the edit alone and set again after it.
set held {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}
proc edit_iterm {iterm} {
  release [$iterm getInst]
  if {[$iterm getNet] ne "NULL"} {
    release [$iterm getNet]
  }
}

# spare inputs leave their tie nets for the nets of the change
set moved 0
foreach {sink pin driver driver_pin} $connections {
  set net [[find_iterm $driver $driver_pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {. _} $driver]_[string tolower $driver_pin]"]
    [find_iterm $driver $driver_pin] connect $net
  }
  set iterm [find_iterm $sink $pin]
  edit_iterm $iterm
  release $net
  mark [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark $net
  incr moved
}

# Metal revision 0x02: each moved bit's net and the open net of its other tie cell change places, so
# that every tie cell keeps a net on its output.
foreach {bit from from_pin to to_pin} $revision_moves {
  set from_iterm [find_iterm $from $from_pin]
  set to_iterm [find_iterm $to $to_pin]
  set bit_net [$from_iterm getNet]
  set open_net [$to_iterm getNet]
  edit_iterm $from_iterm
  edit_iterm $to_iterm
  $from_iterm disconnect
  $to_iterm disconnect
  $to_iterm connect $bit_net
  $from_iterm connect $open_net
  mark $bit_net
  mark $open_net
  puts "revision\[$bit\]: from $from to $to"
}

foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

set touched 0
foreach net [$block getNets] {
  if {[is_touched $net]} {
    incr touched
  }
}
puts "logic: $moved spare inputs joined to the change, $touched nets touched"

write_db $results/$top.odb
