source flow/common/open.tcl

# first placement, for the scan chains' order
global_placement -density $::env(PLACE_DENSITY) -skip_io
source flow/common/scan_stitch.tcl

# spare cells are held from here on, their flops once the tree is built
source flow/common/spares.tcl
puts "spare and revision cells held: [hold_spares 0]"

# timing-driven placement of the stitched netlist
global_placement -density $::env(PLACE_DENSITY) -timing_driven

source flow/common/report.tcl
write_db $results/$::env(FLOW_TOP).odb
