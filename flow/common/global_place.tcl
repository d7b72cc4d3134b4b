source flow/common/open.tcl

# first placement, for the scan chains' order
global_placement -density $::env(PLACE_DENSITY) -skip_io
source flow/common/scan_stitch.tcl

# timing-driven placement of the stitched netlist
global_placement -density $::env(PLACE_DENSITY) -timing_driven

source flow/common/report.tcl
write_db $results/$::env(FLOW_TOP).odb
