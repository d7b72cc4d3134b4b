SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell

# The kit's cell models come in the regular threshold flavour only. Each build folder gets a copy per
# flavour under that flavour's cell names, and the UDPs that every model file repeats are kept once.
define sim_cells
	@mkdir -p $(1)
	@{ echo '`timescale 1ns/10ps'; sed -n '/^primitive/,/^endprimitive/p' $(SIM_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v; } > $(1)/primitives.v
	@for vt in $(if $(2),$(2),$(VT_TAGS)); do \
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

# scan shift simulation of the placed netlists (SCAN_STAGE=place, as CI runs it) or of the routed ones
# (SCAN_STAGE=final)
SCAN_SIM ?= build/scan_sim
SCAN_STAGE ?= place
SCAN_CELLS := $(SCAN_SIM)/cells/primitives.v $(foreach vt,$(VT_TAGS),$(SCAN_SIM)/cells/cells_$(vt).v)
SCAN_SRAM_MODELS := rtl/mem/fakeram_256x64.sv rtl/mem/fakeregfile_128x64.sv

$(SCAN_CELLS) &: $(SIM_CELL_DIR)/empty.v tools/sim.mk
	$(call sim_cells,$(SCAN_SIM)/cells)

# The placed netlist is written by the chain session itself. The routed one is the route stage's own
# simulation netlist, which leaves out fillers and taps. A level's routed layout can be read from
# another folder (SCAN_FINAL_rls_top).
SCAN_FINAL_rls_tile ?= build/rls_tile/final
SCAN_FINAL_rls_top ?= build/rls_top/final
ifeq ($(SCAN_STAGE),final)
SCAN_RUN := $(SCAN_SIM)/final
scan_database = $(SCAN_FINAL_$(1))/$(1).odb
scan_netlist = $(SCAN_FINAL_$(1))/$(1)_sim.v
scan_written =
scan_inputs_of = $(call scan_database,$(1)) $(call scan_netlist,$(1))
else ifeq ($(SCAN_STAGE),place)
SCAN_RUN := $(SCAN_SIM)
scan_database = build/$(1)/place/$(1).odb
scan_netlist = $(SCAN_RUN)/$(1)/$(1).v
scan_written = $(SCAN_RUN)/$(1)/$(1).v
scan_inputs_of = $(call scan_database,$(1))
else
$(error SCAN_STAGE is place or final, not $(SCAN_STAGE))
endif

# The databases and netlists come from the flow and are never rebuilt here: each level's inputs are
# checked and their checksums kept, so that the chains are traced again only when one changes.
define scan_inputs
	@for file in $(2); do \
	  if [ ! -f $$file ]; then \
	    echo "$$file is missing"; echo "scan shift: 0 passed, 1 failed (no $(SCAN_STAGE) input of $(1))"; exit 1; \
	  fi; \
	done
	@mkdir -p $(dir $@)
	@sha256sum $(2) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SCAN_RUN)/rls_tile/inputs.sha: FORCE
	$(call scan_inputs,rls_tile,$(call scan_inputs_of,rls_tile))

$(SCAN_RUN)/rls_top/inputs.sha: FORCE
	$(call scan_inputs,rls_top,$(call scan_inputs_of,rls_top))

# netlist and chain file of each level, traced in the database in a session of its own
define scan_chains
	@echo scan chains of $(1) after $(SCAN_STAGE)
	@mkdir -p $(SCAN_RUN)/$(1)
	@SCAN_DATABASE='$(2)' SCAN_NETLIST='$(call scan_written,$(1))' SCAN_CHAINS='$(SCAN_RUN)/$(1)/chains.txt' \
	  SCAN_MACRO_CHAINS='$(3)' $(PNR_TOOL) -threads 1 -exit tests/scan/chains.tcl > $(SCAN_RUN)/$(1)/chains.log 2>&1; \
	  status=$$?; grep -E '^(chain|FAIL)' $(SCAN_RUN)/$(1)/chains.log; \
	  if [ $$status -ne 0 ] || [ ! -f $(SCAN_RUN)/$(1)/chains.txt ]; then \
	    tail -5 $(SCAN_RUN)/$(1)/chains.log; echo "scan shift: 0 passed, 1 failed (chains of $(1) not traced)"; exit 1; \
	  fi
endef

$(SCAN_RUN)/rls_tile/chains.txt: $(SCAN_RUN)/rls_tile/inputs.sha tests/scan/chains.tcl
	$(call scan_chains,rls_tile,$(call scan_database,rls_tile),)

$(SCAN_RUN)/rls_top/chains.txt: $(SCAN_RUN)/rls_top/inputs.sha $(SCAN_RUN)/rls_tile/chains.txt tests/scan/chains.tcl
	$(call scan_chains,rls_top,$(call scan_database,rls_top),rls_tile $(SCAN_RUN)/rls_tile/chains.txt)

# the top runs with the tile's netlist of the same stage in all eight tile instances
ifeq ($(LEVEL),rls_top)
SCAN_NETLISTS ?= $(SCAN_SRAM_MODELS) $(call scan_netlist,rls_tile) $(call scan_netlist,rls_top)
SCAN_DEFINES := +define+SCAN_LEVEL_TOP
else
SCAN_NETLISTS ?= $(call scan_netlist,rls_tile)
SCAN_DEFINES :=
endif
SCAN_LOG ?= $(SCAN_RUN)/$(LEVEL)/sim.log

.PHONY: scan-sim scan-sim-broken xprop
scan-sim: $(SCAN_RUN)/$(LEVEL)/chains.txt $(SCAN_CELLS)
	@echo scan shift simulation of $(LEVEL) after $(SCAN_STAGE)
	@$(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -nospecify $(SCAN_DEFINES) --top scan_shift_tb \
	  $(SCAN_CELLS) $(SCAN_NETLISTS) tests/scan/scan_shift_tb.sv +chains=$(SCAN_RUN)/$(LEVEL)/chains.txt +seed=$(SIM_SEED) \
	  > $(SCAN_LOG) 2>&1; \
	  $(call sim_result,scan shift,$(SCAN_LOG))

# The same simulation on a copy of the level's own netlist in which two scan flops swap their scan
# inputs, which breaks a chain. It passes only when the simulation fails.
SCAN_BROKEN := $(SCAN_RUN)/broken/$(LEVEL).v
scan-sim-broken: $(SCAN_RUN)/$(LEVEL)/chains.txt
	@mkdir -p $(dir $(SCAN_BROKEN))
	@python3 tests/scan/break_chain.py $(lastword $(SCAN_NETLISTS)) $(SCAN_BROKEN)
	@if $(MAKE) --no-print-directory scan-sim SCAN_NETLISTS='$(filter-out $(lastword $(SCAN_NETLISTS)),$(SCAN_NETLISTS)) $(SCAN_BROKEN)' \
	  SCAN_LOG=$(SCAN_RUN)/broken/$(LEVEL).log; then \
	  echo "FAIL broken chain: the simulation passed a netlist with two scan inputs swapped"; exit 1; \
	elif grep -qE '^scan shift: [0-9]+ passed, [1-9][0-9]* failed' $(SCAN_RUN)/broken/$(LEVEL).log; then \
	  echo "PASS broken chain: the simulation failed, log in $(SCAN_RUN)/broken/$(LEVEL).log"; \
	else \
	  echo "FAIL broken chain: the simulation gave no count, see $(SCAN_RUN)/broken/$(LEVEL).log"; exit 1; \
	fi

# four-state simulation of the top's RTL from an all-X start, or of a netlist of the top (XPROP_FILES),
# which takes the cells of every threshold flavour (XPROP_VT_TAGS)
XPROP ?= build/xprop
XPROP_VT_TAGS ?= R
XPROP_PLUSARGS ?=
XPROP_CELLS := $(XPROP)/cells/primitives.v $(foreach vt,$(XPROP_VT_TAGS),$(XPROP)/cells/cells_$(vt).v)
XPROP_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/rls_top.json)

$(XPROP_CELLS) &: $(SIM_CELL_DIR)/empty.v tools/sim.mk
	$(call sim_cells,$(XPROP)/cells,$(XPROP_VT_TAGS))

xprop: $(XPROP_CELLS)
	@echo four-state simulation of rls_top
	@$(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -nospecify --top xprop_tb \
	  $(XPROP_CELLS) $(XPROP_FILES) tests/xprop/xprop_tb.sv $(XPROP_PLUSARGS) > $(XPROP)/sim.log 2>&1; \
	  $(call sim_result,four-state,$(XPROP)/sim.log)

# The reset synchronizers, the AXI slave and the register file, with the other sinks of the core reset
# as models, each behind its own wire delay. RESET_SKEW_FILES can name other sources of the units.
RESET_SKEW ?= build/reset_skew
RESET_SKEW_CELLS := $(RESET_SKEW)/cells/primitives.v $(RESET_SKEW)/cells/cells_R.v
RESET_SKEW_FILES ?= rtl/rls_reset_sync.sv rtl/rls_sync_bit.sv rtl/top/rls_axi_slave.sv rtl/top/rls_register_file.sv \
  rtl/spare/rls_spare_cluster.sv

$(RESET_SKEW_CELLS) &: $(SIM_CELL_DIR)/empty.v tools/sim.mk
	$(call sim_cells,$(RESET_SKEW)/cells,R)

.PHONY: reset-skew
reset-skew: $(RESET_SKEW_CELLS)
	@echo reset skew simulation
	@mkdir -p $(RESET_SKEW)
	@$(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -nospecify --top reset_skew_tb \
	  $(RESET_SKEW_CELLS) $(RESET_SKEW_FILES) tests/reset_skew/reset_skew_slave.sv tests/reset_skew/reset_skew_tb.sv \
	  > $(RESET_SKEW)/sim.log 2>&1; \
	  $(call sim_result,reset skew,$(RESET_SKEW)/sim.log)

# The top bench in Verilator, as sign-off runs it, built through the simulator's Verilator front end.
# run_bench FOLDER,FILES,TOP,RUNS builds the bench of FILES (sources, then the bench) with top TOP in
# FOLDER and runs it once for each line of the file RUNS, which holds a run's plusargs, from the
# project's root and up to SIM_THREADS at a time. A run passes when it exits 0 and prints BENCH PASS, no
# BENCH FAIL and no error. The bench finds its cases beside its own source, so each tree runs its own.
BENCH_SIM ?= build/bench_sim
BENCH_CELLS := $(BENCH_SIM)/cells/primitives.v $(BENCH_SIM)/cells/cells_R.v
BENCH_TIMEOUT_S ?= 300

$(BENCH_CELLS) &: $(SIM_CELL_DIR)/empty.v tools/sim.mk
	$(call sim_cells,$(BENCH_SIM)/cells,R)

define run_bench
	@rm -rf $(1)/obj $(1)/runs
	@mkdir -p $(1)/runs
	@$(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(3) -o bench --Mdir $(1)/obj -j $(SIM_THREADS) \
	  $(BENCH_CELLS) $(2) > $(1)/build.log 2>&1 && test -x $(1)/obj/bench \
	  || { tail -20 $(1)/build.log; echo "bench: not built, see $(1)/build.log"; exit 1; }
	@xargs -a $(4) -d '\n' -P $(SIM_THREADS) -I {} sh -c \
	  'log=$(1)/runs/$$(echo "{}" | sed "s/^+//; s/ +/,/g").log; \
	   timeout $(BENCH_TIMEOUT_S) $(1)/obj/bench {} > $$log 2>&1; echo $$? > $$log.status'
	@passed=0; failed=0; \
	while read -r run; do \
	  log=$(1)/runs/$$(echo "$$run" | sed 's/^+//; s/ +/,/g').log; \
	  if [ "$$(cat $$log.status 2>/dev/null)" = 0 ] && grep -q '^BENCH PASS' $$log \
	    && ! grep -qE 'BENCH FAIL|^%Error|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m1 -E 'ERROR|%Error|Assertion' $$log | cut -c1-160)"; \
	  fi; \
	done < $(4); \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
endef
