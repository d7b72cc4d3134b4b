set_thread_count $::env(FLOW_THREADS)

# technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# corners
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

# design
if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
  read_verilog $::env(FLOW_INPUT)
  link_design $::env(FLOW_TOP)
} else {
  read_db $::env(FLOW_INPUT)
}

# constraints
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC)
set_dont_use $::env(DONT_USE)

# The functional constraints hold scan_en low. Layout frees it and times it at the core clock, so that
# it gets a port buffer and a buffer tree, and shift paths keep their hold repair; sign-off's modes hold
# it by case analysis again.
foreach port $::env(FLOW_FREE_INPUTS) {
  unset_case_analysis [get_ports $port]
  set_input_delay {*}[at_mean_arrival $::env(FLOW_CLOCK)] 0 [get_ports $port]
}

set results $::env(FLOW_RESULTS)
