source flow/common/open.tcl

# clock wires
# The platform's estimate of a clock wire (51 ohm/um) is that of the lowest layers. The tree runs on
# M4 and M5, so it is estimated on M5 (19 ohm/um), which the router gives the long clock nets.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock tree
# Limits on skew and slew are options of the tool's own, which its hook adds.
set tree_options {}
if {[file exists tools/hooks/cts.tcl]} {
  source tools/hooks/cts.tcl
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$tree_options
report_cts -out_file $results/cts.txt
source flow/common/spares.tcl
puts "spare and revision cells held: [hold_spares 1]"

# leaf sizes
# The tree builder sizes each leaf to its slew aim on estimated wires. Routing then added up to 18 ps
# at the far registers of the smallest leaves, those of the storage slots above all, so a leaf of the
# smallest size whose registers see more than CTS_LEAF_SLEW at the slow corner takes the next size.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set smallest [lindex $::env(CTS_BUFFERS) 0]
set next_size [lindex $::env(CTS_BUFFERS) 1]
set resized 0
foreach inst [get_cells -quiet clkbuf_leaf_*] {
  if {[get_property $inst ref_name] ne $smallest} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/Y]] -filter "direction == input"]
  set worst [tcl::mathfunc::max 0 {*}[lmap pin $loads {get_property $pin slew_max}]]
  if {$worst > $::env(CTS_LEAF_SLEW)} {
    replace_cell $inst $next_size
    incr resized
  }
}
puts "leaves of $smallest taken to $next_size: $resized"

# constraints against the built tree
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach port $::env(FLOW_FREE_INPUTS) {
  unset_case_analysis [get_ports $port]
  set_input_delay {*}[at_mean_arrival $::env(FLOW_CLOCK)] 0 [get_ports $port]
}
set_propagated_clock [all_clocks]

# timing repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# legal placement
detailed_placement
check_placement

source flow/common/report.tcl
report_clock_latency -scenes slow > $results/clock_latency.txt
report_clock_skew -scenes slow > $results/clock_skew.txt
write_db $results/$::env(FLOW_TOP).odb
write_def $results/$::env(FLOW_TOP).def
