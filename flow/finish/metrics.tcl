# Figures of a routed level, written to $results/metrics.txt: cells and thresholds, the clock's arrival
# at every register at both corners, slack at both corners, and the limits.

proc drc_marker_count {file} {
  if {![file exists $file]} {
    error "no check report $file"
  }
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    }
  }
  close $in
  return $count
}

set block [ord::get_db_block]
set cells 0
set spare_cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[regexp {^(u_spare_|u_revision[./])} [$inst getName]]} {
    incr spare_cells
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set metrics [open $results/metrics.txt w]
puts $metrics [format "cells %d" $cells]
puts $metrics [format "spare_and_revision_cells %d" $spare_cells]
puts $metrics [format "cells_without_spares %d" [expr {$cells - $spare_cells}]]
puts $metrics [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]

# Each arrival is taken midway between the early and the late reading, which takes the derates out;
# the latest late reading is given as well. Registers are grouped by the clock that reaches them, and
# the clock pins of macros, whose own insertion lies inside their views, form groups of their own.
foreach corner {slow fast} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set group [expr {[[$inst getMaster] isBlock] ? "${clock}_macro_pins" : "${clock}_registers"}]
    dict lappend groups $group [list [expr {($early + $late) / 2}] $late]
  }
  if {[dict size $groups] == 0} {
    error "no register clock pins"
  }
  foreach group [lsort [dict keys $groups]] {
    set arrivals [lsort -real [lmap entry [dict get $groups $group] {lindex $entry 0}]]
    set latest_derated [tcl::mathfunc::max {*}[lmap entry [dict get $groups $group] {lindex $entry 1}]]
    puts $metrics [format "clock_%s_%s_count %d" $group $corner [llength $arrivals]]
    puts $metrics [format "clock_%s_min_%s_ps %.1f" $group $corner [lindex $arrivals 0]]
    puts $metrics [format "clock_%s_max_%s_ps %.1f" $group $corner [lindex $arrivals end]]
    puts $metrics [format "clock_%s_mean_%s_ps %.1f" $group $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    puts $metrics [format "clock_%s_skew_%s_ps %.1f" $group $corner [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    puts $metrics [format "clock_%s_max_late_%s_ps %.1f" $group $corner $latest_derated]
  }
}

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $metrics [format "setup_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $metrics [format "setup_tns_%s_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $metrics [format "hold_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  puts $metrics [format "hold_tns_%s_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $metrics
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} > $results/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} > $results/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/electrical.txt
