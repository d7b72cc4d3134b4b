source flow/rls_top/settings.tcl
set results $::env(FLOW_RESULTS)

# the tree is built, so the constraints count the port budgets from it
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/rls_top/timing.tcl
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -verbose
estimate_parasitics -global_routing

# repair on the global routes
# Logic and pins are kept for the equivalence check, as in placement.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/congestion.rpt
write_guides $results/$::env(FLOW_TOP).guide
estimate_parasitics -global_routing

# cells and thresholds
set block [ord::get_db_block]
set cells 0
set slvt 0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  foreach pattern {clkbuf* axi_clk_delay* sram_clock*} {
    if {[string match $pattern [$inst getName]]} {
      incr clock_buffers
    }
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

# clock arrival by group
# Each arrival is taken midway between the early and the late reading, which takes the derates out.
# A register belongs to the clock that reaches it in this mode. Clock gates are part of the tree and
# are left out, and a tile's registers are reached at its clk pin plus the insertion that its views
# were given.
proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach clock {core_clk axi_clk} {
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      return [list $clock [expr {($early + $late) / 2}]]
    }
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

set groups {}
foreach pin [all_registers -clock_pins] {
  set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    dict lappend groups [lindex [arrival $pin slow] 0]_registers $pin
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    set group tile_pins
  } elseif {$master in [list $history_master $checkpoint_master]} {
    set group sram_pins
  } else {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    dict lappend groups $group $pin
  }
}
if {[llength [dict get $groups tile_pins]] != 8 || [llength [dict get $groups sram_pins]] != 9} {
  error "expected 8 tile and 9 SRAM clock pins"
}

set metrics [open $results/metrics.txt w]
puts $metrics [format "cells %d" $cells]
puts $metrics [format "clock_buffers %d" $clock_buffers]
puts $metrics [format "hold_buffers %d" $hold_buffers]
puts $metrics [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
# The tile's own insertion is read from its timing view of each corner: the mean of its shortest and
# longest clock tree path, rising, at 20 ps of clock slew.
proc tile_clock_latency {libs} {
  set lib [lsearch -inline $libs */rls_tile_*.lib]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set paths {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \x7b\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
      error "no $kind clock tree path in $lib"
    }
    set pattern [format {lu_table_template\(%s\) \x7b[^\x7d]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      error "no template $template in $lib"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    for {set point 1} {$point < [llength $slews] - 1 && [lindex $slews $point] < 20.0} {incr point} {}
    set low [lindex $slews [expr {$point - 1}]]
    set high [lindex $slews $point]
    set share [expr {(20.0 - $low) / ($high - $low)}]
    lappend paths [expr {[lindex $delays [expr {$point - 1}]] + $share * ([lindex $delays $point] - [lindex $delays [expr {$point - 1}]])}]
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}

foreach scene {slow fast} {
  set latency [tile_clock_latency $::env(MACRO_[string toupper $scene]_LIBS)]
  puts $metrics [format "tile_clock_latency_%s_ps %.1f" $scene $latency]
  set block_arrivals {}
  foreach group {core_clk_registers axi_clk_registers sram_pins tile_pins} {
    set arrivals [lsort -real [lmap pin [dict get $groups $group] {lindex [arrival $pin $scene] 1}]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $metrics [format "clock_%s_%s_count %d" $group $scene [llength $arrivals]]
    puts $metrics [format "clock_%s_%s_ps %.1f %.1f %.1f" $group $scene [lindex $arrivals 0] [lindex $arrivals end] $mean]
    if {$group eq "tile_pins"} {
      set arrivals [lmap value $arrivals {expr {$value + $latency}}]
      puts $metrics [format "clock_tile_registers_%s_ps %.1f %.1f %.1f" $scene [lindex $arrivals 0] [lindex $arrivals end] [expr {$mean + $latency}]]
    }
    if {$group ne "axi_clk_registers"} {
      lappend block_arrivals {*}$arrivals
    }
  }
  set block_arrivals [lsort -real $block_arrivals]
  puts $metrics [format "clock_core_skew_%s_ps %.1f" $scene [expr {[lindex $block_arrivals end] - [lindex $block_arrivals 0]}]]
}

# timing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $metrics [format "setup_wns_slow_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
puts $metrics [format "setup_tns_slow_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $metrics [format "setup_wns_fast_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $fast max]}]]
puts $metrics [format "hold_wns_slow_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow min]}]]
puts $metrics [format "hold_wns_fast_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
puts $metrics [format "hold_tns_fast_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]
close $metrics
report_clock_latency -scenes slow -include_internal_latency > $results/clock_latency.txt
report_clock_skew -scenes slow -include_internal_latency > $results/clock_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} > $results/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} > $results/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/electrical.txt

write_db $results/$::env(FLOW_TOP).odb
write_def $results/$::env(FLOW_TOP).def
