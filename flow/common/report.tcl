# area, thresholds and scan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set spare_cells 0
set spare_area 0.0
set slvt 0
set scan_flops 0
set clock_gates 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(u_spare_|u_revision[./])} [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
  if {[string match ICG* [$master getName]]} {
    incr clock_gates
  }
}
set core [$block getCoreArea]
set placeable [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set placeable [expr {$placeable - double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

# timing: setup at the slow corner, hold at both
estimate_parasitics -placement
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set metrics [open $results/metrics.txt w]
puts $metrics [format "cells %d" $cells]
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
puts $metrics [format "spare_and_revision_cells %d" $spare_cells]
puts $metrics [format "spare_and_revision_area_um2 %.1f" $spare_area]
puts $metrics [format "placeable_core_um2 %.1f" $placeable]
puts $metrics [format "utilization_pct %.1f" [expr {100 * $cell_area / $placeable}]]
puts $metrics [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $metrics [format "scan_flops %d" $scan_flops]
puts $metrics [format "clock_gates %d" $clock_gates]
puts $metrics [format "setup_wns_slow_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
puts $metrics [format "setup_tns_slow_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $metrics [format "hold_wns_slow_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow min]}]]
puts $metrics [format "hold_wns_fast_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
puts $metrics [format "hold_tns_fast_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]
close $metrics
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} > $results/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} > $results/hold_paths.txt
