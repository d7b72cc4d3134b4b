# Holds a placed database to the rules of the continuous integration. Every check writes one line to
# checks.txt, and the script ends with an error if any fails; the log of this session is searched for
# constraints that matched nothing afterwards.
source flow/common/open.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $results/checks.txt w]
set failed 0

proc result {name faults detail} {
  global report failed
  if {$faults == 0} {
    puts $report "PASS $name"
  } else {
    puts $report "FAIL $name: $detail"
    incr failed
  }
}

# unconstrained endpoints, and inputs, outputs and registers without a clock or delay
report_worst_slack -max > $results/worst_slack.txt
check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $results/check_setup.txt
set text [string trim [read [set channel [open $results/check_setup.txt]]]]
close $channel
result constrained [string length $text] [lindex [split $text \n] 0]

# macros: placed and fixed, inside the core, on the manufacturing grid and clear of each other
set grid [expr {[[ord::get_db_tech] hasManufacturingGrid] ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
result macros [llength $faults] [join [lrange $faults 0 4] ", "]

# supplies: every supply pin on a supply net, and each supply net's grid in one piece
# The grid is judged by its own shapes, since cells before detailed placement do not touch the rails.
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -floorplanning -net [$net getName] -error_file $results/grid_[$net getName].txt} message]} {
    lappend faults "[$net getName] grid: $message"
  }
}
result supplies [llength $faults] "[llength $faults] unconnected, first [join [lrange $faults 0 4] {, }]"

close $report
if {$failed} {
  error "$failed checks failed, see $results/checks.txt"
}
