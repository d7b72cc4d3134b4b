# times in ps, capacitances in fF

# core and AXI clocks
# The chip's clock controller divides axi_clk from the source of clk, with the rising edges aligned at
# the block's pins, so the two clocks are timed together from a common edge at 0.
create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM models have a typical corner only, so their cells get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# test controls
# test_mode is low in functional operation, so the AXI domain runs on axi_clk through its clock mux and
# the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation, which also holds every clock gate's test enable off
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# asynchronous resets
# Each reset enters only the first flip-flop of its two-flop synchronizer, so its path is bounded by one
# period of its own clock and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n also drops the AXI valid outputs at once, through their AND gates, and that path to the
# ports takes the same bound as the one into the synchronizer.
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# symbols and references from the demodulator
set symbols [get_ports {sym* ref*}]
set_input_delay {*}$core -max 450 $symbols
set_input_delay {*}$core -min 0 $symbols

# weights to the equalizer
set_input_delay {*}$core -max 400 [get_ports wt_ready]
set_input_delay {*}$core -min 0 [get_ports wt_ready]
set weights [get_ports wt_* -filter "direction == output"]
set_output_delay {*}$core -max 400 $weights
set_output_delay {*}$core -min 0 $weights

# AXI4-Lite on the AXI clock
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan data, idle in functional operation, with half the core period each way
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
