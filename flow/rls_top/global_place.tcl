source flow/common/open.tcl
source flow/rls_top/settings.tcl
source flow/rls_top/timing.tcl

# first placement, for the scan chains' order
global_placement -density $place_density -skip_io

# scan chains
# The top's own flops are ordered in columns 10 um wide, up one column and down the next from west
# to east. The flops west of u_tile_0 and those in the channels and the east zone are each cut into
# equal runs, and chain i runs from scan_in[i] through the i-th west run and then the i-th run of the
# rest into scan_in[i] of u_tile_0. Every chain so starts next to the scan inputs, which take half a
# cycle of input delay in functional mode, and crosses the tile row only between its own flops.
set block [ord::get_db_block]
set first_tile [$block findInst u_tile_0]
set row_start [[$first_tile getBBox] xMin]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set column [expr {int(floor([ord::dbu_to_microns $x] / $scan_bin_width))}]
  if {$column % 2} {
    set y [expr {-$y}]
  }
  lappend flops [list $column $y $inst]
}
set west {}
set rest {}
foreach inst [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}] {
  if {[[$inst getBBox] xMax] <= $row_start} {
    lappend west $inst
  } else {
    lappend rest $inst
  }
}

proc run_of {flops chain chains} {
  set count [llength $flops]
  return [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set run [concat [run_of $west $chain $scan_chains] [run_of $rest $chain $scan_chains]]

  # A synchronizer's first stage never ends a run, because the chain would then end on it.
  set index [expr {[llength $run] - 1}]
  while {$index >= 0 && [string match $synchronizer_first_stage [[lindex $run $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan chain $chain holds only synchronizer stages"
  }
  set closing [lindex $run $index]
  set run [concat [lreplace $run $index $index] [list $closing]]

  set tile_input [$first_tile findITerm "scan_in\[$chain\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  $tile_input disconnect
  set link 0
  foreach inst $run {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_$link]
      $output connect $net
    }
    incr link
  }
  $tile_input connect $net
  puts "scan chain $chain: [llength $run] flops"
}

# spare cells are held from here on, their flops once the tree is built
source flow/common/spares.tcl
puts "spare and revision cells held: [hold_spares 0]"

# timing-driven placement of the stitched netlist
global_placement -density $place_density -timing_driven -routability_driven

# revision field
# Placement draws each bit's tie cell to the register file's read mux, which reads it. The bit's
# other cell, whose net has no load, is put beside it, so that a metal change moves the bit over a short
# wire.
set revision {}
foreach inst [revision_cells] {
  regexp {u_rev_(hi|lo)_([0-9]+)$} [$inst getName] -> polarity bit
  dict set revision $bit $polarity $inst
}
dict for {bit pair} $revision {
  set driver ""
  set other ""
  foreach inst [dict values $pair] {
    set connected 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set connected 1
      }
    }
    if {$connected} {
      set driver $inst
    } else {
      set other $inst
    }
  }
  if {$driver eq "" || $other eq ""} {
    error "revision bit $bit has no driving tie cell or no free one"
  }
  set box [$driver getBBox]
  $other setLocation [$box xMax] [$box yMin]
}
puts "revision field: [dict size $revision] bits"

source flow/common/report.tcl
write_db $results/$::env(FLOW_TOP).odb
