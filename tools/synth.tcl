set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# design
read_rtl -top $top {*}$::env(SYNTH_FILES)
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}

# rules for the equivalence check and sign-off's register matching
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules are kept only to name the cells: logic is optimised across their borders, and the flat netlist
# names each gate by its module's path, which the floorplan's placement guides query.
# Modules that a level names (WHOLE_MODULES) keep their borders, so that no logic from outside is grouped
# into them.
set_keep_hierarchy -all -across {*}$::env(SYNTH_WHOLE_MODULES)

# layout estimate
# The leakiest twin of each cell counts as this much larger, which holds the SLVT share down. A level
# may also give the late derate of its constraints and the share of the period to aim at, since the
# estimate sees neither the derate nor the wires that placement adds.
set figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
if {[info exists ::env(SYNTH_DERATE)]} {
  lappend figures derate $::env(SYNTH_DERATE)
}
if {[info exists ::env(SYNTH_PERIOD_SHARE)]} {
  lappend figures aim $::env(SYNTH_PERIOD_SHARE)
}
set_layout_estimate -figures $figures

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
if {[file exists tools/hooks/${top}_synth.sdc]} {
  read_sdc tools/hooks/${top}_synth.sdc
}

# Spare cells and the metal revision's tie cells are instantiated in the RTL and drive nothing, or
# nothing that synthesis may fold: they stay as placed, with their nets.
set kept_cells [get_cells -quiet {u_spare_*/* u_revision/*}]
puts "kept cells: [llength $kept_cells]"
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
  set_dont_touch [get_nets -quiet {revision[*]}]
  puts "kept nets: [llength [get_nets -quiet {revision[*]}]]"
}

synthesize -stages $out/stages
write_hints $out/hints

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
