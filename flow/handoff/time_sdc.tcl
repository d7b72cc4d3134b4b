set results $::env(FLOW_RESULTS)
set top $::env(FLOW_TOP)

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $top

# The parasitics are read before the constraints, as in sign-off, because the project's constraints
# choose the reference register of their budgets on the extracted clock tree while they are read.
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_CONSTRAINTS)
set_propagated_clock [all_clocks]

# reference registers
# The register that each budget clock counts from at this corner under the project's constraints,
# which the delivered file of this corner names.
if {[info commands at_mean_arrival] ne ""} {
  set references [open $results/references.txt w]
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    if {[llength $words] == 4} {
      puts $references "[get_name $clock] [get_full_name [lindex $words 3]]"
    }
  }
  close $references
}

# A slack that is not a number (no path) is written as none.
proc slack_figure {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.3f $value]
  }
  return none
}

# worst slack of the paths from an input or to an output, one path per group
proc port_slack {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks [lmap path [find_timing_paths $direction $port -path_delay $side] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return none
  }
  return [slack_figure [tcl::mathfunc::min {*}$slacks]]
}

# worst slack of each path group
proc group_slacks {side} {
  with_output_to_variable text [list report_checks -path_delay $side -format slack_only -digits 3]
  set slacks [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s*$} $line -> group slack]} {
      dict set slacks $group [slack_figure $slack]
    }
  }
  return $slacks
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

set figures [open $results/figures.txt w]
puts $figures "# kind name setup_slack_ps hold_slack_ps"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $clock_sources} {
    puts $figures "port $name [port_slack $port max] [port_slack $port min]"
  }
}
set setup [group_slacks max]
set hold [group_slacks min]
foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set figure [list group $group]
  foreach slacks [list $setup $hold] {
    lappend figure [expr {[dict exists $slacks $group] ? [dict get $slacks $group] : "none"}]
  }
  puts $figures [join $figure]
}
close $figures
puts "wrote $results/figures.txt"
