# floorplan
# The own cell area grows from the netlist to the placed design by port buffers, ties and repair, by
# as much as the last placement measured.
set utilization 0.53
set placement_growth 0.04
set core_margin 2.16
set south_strip 4.32
set north_strip 2.16
set channel_width 6.912
set grid_x 0.432
set grid_y 2.16

# tiles
set tile_master rls_tile
set tile_halo 0.54

# zones
set east_pattern {u_east[./]*}
set west_logic_share 0.55
set zone_minimum 8.64

# srams
# Every SRAM's pin edge faces east, towards the regressor builder and u_tile_0, and a pin channel of
# free rows in front of it takes the hold buffers of its inputs.
set history_master fakeregfile_128x64
set checkpoint_master fakeram_256x64
set sram_pin_face east
set sram_halo 1.08
set sram_pin_channel 6.48
set sram_gate_cells {ICGx2_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}

# reserved sites in the channels
set trunk_window_height 4.32
set return_window_height 8.64
set return_pattern {u_return_stage_([0-9]+)[./]}
# The sequencer's weight-set delays only feed the east zone's set_delays, so placement drew them east
# and left their enable from the sequencer to cross the row. They are held beside u_tile_0 with the
# west crossing registers, and the row is crossed between them and set_delays.
set crossing_pattern {^(buffer_empty_status|u_west[./]buffer_empty_input|u_west[./]u_sequencer[./]ws_delays|u_east[./](reset_n|set_start|set_duplicates|set_delays))([^a-z_0-9]|$)}

# pins
set pin_map_file doc/pins/rls_top.csv
set pin_depth 0.084
set west_pins {sym* ref*}
set east_pins {wt_*}
set south_pins {s_axi_* axi_clk rst_n axi_rst_n scan_en test_mode scan_in*}
set south_east_pins {scan_out*}
set clock_pin clk
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
set clock_layers [list $::env(MIN_CLOCK_LAYER) $::env(MAX_ROUTING_LAYER)]

# scan
set scan_chains 8
set synchronizer_first_stage {*sync*stage_1*}
set scan_bin_width 10.0

# power grid
# The west zone draws about 4 W/mm2 with its SRAMs, and M7 to M9 carry it from the bumps. With straps
# of 1.6 um on M8 and M9 at pitches of 21.6 and 43.2 um the bump-fed drop was 7.3%, and with 2 um
# straps every 10.8 um still 2.9%, most of it along M9 and M8 near the pads and in M7 over the SRAMs.
# M8 and M9 now have pairs of 1.7 um straps every 5.4 um, and M7 is denser over the SRAMs (see pdn.tcl).
set rail_width 0.018
set straps {
  M5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
  M6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
  M7 {width 0.544 spacing 0.544 pitch 10.8 offset 4.32}
  M8 {width 1.7 spacing 1.0 pitch 5.4 offset 1.35}
  M9 {width 1.7 spacing 1.0 pitch 5.4 offset 1.35}
}
set sram_m7_strap {width 0.544 spacing 0.816 pitch 2.72 offset 0.68}

# spare cells
set spare_pitch 25.0

# placement
set place_density 0.62
set tie_cells {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L}
