TOP := rls_top
RTL_FALLBACK := rtl/rls_pkg.sv $(wildcard rtl/rls_*.sv rtl/mem/*.sv rtl/top/*.sv rtl/tile/*.sv)
SYNTH_SDC := constraints/rls_top_func.sdc
export FLOW_SDC := constraints/rls_top_func.sdc
MODE_SDCS := constraints/rls_top_func.sdc constraints/rls_top_shift.sdc
export FLOW_CLOCK := core_clk
export FLOW_FREE_INPUTS := scan_en

# routing layers
export MIN_ROUTING_LAYER := M2
export MIN_CLOCK_LAYER := M4
export MAX_ROUTING_LAYER := M7

# the committed pin map, which the floorplan places the pins from
FLOORPLAN_INPUTS := doc/pins/rls_top.csv

# synthesis and macros
# The tile comes as the abstract of its routed database, which the tile's own flow writes; the SRAMs
# come with the kit's views.
MACROS := rls_tile fakeregfile_128x64 fakeram_256x64
TILE_VIEWS_DIR := build/rls_tile/abstract
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(TILE_VIEWS_DIR)/rls_tile.lef
export MACRO_SLOW_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x64.lib \
  $(TILE_VIEWS_DIR)/rls_tile_slow.lib
export MACRO_FAST_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x64.lib \
  $(TILE_VIEWS_DIR)/rls_tile_fast.lib
LEAK_PRICE := 0.04
# The two spare clusters whose flop holds a register of the register file keep their borders in
# synthesis, so that the logic at the flop's D stays outside the cluster's name and the cluster holds
# only its spare cells.
WHOLE_MODULES := rls_spare_cluster_flop_0

# scan
export SCAN_ENABLE := scan_en
export SCAN_INPUTS := scan_in
export SCAN_OUTPUTS := scan_out
export SCAN_EXCLUDE :=

# the tile's views come from the tile's own build
include flow/finish/abstract.mk

# GDS
# The SRAMs ship no layout, so their LEF outlines stand in the top's GDS.
MACRO_GDS := build/rls_tile/final/rls_tile.gds
GDS_ALLOW_EMPTY := fake.*
