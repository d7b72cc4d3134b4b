set results $::env(FLOW_RESULTS)
set top $::env(FLAT_TOP)
set tile $::env(FLAT_TILE)
set hierarchy $::env(FLAT_HIERARCHY)

# the stand-alone timer takes its threads on its command line
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(CHECK_THREADS)
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# design
# The flat side links the tile's own netlist under every tile instance. The view side takes the
# tile's Liberty view instead, as the top's own flow and sign-off do. The tile alone is timed under
# its own constraints for the register-to-register figures inside a tile.
if {$hierarchy eq "alone"} {
  read_verilog $::env(FLAT_TILE_NETLIST)
  link_design $tile
  set tiles {}
} else {
  read_verilog $::env(FLAT_TOP_NETLIST)
  if {$hierarchy eq "flat"} {
    read_verilog $::env(FLAT_TILE_NETLIST)
  } elseif {$hierarchy eq "view"} {
    read_liberty $::env(FLAT_TILE_VIEW)
  } else {
    error "FLAT_HIERARCHY is flat, view or alone, not $hierarchy"
  }
  link_design $top
  set tiles [get_cells -filter "ref_name == $tile"]
  if {![llength $tiles]} {
    error "no instance of $tile in $top"
  }
}

# parasitics
# The parasitics are read before the constraints, as in sign-off, because the port budgets count
# from the register nearest the mean clock arrival, which the constraints choose while they are
# read. Read the other way round, the flat and view sides chose registers 10.9 ps apart.
# Without a SPEF of the top, the top's nets are left without parasitics on both sides alike.
set top_spef $::env(FLAT_TOP_SPEF)
if {$hierarchy eq "alone"} {
  set top_spef $::env(FLAT_TILE_SPEF)
}
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$hierarchy eq "flat"} {
  foreach instance $tiles {
    read_spef -path [get_full_name $instance] $::env(FLAT_TILE_SPEF)
  }
}

# constraints
# The flat side would count its port budgets from the register nearest the mean arrival of all its
# registers, the tiles' among them, where the view side sees only the top's own: in release 1.1 the two
# means lay 13.1 ps apart at SS, and every path to a top port differed by that shift, which says nothing
# of the views. The flat side therefore takes the register that the view side took for each clock, and
# the constraints are read from a copy in which at_mean_arrival returns it.
set ::clock_tree_built 1
set constraints [expr {$hierarchy eq "alone" ? $::env(FLAT_TILE_SDC) : $::env(FLAT_SDC)}]
if {$hierarchy eq "flat"} {
  set view_figures [open $::env(FLAT_VIEW_FIGURES)]
  while {[gets $view_figures line] >= 0} {
    if {[lindex $line 0] eq "reference"} {
      set ::flat_reference([lindex $line 1]) [lindex $line 2]
    }
  }
  close $view_figures
  if {![array exists ::flat_reference]} {
    error "no reference register in $::env(FLAT_VIEW_FIGURES)"
  }
  set source [open $constraints]
  set copy [open $results/constraints.sdc w]
  set sourced 0
  while {[gets $source line] >= 0} {
    puts $copy $line
    if {[string match "source *" $line]} {
      incr sourced
      puts $copy {rename at_mean_arrival ::clock_arrival::own_choice}
      puts $copy {proc at_mean_arrival {clock} {
  if {![info exists ::flat_reference($clock)]} {
    return [::clock_arrival::own_choice $clock]
  }
  set pin [get_pins [string map {\[ \\[ \] \\]} $::flat_reference($clock)]]
  if {[llength $pin] != 1} {
    error "the view side's reference $::flat_reference($clock) names [llength $pin] pins on the flat side"
  }
  set ::clock_arrival::chosen($clock,$::flat_reference($clock)) $pin
  return [list -clock $clock -reference_pin $pin]
}}
    }
  }
  close $source
  close $copy
  if {$sourced != 1} {
    error "$constraints sources $sourced files, where the flat side expects the one that defines at_mean_arrival"
  }
  set constraints $results/constraints.sdc
}
read_sdc $constraints
set_propagated_clock [all_clocks]
set chosen {}
if {[array exists ::clock_arrival::chosen]} {
  set chosen [array get ::clock_arrival::chosen]
}

# A driver with loads but no parasitics fails the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set tile_names [lmap instance $tiles {get_full_name $instance}]
foreach word [regexp -all -inline {\S+} $annotation] {
  set pins [get_pins -quiet $word]
  if {[llength $pins]} {
    set net [get_nets -quiet -of_objects $pins]
  } elseif {[llength [get_ports -quiet $word]]} {
    set net [get_nets -quiet $word]
  } else {
    continue
  }
  if {$top_spef eq "" && [lindex [split $word /] 0] ni $tile_names} {
    continue
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $word
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
}

# crossing figures
# Paths across a tile's edge are taken by the edge pin they pass: the worst path through the leaf
# pins beyond it, which only paths through that pin reach. An input's leaf pins are the loads
# inside its tile, an output's are the loads outside, down into the next tile where the link leads
# there.
proc inside_loads {pin} {
  set net [get_nets -quiet [get_full_name $pin]]
  if {![llength $net]} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc outside_loads {pin} {
  set loads {}
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {$other eq $pin || [get_property $other direction] ne "input"} {
      continue
    }
    if {[get_property [get_cells -of_objects $other] is_hierarchical]} {
      lappend loads {*}[inside_loads $other]
    } else {
      lappend loads $other
    }
  }
  return $loads
}

# the far side of an edge pin: between two tiles, or the top
proc link_kind {pin tiles} {
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {$other ne $pin && [get_cells -of_objects $other] in $tiles} {
      return between
    }
  }
  return [expr {[get_property $pin direction] eq "input" ? "into" : "out_of"}]
}

# A pin's own slack is not used. With clock reconvergence pessimism removal the stand-alone timer
# carries the credit of a register's worst path back to every pin before it, which put a top-to-tile
# path 24 ps above its own slack where another path was worse at the same register.
proc worst {pins side} {
  set worst ""
  if {[llength $pins]} {
    foreach end [find_timing_paths -through $pins -path_delay $side] {
      set slack [get_property $end slack]
      if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

# register-to-register paths inside one tile, the tile alone taken with an empty prefix
proc inside_worst {prefix side} {
  set starts {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $prefix* [get_full_name $pin]]} {
      lappend starts $pin
    }
  }
  set worst ""
  if {[llength $starts]} {
    foreach end [find_timing_paths -from $starts -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {[string match $prefix*/* [get_full_name [get_property $end endpoint]]]
          && [string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

set side $::env(FLAT_SIDE)
set figure [expr {$side eq "max" ? "setup" : "hold"}]
set figures [open $results/figures.txt w]
puts $figures "# key kind figure slack_ps"
set whole [sta::worst_slack -$side]
puts "worst $figure slack of all paths [format %.2f $whole]"

if {$hierarchy eq "alone"} {
  puts $figures [format "%s inside %s %s" $tile $figure [inside_worst "" $side]]
}
foreach instance $tiles {
  if {$hierarchy eq "flat"} {
    puts $figures [format "%s inside %s %s" [get_full_name $instance] $figure \
      [inside_worst [get_full_name $instance]/ $side]]
  }
}

# edge pins
set boundary ""
foreach instance $tiles {
  set prefix [string length [get_full_name $instance]/]
  foreach pin [get_pins -of_objects $instance] {
    if {[string range [get_full_name $pin] $prefix end] in $::env(FLAT_TILE_CLOCKS)} {
      continue
    }
    set kind [link_kind $pin $tiles]
    if {$hierarchy eq "view"} {
      set leaves [list $pin]
    } elseif {[get_property $pin direction] eq "input"} {
      set leaves [inside_loads $pin]
    } else {
      set leaves [outside_loads $pin]
    }
    set slack [worst $leaves $side]
    if {$slack ne "none" && ($boundary eq "" || $slack < $boundary)} {
      set boundary $slack
    }
    puts $figures [format "%s %s %s %s" [get_full_name $pin] $kind $figure $slack]
  }
}

# top and crossing paths
# On the views every path starts and ends outside the tiles or crosses an edge. The flat side takes
# the edge figures and the worst path of every endpoint outside the tiles, since a path ending there
# either stays in the top or leaves a tile through an edge pin.
if {$hierarchy eq "flat"} {
  set tile_names [lmap instance $tiles {get_full_name $instance}]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[lindex [split $endpoint /] 0] ni $tile_names
        && [string is double -strict $slack] && abs($slack) < 1e20 && ($boundary eq "" || $slack < $boundary)} {
      set boundary $slack
    }
  }
} elseif {$hierarchy eq "view"} {
  set boundary $whole
}
if {$hierarchy ne "alone"} {
  if {$boundary ne ""} {
    set boundary [format %.2f $boundary]
  }
  puts $figures [format "worst boundary %s %s" $figure [expr {$boundary eq "" ? "none" : $boundary}]]
}

# where the port budgets count from
# The registers the constraints chose while they were read. The flat side counts the tiles'
# registers into the mean, so paths from and to the top's ports can differ by the shift.
foreach {key pin} $chosen {
  set clock [lindex [split $key ,] 0]
  puts $figures [format "reference %s %s %.2f" $clock [get_full_name $pin] [mean_clock_arrival $clock]]
}
close $figures
puts "wrote $results/figures.txt"

# the worst endpoints, for the log
report_checks -path_delay $side -group_path_count 5 -format end
