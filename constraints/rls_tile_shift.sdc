# times in ps, capacitances in fF

# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en is high while the chains shift, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# The scan ports get the block's 4000 ps each way. The other ports keep their functional budgets, and
# every port keeps the -46 ps hold budget of the functional mode because the neighbour's clock may lead
# this tile's by up to the block's 100 ps skew.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$scan -max 4000 $scan_inputs
set_input_delay {*}$scan -min -46 $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min -46 $scan_outputs

set inputs [get_ports {chain_in_* rst_n cfg_tile_index*}]
set outputs [get_ports chain_out_*]
set_input_delay {*}$scan -max 540 $inputs
set_input_delay {*}$scan -min -46 $inputs
set_output_delay {*}$scan -max 540 $outputs
set_output_delay {*}$scan -min -46 $outputs
