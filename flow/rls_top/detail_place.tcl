source flow/common/open.tcl
source flow/rls_top/settings.tcl
source flow/rls_top/timing.tcl

# tie cells
# Every tile's cfg_tile_index pins get tie cells of their own in the channel window beside the tile,
# rather than one shared cell wired along the row.
foreach tie $tie_cells {
  repair_tie_fanout -separation 1 $tie
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# setup repair on ideal clocks
# Nets that cross the tile row find repeater sites only in the channel windows, a tile pitch apart,
# and repair_design sizes their buffers for slew alone. Logic and pins are kept for the equivalence
# check.
repair_timing -setup -skip_pin_swap -skip_gate_cloning

# legal placement
detailed_placement
optimize_mirroring
check_placement

source flow/common/report.tcl
write_db $results/$::env(FLOW_TOP).odb
write_def $results/$::env(FLOW_TOP).def
