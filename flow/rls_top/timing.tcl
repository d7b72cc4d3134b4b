# scan enable
# Layout frees scan_en to give it a buffer tree, but it changes only between shift and capture, which
# run on the 10 ns scan clock. Its paths are given ten cycles of the capturing clock here, so that a
# net along the whole row with thousands of loads neither fails at the core clock nor draws the
# placement towards its port.
set_multicycle_path -setup -end 10 -from [get_ports $::env(SCAN_ENABLE)]
set_multicycle_path -hold -end 9 -from [get_ports $::env(SCAN_ENABLE)]
