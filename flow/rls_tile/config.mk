TOP := rls_tile
RTL_FALLBACK := rtl/rls_pkg.sv rtl/rls_clock_gate.sv $(wildcard rtl/tile/*.sv)
SYNTH_SDC := constraints/rls_tile_func.sdc
export FLOW_SDC := constraints/rls_tile_func.sdc
MODE_SDCS := constraints/rls_tile_func.sdc constraints/rls_tile_shift.sdc
export FLOW_CLOCK := core_clk
export FLOW_FREE_INPUTS := scan_en

# synthesis and macros
MACROS :=
export MACRO_LEFS :=
export MACRO_SLOW_LIBS :=
export MACRO_FAST_LIBS :=
LEAK_PRICE := 0.04
# Synthesis times its paths with the late derate of the constraints and aims at 90% of the period. The
# 100 ps held back cover what it can't see: the setup of the scan flops that replace its plain flops
# (20 to 30 ps more) and the buffers and wires that placement adds to the adder chains. At 88% the aim
# bound the release 1.1 netlist by 1 ps and cost 20 um2 of cells, which took the placed tile to 59.1%
# utilization in its fixed outline; at 90% it is 58.7%, and placement's worst setup slack is +31.4 ps
# against +22.3 ps.
export SYNTH_DERATE := 0.05
export SYNTH_PERIOD_SHARE := 0.90

# hold margins
# Most of the tile's hold buffers sit on scan paths from one register's output to the next one's scan
# input, where they switch with the data in every cycle. A margin of 5 ps at every repair leaves what the
# block needs inside the top, as flat timing shows, and halves the buffers added after routing.
export CTS_HOLD_MARGIN := 5
export ROUTE_HOLD_MARGIN := 5
export FINAL_HOLD_MARGIN := 5

# floorplan
# 275 rows made 58% utilization at release 1.0. The 16 spare clusters of release 1.3 add about 28 um2,
# which would take those rows to 59.2%, so the core has one row more and stays square.
export CORE_ROWS := 276
export CORE_MARGIN := 1.08
export MIN_ROUTING_LAYER := M2
export MIN_CLOCK_LAYER := M4
export MAX_ROUTING_LAYER := M5
export SIDE_PIN_LAYER := M4
export SOUTH_PIN_LAYER := M5
export CHAIN_PIN_CENTRE := 0.3
export CHAIN_PIN_PITCH := 0.384
export TAP_DISTANCE := 25

# power grid straps on M5
export STRAP_WIDTH := 0.12
export STRAP_SPACING := 0.072
export STRAP_PITCH := 2.976
export STRAP_OFFSET := 1.488

# scan
export SCAN_ENABLE := scan_en
export SCAN_INPUTS := scan_in
export SCAN_OUTPUTS := scan_out
export SCAN_EXCLUDE :=

# placement
export PLACE_DENSITY := 0.65
