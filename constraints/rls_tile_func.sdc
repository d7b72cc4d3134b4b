# times in ps, capacitances in fF

# core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en is low in functional operation, which also holds every clock gate's test enable off
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Each chain, reset and index pin has a register right behind it that faces a neighbour's pin register
# across a channel of at most 10 um (about 200 ohm and 2 fF on M4, under 1 ps). Such a path has
# 1000 - 30 = 970 ps, less the block's 100 ps of clock skew, so each tile's side gets 430 ps and the
# port delay is the other 540 ps. For hold both sides together must cover the 8 ps uncertainty and the
# 100 ps skew, so each side keeps 54 ps of its own and the port delay is -46 ps. The scan pins take the
# same budgets, which the end registers of the stitched chains meet from anywhere in the tile.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [get_ports {chain_in_* rst_n cfg_tile_index* scan_in*}]
set outputs [get_ports {chain_out_* scan_out*}]
set_input_delay {*}$core -max 540 $inputs
set_input_delay {*}$core -min -46 $inputs
set_output_delay {*}$core -max 540 $outputs
set_output_delay {*}$core -min -46 $outputs
