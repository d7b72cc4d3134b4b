read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
write_verilog $::env(EQUIV_NETLIST)

# candidate without the removed ports
set removed {}
foreach bterm [$block getBTerms] {
  foreach port $::env(EQUIV_REMOVED_PORTS) {
    if {[$bterm getName] eq $port || [string match "$port\\\[*\\\]" [$bterm getName]]} {
      lappend removed $bterm
    }
  }
}
if {[llength $removed] == 0} {
  error "no port matches $::env(EQUIV_REMOVED_PORTS)"
}
foreach bterm $removed {
  odb::dbBTerm_destroy $bterm
}
write_verilog $::env(EQUIV_CANDIDATE)
