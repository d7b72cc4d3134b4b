source flow/common/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set top $::env(FLOW_TOP)

# Every new cell and every net whose pins change gets the property eco, which the later steps read.
proc mark {object} {
  if {[odb::dbBoolProperty_find $object eco] eq "NULL"} {
    odb::dbBoolProperty_create $object eco 1
  }
}

proc output_of {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin drives no net"
  }
  mark $net
  return $net
}

# A net takes the name of the gate that drives it with _net added, because a netlist reader refuses a
# net and a cell of one name.
proc new_net {name} {
  set net [odb::dbNet_create $::block "u_register_file.eco_${name}_net"]
  mark $net
  return $net
}

# a cell of the given master whose pins join the given nets
proc cell {master name connections} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  mark $inst
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc gate {master name connections} {
  return [cell $master "u_register_file.eco_$name" $connections]
}

# signals of release 1.1, as the outputs of their registers, which hold them inverted
set empty_n [output_of {buffer_empty_status$_DFF_P_} QN]
set in_reset [output_of {u_axi_slave.register_file_rst_n$_DFF_P_} QN]
set core_rst_n [output_of u_core_reset_sync.u_bypass Y]
set held_request_n [output_of {u_register_file.held_request$_SDFF_PP0_} QN]
set acknowledge_n [output_of {u_register_file.acknowledge$_SDFF_PP0_} QN]
set held_write_n [output_of {u_register_file.held_write$_DFF_P_} QN]
set held_strobe_0_n [output_of {u_register_file.held_strobe[0]$_DFF_P_} QN]
set held_data_5_n [output_of {u_register_file.held_data[5]$_DFF_P_} QN]
for {set bit 0} {$bit < 10} {incr bit} {
  set address_n($bit) [output_of "u_register_file.held_address\[$bit\]\$_DFF_P_" QN]
}

# New registers, with the names that synthesis gives them. The database keeps the brackets of a
# name read from the netlist escaped, and so do these.
set flop SDFHx1_ASAP7_75t_R
proc register {name} {
  set inst [cell $::flop "u_register_file.[string map {\[ \\\[ \] \\\]} $name]\$_DFF_P_" {}]
  set output [odb::dbNet_create $::block "u_register_file.eco_[string map {\[ _ \] {}} $name]_n"]
  mark $output
  [$inst findITerm QN] connect $output
  return $inst
}
for {set stage 0} {$stage < 3} {incr stage} {
  set east_reset($stage) [register "east_reset_n\[$stage\]"]
}
set empty_before [register empty_before]
set wt_done [register wt_done]
for {set bit 0} {$bit < 16} {incr bit} {
  set wt_sets($bit) [register "wt_sets\[$bit\]"]
}
proc q_n {inst} {
  return [[$inst findITerm QN] getNet]
}
proc d_pin {inst} {
  return [$inst findITerm D]
}

# copy of the east zone's reset, aligned to the empty flag
[d_pin $east_reset(0)] connect $core_rst_n
mark $core_rst_n
for {set stage 1} {$stage < 3} {incr stage} {
  set net [new_net "east_reset_$stage"]
  gate INVx1_ASAP7_75t_R "east_reset_$stage" [dict create A [q_n $east_reset([expr {$stage - 1}])] Y $net]
  [d_pin $east_reset($stage)] connect $net
}

# rise of the empty flag while the east zone ran, and the previous value that resets to empty
set running [new_net running]
gate INVx2_ASAP7_75t_R running [dict create A $in_reset Y $running]
set empty [new_net empty]
gate INVx1_ASAP7_75t_R empty [dict create A $empty_n Y $empty]
set empty_before_d [new_net empty_before_d]
gate OR2x2_ASAP7_75t_R empty_before_d [dict create A $in_reset B $empty Y $empty_before_d]
[d_pin $empty_before] connect $empty_before_d
set empty_running [new_net empty_running]
gate NOR2x1_ASAP7_75t_R empty_running [dict create A $empty_n B [q_n $east_reset(2)] Y $empty_running]
set set_done_n [new_net set_done_n]
gate NAND2x1_ASAP7_75t_R set_done_n [dict create A $empty_running B [q_n $empty_before] Y $set_done_n]

# WT_SETS counts up by set_done, with an inverted carry: carry_n(k) is low when bits below k are all 1
# and a set is done
set carry_n(0) $set_done_n
for {set bit 0} {$bit < 16} {incr bit} {
  set next($bit) [new_net "wt_sets_next_$bit"]
  gate XOR2x1_ASAP7_75t_R "wt_sets_next_$bit" [dict create A [q_n $wt_sets($bit)] B $carry_n($bit) Y $next($bit)]
  set d [new_net "wt_sets_d_$bit"]
  gate AND2x2_ASAP7_75t_R "wt_sets_d_$bit" [dict create A $running B $next($bit) Y $d]
  [d_pin $wt_sets($bit)] connect $d
  if {$bit < 15} {
    set carry_n([expr {$bit + 1}]) [new_net "carry_n_[expr {$bit + 1}]"]
    gate OR2x2_ASAP7_75t_R "carry_n_[expr {$bit + 1}]" \
      [dict create A [q_n $wt_sets($bit)] B $carry_n($bit) Y $carry_n([expr {$bit + 1}])]
  }
}

# requests served on word 0x002 (STATUS) and word 0x012 (WT_SETS)
set upper [new_net address_upper]
gate AND4x1_ASAP7_75t_R address_upper [dict create A $address_n(9) B $address_n(8) C $address_n(7) D $address_n(6) Y $upper]
set lower [new_net address_lower]
gate AND4x1_ASAP7_75t_R address_lower [dict create A $address_n(5) B $address_n(3) C $address_n(2) D $address_n(0) Y $lower]
set requested [new_net requested]
gate NOR2x1_ASAP7_75t_R requested [dict create A $address_n(1) B $held_request_n Y $requested]
set decoded [new_net decoded]
gate AND3x1_ASAP7_75t_R decoded [dict create A $upper B $lower C $requested Y $decoded]
set served_n [new_net served_n]
gate NAND2x1_ASAP7_75t_R served_n [dict create A $decoded B $acknowledge_n Y $served_n]
set served [new_net served]
gate INVx1_ASAP7_75t_R served [dict create A $served_n Y $served]
set read_status [new_net read_status]
gate AND2x2_ASAP7_75t_R read_status [dict create A $served B $address_n(4) Y $read_status]
set read_sets [new_net read_sets]
gate NOR2x2_ASAP7_75t_R read_sets [dict create A $served_n B $address_n(4) Y $read_sets]

# WT_DONE: a set wins over a clear in the same cycle
set clear_bits [new_net clear_bits]
gate NOR3x1_ASAP7_75t_R clear_bits [dict create A $held_write_n B $held_strobe_0_n C $held_data_5_n Y $clear_bits]
set clear [new_net clear]
gate AND2x2_ASAP7_75t_R clear [dict create A $read_status B $clear_bits Y $clear]
set kept_n [new_net kept_n]
gate OR2x2_ASAP7_75t_R kept_n [dict create A $clear B [q_n $wt_done] Y $kept_n]
set done_next [new_net done_next]
gate NAND2x1_ASAP7_75t_R done_next [dict create A $set_done_n B $kept_n Y $done_next]
set done_d [new_net done_d]
gate AND2x2_ASAP7_75t_R done_d [dict create A $running B $done_next Y $done_d]
[d_pin $wt_done] connect $done_d
set done_seen [new_net done_seen]
gate NAND2x1_ASAP7_75t_R done_seen [dict create A [q_n $wt_done] B $set_done_n Y $done_seen]

# Read mux: both words read 0 in release 1.1, so each new bit is ORed in at the D pin of its response
# register, and the release 1.1 logic stays as it is.
for {set bit 0} {$bit < 16} {incr bit} {
  set response [$block findInst "u_register_file.acknowledge_data\[$bit\]\$_DFFE_PP_"]
  if {$response eq "NULL"} {
    error "no response register for bit $bit"
  }
  set d [$response findITerm D]
  set old [$d getNet]
  mark $old
  $d disconnect
  set merged [new_net "response_$bit"]
  if {$bit == 5} {
    gate AO221x1_ASAP7_75t_R "response_$bit" [dict create A1 $read_sets A2 $next($bit) B1 $read_status B2 $done_seen C $old Y $merged]
  } else {
    gate AO21x1_ASAP7_75t_R "response_$bit" [dict create A1 $read_sets A2 $next($bit) B $old Y $merged]
  }
  $d connect $merged
}

# supplies of the new cells
global_connect

# report of what was added
set cells 0
set area 0.0
set registers 0
set report [open $results/added.txt w]
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco] eq "NULL"} continue
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[$master getName] eq $flop} {
    incr registers
  }
  puts $report [format "%s %s %.4f" [$inst getName] [$master getName] $cell_area]
}
close $report
set nets 0
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net eco] ne "NULL"} {
    incr nets
  }
}
puts [format "logic: %d cells added (%d registers), %.3f um2, %d nets touched" $cells $registers $area $nets]
set metrics [open $results/metrics.txt w]
puts $metrics "cells_added $cells"
puts $metrics "registers_added $registers"
puts $metrics [format "area_added_um2 %.4f" $area]
puts $metrics "nets_touched $nets"
close $metrics

write_db $results/$top.odb
