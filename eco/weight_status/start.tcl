source flow/common/open.tcl
set top $::env(FLOW_TOP)

write_db $results/$top.odb
write_def $results/$top.def
