set ::clock_tree_built 1
source flow/common/open.tcl
source flow/rls_top/timing.tcl
source eco/move_rejected/common.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set top $::env(FLOW_TOP)
set rules $::env(RCX_RULES)

# no cell moved, so fill and placement stand as in release 1.3
check_placement

# faults left: shorts and spacing from the router's own check, antennas
set drc_file $results/drc.rpt
drt::check_drc -output_file $drc_file
set antenna_faults [check_antennas -report_file $results/antenna.rpt]

# the touched nets and the layers of their new wiring
set report [open $results/touched.txt w]
set touched 0
foreach net [$block getNets] {
  if {[is_touched $net]} {
    puts $report [format "%-44s %s" [$net getName] [join [wire_layers $net] " "]]
    incr touched
  }
}
close $report

# The database is written ahead of the extraction, which drops the router's patches.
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
set metrics [open $results/metrics.txt a]
puts $metrics [format "drc_markers %d" [drc_marker_count $drc_file]]
puts $metrics [format "antenna_faults %d" $antenna_faults]
puts $metrics "eco_nets_touched $touched"
close $metrics
puts "final: $touched nets touched"
