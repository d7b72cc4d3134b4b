# the tree is built, so the constraints count the port budgets from it
set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -verbose
estimate_parasitics -global_routing

# repair on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/congestion.rpt
write_guides $results/$::env(FLOW_TOP).guide
estimate_parasitics -global_routing

# cells and thresholds
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# clock arrival at every register at the slow corner
# Each arrival is taken midway between the early and the late reading, which takes the derates out.
set arrivals {}
set latest_derated 0.0
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp "\\($::env(FLOW_CLOCK) \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [expr {($early + $late) / 2}]
  set latest_derated [expr {max($latest_derated, $late)}]
}
set arrivals [lsort -real $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set metrics [open $results/metrics.txt w]
puts $metrics [format "cells %d" $cells]
puts $metrics [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $metrics [format "clock_registers %d" [llength $arrivals]]
puts $metrics [format "clock_arrival_min_ps %.1f" $earliest]
puts $metrics [format "clock_arrival_max_ps %.1f" $latest]
puts $metrics [format "clock_arrival_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $metrics [format "clock_skew_ps %.1f" [expr {$latest - $earliest}]]
puts $metrics [format "clock_arrival_max_late_ps %.1f" $latest_derated]
puts $metrics [format "setup_wns_slow_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
puts $metrics [format "setup_tns_slow_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $metrics [format "setup_wns_fast_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $fast max]}]]
puts $metrics [format "hold_wns_slow_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow min]}]]
puts $metrics [format "hold_wns_fast_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
puts $metrics [format "hold_tns_fast_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]
close $metrics
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} > $results/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} > $results/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/electrical.txt

write_db $results/$::env(FLOW_TOP).odb
write_def $results/$::env(FLOW_TOP).def
