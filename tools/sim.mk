SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell

# The kit's cell models come in the regular threshold flavour only. Each build folder gets a copy per
# flavour under that flavour's cell names, and the UDPs that every model file repeats are kept once.
define sim_cells
	@mkdir -p $(1)
	@{ echo '`timescale 1ns/10ps'; sed -n '/^primitive/,/^endprimitive/p' $(SIM_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v; } > $(1)/primitives.v
	@for vt in $(VT_TAGS); do \
	  for file in $(SIM_CELL_DIR)/asap7sc7p5t_*.v $(SIM_CELL_DIR)/empty.v; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; \
	  done > $(1)/cells_$$vt.v; \
	done
endef

# the simulator's last line of counts, or a failed count where it printed none
define sim_result
	status=$$?; \
	grep -E '^(chain [0-9]+: [0-9]+ flops|traffic:|cycle [0-9]+:|ERROR)' $(2) | head -40; \
	if ! grep -qE '^$(1): [0-9]+ passed, [0-9]+ failed' $(2); then \
	  tail -5 $(2); echo "$(1): 0 passed, 1 failed (no result in $(2))"; exit 1; \
	fi; \
	grep -E '^$(1): [0-9]+ passed, [0-9]+ failed' $(2) | tail -1; \
	if [ $$status -ne 0 ] || ! grep -qE '^$(1): [0-9]+ passed, 0 failed' $(2); then exit 1; fi
endef

# scan shift simulation of the placed netlists
SCAN_SIM := build/scan_sim
SCAN_CELLS := $(SCAN_SIM)/cells/primitives.v $(foreach vt,$(VT_TAGS),$(SCAN_SIM)/cells/cells_$(vt).v)
SCAN_SRAM_MODELS := rtl/mem/fakeram_256x64.sv rtl/mem/fakeregfile_128x64.sv

$(SCAN_CELLS) &: $(SIM_CELL_DIR)/empty.v tools/sim.mk
	$(call sim_cells,$(SCAN_SIM)/cells)

# netlist and chain file of each level, written from the placed database in a session of their own
define scan_chains
	@echo netlist and scan chains of $(1)
	@mkdir -p $(SCAN_SIM)/$(1)
	@SCAN_DATABASE='$(2)' SCAN_NETLIST='$(SCAN_SIM)/$(1)/$(1).v' SCAN_CHAINS='$(SCAN_SIM)/$(1)/chains.txt' \
	  SCAN_MACRO_CHAINS='$(3)' $(PNR_TOOL) -threads 1 -exit tests/scan/chains.tcl > $(SCAN_SIM)/$(1)/chains.log 2>&1; \
	  status=$$?; grep -E '^(chain|FAIL)' $(SCAN_SIM)/$(1)/chains.log; \
	  if [ $$status -ne 0 ] || [ ! -f $(SCAN_SIM)/$(1)/chains.txt ]; then \
	    tail -5 $(SCAN_SIM)/$(1)/chains.log; echo "scan shift: 0 passed, 1 failed (chains of $(1) not traced)"; exit 1; \
	  fi
endef

$(SCAN_SIM)/rls_tile/chains.txt: build/rls_tile/place/rls_tile.odb tests/scan/chains.tcl
	$(call scan_chains,rls_tile,build/rls_tile/place/rls_tile.odb,)

$(SCAN_SIM)/rls_top/chains.txt: build/rls_top/place/rls_top.odb $(SCAN_SIM)/rls_tile/chains.txt tests/scan/chains.tcl
	$(call scan_chains,rls_top,build/rls_top/place/rls_top.odb,rls_tile $(SCAN_SIM)/rls_tile/chains.txt)

ifeq ($(LEVEL),rls_top)
SCAN_NETLISTS ?= $(SCAN_SRAM_MODELS) $(SCAN_SIM)/rls_tile/rls_tile.v $(SCAN_SIM)/rls_top/rls_top.v
SCAN_DEFINES := +define+SCAN_LEVEL_TOP
else
SCAN_NETLISTS ?= $(SCAN_SIM)/rls_tile/rls_tile.v
SCAN_DEFINES :=
endif

.PHONY: scan-sim xprop
scan-sim: $(SCAN_SIM)/$(LEVEL)/chains.txt $(SCAN_CELLS)
	@echo scan shift simulation of $(LEVEL)
	@$(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -nospecify $(SCAN_DEFINES) --top scan_shift_tb \
	  $(SCAN_CELLS) $(SCAN_NETLISTS) tests/scan/scan_shift_tb.sv +chains=$(SCAN_SIM)/$(LEVEL)/chains.txt +seed=$(SIM_SEED) \
	  > $(SCAN_SIM)/$(LEVEL)/sim.log 2>&1; \
	  $(call sim_result,scan shift,$(SCAN_SIM)/$(LEVEL)/sim.log)

# four-state simulation of the top's RTL from an all-X start
XPROP := build/xprop
XPROP_CELLS := $(XPROP)/cells/primitives.v $(XPROP)/cells/cells_R.v
XPROP_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/rls_top.json)

$(XPROP_CELLS) &: $(SIM_CELL_DIR)/empty.v tools/sim.mk
	$(call sim_cells,$(XPROP)/cells)

xprop: $(XPROP_CELLS)
	@echo four-state simulation of rls_top
	@$(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -nospecify --top xprop_tb \
	  $(XPROP_CELLS) $(XPROP_FILES) tests/xprop/xprop_tb.sv > $(XPROP)/sim.log 2>&1; \
	  $(call sim_result,four-state,$(XPROP)/sim.log)
