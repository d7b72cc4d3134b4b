set ::clock_tree_built 1
source flow/common/open.tcl
if {[file exists flow/$::env(FLOW_LEVEL)/timing.tcl]} {
  source flow/$::env(FLOW_LEVEL)/timing.tcl
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set top $::env(FLOW_TOP)
set rules $::env(RCX_RULES)

proc is_new {object} {
  return [expr {[odb::dbBoolProperty_find $object eco] ne "NULL"}]
}

set touched {}
foreach net [$block getNets] {
  if {[is_new $net]} {
    lappend touched $net
  }
}
puts "route: [llength $touched] nets touched"

# The touched nets lose their wires and are routed again, globally and in detail, in a session of
# edits. Their pins are joined again inside it, so that the global router counts them as edited.
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental
detailed_route -output_drc $results/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
write_db $results/routed.odb

# Repair on the extracted routes, of the touched nets alone: every other net and every release 1.1 cell
# is left as it is.
set kept_nets 0
foreach net [$block getNets] {
  if {![is_new $net] && [$net getSigType] in {SIGNAL CLOCK}} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
set kept_cells 0
foreach inst [$block getInsts] {
  if {![is_new $inst]} {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
puts "route: $kept_cells cells and $kept_nets nets are held for the repair"

# Timing and limits are repaired on the extracted routes, and the wiring is checked for opens, by
# commands of the layout tool's own, which its hook holds. Without the hook neither is done.
set wiring_faults "unchecked"
if {[file exists tools/hooks/eco_route.tcl]} {
  source tools/hooks/eco_route.tcl
}
set metrics [open $results/metrics.txt w]
puts $metrics "wiring_faults $wiring_faults"
close $metrics

# cells and nets that the repair added count as the ECO's own
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![is_new $inst]} {
    odb::dbBoolProperty_create $inst eco 1
    puts "repair added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![is_new $net] && [$net getSigType] in {SIGNAL CLOCK}} {
    odb::dbBoolProperty_create $net eco 1
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

write_db $results/$top.odb
