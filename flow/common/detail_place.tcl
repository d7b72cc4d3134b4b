source flow/common/open.tcl

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# legal placement
detailed_placement
check_placement

source flow/common/report.tcl
write_db $results/$::env(FLOW_TOP).odb
write_def $results/$::env(FLOW_TOP).def
