source flow/rls_top/settings.tcl
set results $::env(FLOW_RESULTS)

source flow/common/open.tcl
source flow/rls_top/timing.tcl
set block [ord::get_db_block]

# srams off the tree
# The tree builder would put the SRAMs' clock gates on one macro tree with the tiles, balanced to the
# tiles' insertion and so clocking the SRAMs well ahead of the top's registers. Each gate's clock pin
# leaves the clock net here and joins the register tree once it stands.
set clock_net [[$block findBTerm $clock_pin] getNet]
set sram_pins {}
set gate_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $history_master $checkpoint_master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $clock_net} {
      continue
    }
    [$gate findITerm CLK] disconnect
    lappend sram_pins $iterm
    lappend gate_pins [$gate findITerm CLK]
  }
}
if {[llength $sram_pins] != 9} {
  error "expected 9 gated SRAM clock pins on [$clock_net getName], found [llength $sram_pins]"
}

# clock wires
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock tree
set tree_options {}
if {[file exists tools/hooks/cts.tcl]} {
  source tools/hooks/cts.tcl
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$tree_options
report_cts -out_file $results/cts.txt
source flow/common/spares.tcl
puts "spare and revision cells held: [hold_spares 1]"

# srams on the register tree
# Each SRAM's clock gates get a buffer of their own beside the leaf buffer of the core clock that is
# nearest to them, driven from the same net. The buffer is sized from the tree's cells and the gates
# from strong clock gates, so that the SRAM's clock pins are reached with that leaf's registers; a
# small gate on a 25 fF pin reached it up to 177 ps late. The SRAMs' 25 fF pins on the leaf itself had made those
# registers late, and a copy of a small leaf cell clocked them up to 60 ps late.
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc ungated {inst} {
  while {1} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set upstream NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    if {$upstream eq "NULL"} {
      return 0
    }
    if {[$upstream getBTerms] ne ""} {
      return [expr {$upstream eq $::clock_net}]
    }
    set driver [$upstream getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUFFERS)} {
    continue
  }
  set registers 1
  foreach load [$net getITerms] {
    if {$load ne $driver && ![[[$load getInst] getMaster] isSequential]} {
      set registers 0
    }
  }
  if {$registers && [ungated [$driver getInst]]} {
    lappend leaves [list [$driver getInst] {*}[lrange [$driver getAvgXY] 1 2]]
  }
}

set sram_buffers {}
foreach sram [lsort -unique [lmap iterm $sram_pins {$iterm getInst}]] {
  set pins {}
  set clock_pins {}
  set x 0
  set y 0
  foreach iterm $sram_pins gate_pin $gate_pins {
    if {[$iterm getInst] eq $sram} {
      lassign [$gate_pin getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      lappend pins $gate_pin
      lappend clock_pins [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    }
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  lassign [lindex [lsort -real -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]
  }]] 0] distance leaf
  set parent [[$leaf findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $parent
  }
  set loads [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set buffer [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_clock -net_name sram_clock]
  lappend sram_buffers $buffer

  set register [lindex [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }] 0]
  set aim [arrival [get_pins [[$register getInst] getName]/[[$register getMTerm] getName]] core_clk]
  set gates [lmap iterm $pins {$iterm getInst}]
  set best {}
  foreach gate_cell $sram_gate_cells {
    foreach gate $gates {
      replace_cell $gate $gate_cell
    }
    foreach cell $::env(CTS_BUFFERS) {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set miss [expr {abs([arrival [lindex $clock_pins 0] core_clk] - $aim)}]
      if {$best eq "" || $miss < [lindex $best 2]} {
        set best [list $gate_cell $cell $miss]
      }
    }
  }
  foreach gate $gates {
    replace_cell $gate [lindex $best 0]
  }
  replace_cell $buffer [lindex $best 1]
  lappend sram_buffers {*}$gates
  puts [format "%s beside %s, %.1f um from it, gated by %s on %s within %.1f ps of its registers" [$sram getName] \
    [$leaf getName] [ord::dbu_to_microns $distance] {*}$best]
}
estimate_parasitics -placement
set_dont_touch $sram_buffers

# constraints against the built tree
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/rls_top/timing.tcl
foreach port $::env(FLOW_FREE_INPUTS) {
  unset_case_analysis [get_ports $port]
  set_input_delay {*}[at_mean_arrival $::env(FLOW_CLOCK)] 0 [get_ports $port]
}
set_propagated_clock [all_clocks]

# axi clock balanced at its mux
# The tree builder balances the clock mux's clk input against the core registers, but the axi_clk
# input, which clocks the AXI registers in functional mode, gets only the port's buffer and reaches the
# mux about 200 ps earlier. Tree buffers are chained in front of that input until it is reached with
# the clk input, so that the two synchronous domains are clocked together in either mode. The chain is
# kept from repair, which would otherwise take hand-placed buffers out again.
set axi_input NULL
set net [[$block findBTerm axi_clk] getNet]
while {$axi_input eq "NULL" && $net ne "NULL"} {
  set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $loads] != 1} {
    error "axi_clk net [$net getName] has [llength $loads] loads ahead of its mux"
  }
  set inst [[lindex $loads 0] getInst]
  if {[[$inst getMaster] getName] in $::env(CTS_BUFFERS)} {
    set net [[$inst findITerm Y] getNet]
  } else {
    set axi_input [lindex $loads 0]
  }
}
set mux [$axi_input getInst]
set axi_pin [get_pins [$mux getName]/[[$axi_input getMTerm] getName]]
set clk_pin {}
foreach pin [get_pins -of_objects [get_cells [$mux getName]] -filter "direction == input"] {
  with_output_to_variable text {report_arrival -scene slow $pin}
  if {[string match "*(core_clk ^)*" $text]} {
    set clk_pin $pin
  }
}
set target [arrival $clk_pin core_clk]
set reached [arrival $axi_pin axi_clk]
lassign [$mux getLocation] mux_x mux_y
set step 0.0
set chain {}
while {$reached + $step / 2 < $target} {
  if {[llength $chain] == 40} {
    error "axi_clk still reaches [get_full_name $axi_pin] [format %.1f [expr {$target - $reached}]] ps early"
  }
  lappend chain [insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [list $axi_pin] \
    -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]] \
    -buffer_name axi_clk_delay -net_name axi_clk_delay]
  estimate_parasitics -placement
  set before $reached
  set reached [arrival $axi_pin axi_clk]
  set step [expr {$reached - $before}]
}
if {[llength $chain] > 0} {
  set_dont_touch $chain
}
puts [format "axi_clk reaches %s at %.1f ps through %d delay buffers, clk at %.1f ps" \
  [get_full_name $axi_pin] $reached [llength $chain] $target]
report_clock_latency -scenes slow -include_internal_latency > $results/clock_latency_built.txt
report_clock_skew -scenes slow -include_internal_latency > $results/clock_skew_built.txt

# timing repair at both corners
# Logic and pins are kept for the equivalence check, as in placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# legal placement
detailed_placement
check_placement

source flow/common/report.tcl
report_clock_latency -scenes slow -include_internal_latency > $results/clock_latency.txt
report_clock_skew -scenes slow -include_internal_latency > $results/clock_skew.txt
write_db $results/$::env(FLOW_TOP).odb
write_def $results/$::env(FLOW_TOP).def
