set ::clock_tree_built 1
source flow/common/open.tcl
if {[file exists flow/$::env(FLOW_LEVEL)/timing.tcl]} {
  source flow/$::env(FLOW_LEVEL)/timing.tcl
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set top $::env(FLOW_TOP)
set rules $::env(RCX_RULES)

# fill again, with the flavours of the release 1.1 route
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement

# faults left: shorts and spacing from the router's own check, antennas
set drc_file $results/drc.rpt
drt::check_drc -output_file $drc_file
set antenna_faults [check_antennas -report_file $results/antenna.rpt]

# what the ECO added, with the repair's cells, and the nets it touched
set added_cells 0
set added_registers 0
set added_area 0.0
set dbu [$block getDbUnitsPerMicron]
set report [open $results/added.txt w]
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco] eq "NULL"} continue
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr added_cells
  if {[$master isSequential]} {
    incr added_registers
  }
  set added_area [expr {$added_area + $cell_area}]
  set box [$inst getBBox]
  puts $report [format "%s %s %.4f %.3f %.3f" [$inst getName] [$master getName] $cell_area \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report
set touched_nets 0
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net eco] ne "NULL"} {
    incr touched_nets
  }
}

write_db $results/$top.odb
write_def $results/$top.def
write_verilog $results/$top.v
write_verilog -remove_cells [concat $::env(ROUTE_FILL_CELLS) $::env(TAP_CELL)] $results/${top}_sim.v

# final parasitics, read back for both corners
extract_parasitics -ext_model_file $rules
write_spef $results/$top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$top.spef
}

source flow/finish/metrics.tcl
set wiring_faults unchecked
set route_metrics [open [file join [file dirname $::env(FLOW_INPUT)] metrics.txt]]
foreach line [split [read $route_metrics] \n] {
  if {[regexp {^wiring_faults (\S+)$} $line -> value]} {
    set wiring_faults $value
  }
}
close $route_metrics
set metrics [open $results/metrics.txt a]
puts $metrics [format "drc_markers %d" [drc_marker_count $drc_file]]
puts $metrics "wiring_faults $wiring_faults"
puts $metrics [format "antenna_faults %d" $antenna_faults]
puts $metrics "eco_cells_added $added_cells"
puts $metrics "eco_registers_added $added_registers"
puts $metrics [format "eco_area_added_um2 %.4f" $added_area]
puts $metrics "eco_nets_touched $touched_nets"
close $metrics
puts [format "final: %d cells added (%d registers), %.3f um2, %d nets touched" $added_cells $added_registers \
  $added_area $touched_nets]
