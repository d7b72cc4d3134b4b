set results $::env(FLOW_RESULTS)
set top $::env(FLOW_TOP)
set side $::env(CHECK_SIDE)
set_thread_count $::env(CHECK_THREADS)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# design
if {$side eq "routed"} {
  read_verilog $::env(CHECK_NETLIST)
  link_design $top
} elseif {$side eq "view"} {
  read_liberty $::env(CHECK_VIEW)
  set cells [get_lib_cells */$top]
  if {[llength $cells] != 1} {
    error "[llength $cells] cells named $top in $::env(CHECK_VIEW)"
  }

  # wrapper with the view's own port names
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
      dict set widths $name [expr {$index + 1}]
    }
    dict set directions $name [get_property $pin direction]
  }
  set wrapper $results/${top}_view.v
  set out [open $wrapper w]
  puts $out "module ${top}_view ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $out "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
  puts $out "  $top u_view ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ${top}_view
} else {
  error "CHECK_SIDE is routed or view, not $side"
}

# constraints
# ::clock_tree_built stays unset, so every port delay counts from the clock's edge at the clk pin. The
# routed side would otherwise take its delays from a register's arrival, which the wrapper has no
# register for. The free inputs are timed as the views were written.
read_sdc $::env(CHECK_SDC)
foreach port $::env(FLOW_FREE_INPUTS) {
  unset_case_analysis [get_ports $port]
  set_input_delay -clock $::env(FLOW_CLOCK) 0 [get_ports $port]
}
set_propagated_clock [all_clocks]

# parasitics
# A driver without parasitics fails the check, unless its net has no load.
if {$side eq "routed"} {
  read_spef $::env(CHECK_SPEF)
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach word [regexp -all -inline {\S+} $annotation] {
    set pins [get_pins -quiet $word]
    if {![llength $pins]} {
      set pins [get_ports -quiet $word]
    }
    if {![llength $pins]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $word
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
  }
}

# figures
# A slack that is not a number (no path) is written as none.
proc slack_figure {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.2f $value]
  }
  return none
}

# every clock that enters at a port, as {port clock}
set clock_ports [dict create]
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  if {[llength [get_ports -quiet $source]]} {
    dict set clock_ports $source [get_name $clock]
  }
}

# An input's figures are taken at timing checks and ports only. A max delay from a port also ends paths
# at pins that case analysis leaves without a check (the top's reset bypass muxes), and a view has no
# such pin. The enables of clock gates have checks of their own, which the view holds as well.
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"] \
  -filter "direction == input && is_clock == 0"]
set check_pins [concat [all_registers -data_pins] [all_registers -async_pins] $gate_pins [all_outputs]]
# the worst path of each path group comes back, so the least slack among them is taken
proc input_slack {port side} {
  set slacks [lmap path [find_timing_paths -from $port -to $::check_pins -path_delay $side] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return none
  }
  return [slack_figure [tcl::mathfunc::min {*}$slacks]]
}

set figures [open $results/figures.txt w]
puts $figures "# port direction setup_slack_ps hold_slack_ps"
foreach port [get_ports *] {
  if {[dict exists $clock_ports [get_full_name $port]]} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set setup [input_slack $port max]
    set hold [input_slack $port min]
  } else {
    set setup [slack_figure [get_property $port slack_max]]
    set hold [slack_figure [get_property $port slack_min]]
  }
  puts $figures [format "%s %s %s %s" [get_full_name $port] $direction $setup $hold]
}

# the clock pins' own checks
# The view gives each clock pin a minimum period, the worst setup between registers of that clock
# inside, and a minimum pulse width; the routed side gives the same two from its registers and clock
# pins. Rows are read by pin, since the reports sort the pins of all clocks together.
proc table_rows {text} {
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)(?:\s+\((?:low|high)\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s*(?:\((?:MET|VIOLATED)\))?\s*$} \
      $line -> pin slack]} {
      lappend rows $pin $slack
    }
  }
  return $rows
}

# pulse width slack of the worst pin that each clock reaches
proc width_slacks {clocks} {
  with_output_to_variable text {report_check_types -min_pulse_width -digits 3 -max_count 1000000}
  set worst [dict create]
  foreach {name slack} [table_rows $text] {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
      error "pulse width check on $name, which names no pin"
    }
    foreach clock [get_property [lindex $pins 0] clocks] {
      set clock [get_name $clock]
      if {$clock in $clocks && ![dict exists $worst $clock]} {
        dict set worst $clock $slack
      }
    }
    if {[dict size $worst] == [llength $clocks]} {
      break
    }
  }
  return $worst
}

set period_slacks [dict create]
if {$side eq "routed"} {
  dict for {port clock} $clock_ports {
    with_output_to_variable text {
      report_checks -path_delay max -from [all_registers -clock_pins -clock $clock] \
        -to [all_registers -data_pins -clock $clock] -format slack_only -digits 3
    }
    if {[regexp -line "^\\s*$clock\\s+(-?\[0-9.\]+)" $text -> slack]} {
      dict set period_slacks $clock $slack
    }
  }
} else {
  with_output_to_variable text {report_check_types -min_period -digits 3 -max_count 1000}
  foreach {pin slack} [table_rows $text] {
    set port [lindex [split $pin /] end]
    if {[dict exists $clock_ports $port]} {
      dict set period_slacks [dict get $clock_ports $port] $slack
    }
  }
}

# The views cannot hold the clock reconvergence credit of a pulse width check. Where the level's clock
# tree makes that credit larger than the check's limit, CHECK_WIDTH_CREDIT=remove takes the routed
# pulse widths without it.
if {[info exists ::env(CHECK_WIDTH_CREDIT)] && $::env(CHECK_WIDTH_CREDIT) eq "remove"} {
  set ::sta_crpr_enabled 0
}
set width_slacks [width_slacks [dict values $clock_ports]]

dict for {port clock} $clock_ports {
  if {![dict exists $period_slacks $clock]} {
    error "no register-to-register or minimum period slack of $clock"
  }
  if {![dict exists $width_slacks $clock]} {
    error "no pulse width slack of $clock"
  }
  puts $figures [format "%s clock %.2f %.2f" $port [dict get $period_slacks $clock] [dict get $width_slacks $clock]]
}
close $figures
puts "wrote $results/figures.txt"
