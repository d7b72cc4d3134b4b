# Synthesis propagates both clocks through the AXI clock mux, whatever test_mode's case analysis says,
# and would then time the AXI slave's port paths against core_clk edges. For synthesis alone axi_clk is
# defined again at the mux output, which is where the functional mode's case analysis leaves it.
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_pins u_axi_clock_mux/clk_out]
