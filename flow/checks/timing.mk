.PHONY: check-views check-views-selftest flat-timing flat-timing-selftest flat-timing-global-route

TIMING_THREADS ?= 4
export CHECK_THREADS := $(TIMING_THREADS)

# Inputs come from other stages and are never built here: a missing one stops the check.
require_files = $(foreach file,$(1),$(if $(wildcard $(file)),,$(error $(file) is missing; $(2))))

# view check
# The routed level on its extracted parasitics against its Liberty view, one corner at a time, under
# the views' own constraints. The top's macros are timed on their own views on both sides, the SRAMs on
# their single corner.
VIEWS_DIR ?= build/$(LEVEL)/abstract
VIEWS_SDC ?= $(VIEWS_DIR)/views.sdc
VIEWS_NETLIST ?= build/$(LEVEL)/final/$(TOP)_sim.v
VIEWS_SPEF ?= build/$(LEVEL)/final/$(TOP).spef
VIEW_slow ?= $(VIEWS_DIR)/$(TOP)_slow.lib
VIEW_typical ?= $(VIEWS_DIR)/$(TOP)_typical.lib
VIEW_fast ?= $(VIEWS_DIR)/$(TOP)_fast.lib
VIEWS_CORNERS ?= slow typical fast
VIEWS_SOURCE ?= make abstract LEVEL=$(LEVEL)
VIEWS_LIMIT_PS ?= 10
VIEWS_OUT ?= build/$(LEVEL)/check_views
# The views cannot hold the clock reconvergence credit of a pulse width check, and the clock gates of
# both levels make that credit larger than the limit, so the routed pulse widths are taken without it.
VIEWS_WIDTH_CREDIT ?= remove
VIEWS_MACRO_TYPICAL_LIBS := $(patsubst %_slow.lib,%_typical.lib,$(MACRO_SLOW_LIBS))
VIEWS_SESSIONS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/routed_$(corner)/figures.txt $(VIEWS_OUT)/view_$(corner)/figures.txt)

$(VIEWS_OUT)/routed_%/figures.txt: export CHECK_SIDE := routed
$(VIEWS_OUT)/view_%/figures.txt: export CHECK_SIDE := view
$(VIEWS_OUT)/%_slow/figures.txt: export CHECK_LIBS := $(SLOW_LIBS) $(MACRO_SLOW_LIBS)
$(VIEWS_OUT)/%_slow/figures.txt: export CHECK_VIEW := $(VIEW_slow)
$(VIEWS_OUT)/%_typical/figures.txt: export CHECK_LIBS := $(TYPICAL_LIBS) $(VIEWS_MACRO_TYPICAL_LIBS)
$(VIEWS_OUT)/%_typical/figures.txt: export CHECK_VIEW := $(VIEW_typical)
$(VIEWS_OUT)/%_fast/figures.txt: export CHECK_LIBS := $(FAST_LIBS) $(MACRO_FAST_LIBS)
$(VIEWS_OUT)/%_fast/figures.txt: export CHECK_VIEW := $(VIEW_fast)
$(VIEWS_SESSIONS): export CHECK_NETLIST := $(VIEWS_NETLIST)
$(VIEWS_SESSIONS): export CHECK_SPEF := $(VIEWS_SPEF)
$(VIEWS_SESSIONS): export CHECK_SDC := $(VIEWS_OUT)/check.sdc
$(VIEWS_SESSIONS): export CHECK_WIDTH_CREDIT := $(VIEWS_WIDTH_CREDIT)

# A view's arcs count from its clock pin and hold the clock tree, so a max delay that ignores the clock
# latency is timed with it on both sides.
$(VIEWS_OUT)/check.sdc: FORCE
	$(call require_files,$(VIEWS_SDC),the views come from $(VIEWS_SOURCE))
	@mkdir -p $(@D)
	@sed 's/ -ignore_clock_latency//' $(VIEWS_SDC) > $@

$(VIEWS_SESSIONS): $(VIEWS_OUT)/check.sdc FORCE
	$(call require_files,$(VIEWS_NETLIST) $(VIEWS_SPEF),the routed level comes from make route LEVEL=$(LEVEL))
	$(call require_files,$(VIEWS_SDC) $(foreach corner,$(VIEWS_CORNERS),$(VIEW_$(corner))),the views come from $(VIEWS_SOURCE))
	@rm -f $@
	$(call run_pnr,flow/checks/check_views.tcl,$(VIEWS_NETLIST),$(@D))

check-views: $(VIEWS_SESSIONS)
	@python3 flow/checks/check_views_compare.py --results $(VIEWS_OUT) --corners $(VIEWS_CORNERS) \
	  --limit $(VIEWS_LIMIT_PS) --design $(TOP) --table $(VIEWS_OUT)/views.txt

# The self-test moves the clock-to-output arcs of one output (chain_out_valid on the tile) in a copy of
# the slow view by 20 ps, and passes only if the view check then fails on exactly that port's setup and
# hold.
SELFTEST_OUT := $(VIEWS_OUT)/selftest
SELFTEST_PIN ?= chain_out_valid

check-views-selftest:
	$(call require_files,$(VIEW_slow),the views come from $(VIEWS_SOURCE))
	@rm -rf $(SELFTEST_OUT)
	@mkdir -p $(SELFTEST_OUT)
	@python3 flow/checks/check_views_shift.py $(VIEW_slow) $(SELFTEST_OUT)/$(TOP)_slow.lib \
	  --pin $(SELFTEST_PIN) --timing-type rising_edge --delta 20
	@if $(MAKE) --no-print-directory check-views VIEWS_OUT=$(SELFTEST_OUT) VIEWS_CORNERS=slow \
	  VIEW_slow=$(SELFTEST_OUT)/$(TOP)_slow.lib > $(SELFTEST_OUT)/check.log 2>&1; then \
	  cat $(SELFTEST_OUT)/check.log; echo "FAIL the view check passed a view with a shifted arc"; exit 1; fi
	@grep -E 'FAIL \(|^views: ' $(SELFTEST_OUT)/check.log
	@failed=$$(grep -c ' FAIL$$' $(SELFTEST_OUT)/views.txt); \
	  shifted=$$(grep -cE '^$(SELFTEST_PIN) +SS +(setup|hold) .* FAIL$$' $(SELFTEST_OUT)/views.txt); \
	  if [ "$$failed" -eq 2 ] && [ "$$shifted" -eq 2 ]; then \
	    echo "PASS the view check failed the shifted arc of $(SELFTEST_PIN) alone"; \
	  else \
	    echo "FAIL the view check failed $$failed figures, $$shifted of them on $(SELFTEST_PIN)"; exit 1; \
	  fi

# flat timing
# The routed top with every tile as its own routed netlist and parasitics, against the same top with
# the tiles as their Liberty views, in mode func: setup at the slow corner, hold at the fast one. The
# paths inside a tile are taken against the tile timed alone.
FLAT_TOP_NETLIST ?= build/rls_top/final/rls_top_sim.v
FLAT_TOP_SPEF ?= build/rls_top/final/rls_top.spef
FLAT_TILE_NETLIST ?= build/rls_tile/final/rls_tile_sim.v
FLAT_TILE_SPEF ?= build/rls_tile/final/rls_tile.spef
FLAT_VIEWS_DIR ?= build/rls_tile/abstract
FLAT_SDC ?= constraints/rls_top_func.sdc
FLAT_TILE_SDC ?= constraints/rls_tile_func.sdc
FLAT_SRAM_LIBS ?= $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x64.lib
FLAT_LIMIT_PS ?= 10
# The sessions run in OpenSTA because the layout tool's timer (FLAT_TIMER=pnr) was seen to add a
# delay for inputs switching together to some cells of u_tile_0 and u_tile_2 alone, up to 14 ps a cell.
# An OpenSTA flat session takes about 14 minutes, most of it in the path searches of the edge figures.
FLAT_TIMER ?= sta
FLAT_STA ?= sta
FLAT_OUT ?= build/rls_top/flat_timing
FLAT_RUN_SIDES ?= flat view alone
FLAT_SESSIONS := $(foreach side,$(FLAT_RUN_SIDES),$(FLAT_OUT)/$(side)_slow/figures.txt $(FLAT_OUT)/$(side)_fast/figures.txt)

# layout snapshot
# Every session reads one copy of the layout, taken at the start of the run, because the top was seen
# to be routed again while the sessions of one run went on, which left the flat and the view side on
# two different layouts. FLAT_REUSE=1 keeps an earlier copy once the layout is shown unchanged.
FLAT_SNAPSHOT ?= $(FLAT_OUT)/snapshot
FLAT_LAYOUT = $(strip $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF))
FLAT_REUSE ?=

$(FLAT_SNAPSHOT)/inputs.sha: FORCE
	$(call require_files,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF),the routed top comes from make route LEVEL=rls_top)
	$(call require_files,$(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF),the routed tile comes from make route LEVEL=rls_tile)
ifeq ($(FLAT_REUSE),)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@sha256sum $(FLAT_LAYOUT) > $(@D)/before.sha
	@cp $(FLAT_LAYOUT) $(@D)/
	@sha256sum $(FLAT_LAYOUT) | cmp -s - $(@D)/before.sha || { echo "ERROR the layout changed while it was copied"; exit 1; }
	@mv $(@D)/before.sha $@
else
	@sha256sum --quiet -c $@ || { echo "ERROR the layout differs from the copy in $(@D)"; exit 1; }
endif

$(FLAT_SESSIONS): TOP := rls_top
$(FLAT_SESSIONS): export FLAT_TOP := rls_top
$(FLAT_SESSIONS): export FLAT_TILE := rls_tile
$(FLAT_SESSIONS): export FLAT_TILE_CLOCKS := clk
$(FLAT_SESSIONS): export FLAT_TOP_NETLIST := $(FLAT_SNAPSHOT)/$(notdir $(FLAT_TOP_NETLIST))
$(FLAT_SESSIONS): export FLAT_TOP_SPEF := $(if $(FLAT_TOP_SPEF),$(FLAT_SNAPSHOT)/$(notdir $(FLAT_TOP_SPEF)))
$(FLAT_SESSIONS): export FLAT_TILE_NETLIST := $(FLAT_SNAPSHOT)/$(notdir $(FLAT_TILE_NETLIST))
$(FLAT_SESSIONS): export FLAT_TILE_SPEF := $(FLAT_SNAPSHOT)/$(notdir $(FLAT_TILE_SPEF))
$(FLAT_SESSIONS): export FLAT_SDC := $(FLAT_SDC)
$(FLAT_SESSIONS): export FLAT_TILE_SDC := $(FLAT_TILE_SDC)
$(FLAT_OUT)/flat_%/figures.txt: export FLAT_HIERARCHY := flat
# the flat side takes the view side's reference registers, so each corner's view session runs first
$(foreach corner,slow fast,$(eval $(FLAT_OUT)/flat_$(corner)/figures.txt: export FLAT_VIEW_FIGURES := $(FLAT_OUT)/view_$(corner)/figures.txt))
$(foreach corner,slow fast,$(eval $(FLAT_OUT)/flat_$(corner)/figures.txt: $(FLAT_OUT)/view_$(corner)/figures.txt))
$(FLAT_OUT)/view_%/figures.txt: export FLAT_HIERARCHY := view
$(FLAT_OUT)/alone_%/figures.txt: export FLAT_HIERARCHY := alone
$(FLAT_OUT)/%_slow/figures.txt: export FLAT_SIDE := max
$(FLAT_OUT)/%_slow/figures.txt: export FLAT_LIBS := $(SLOW_LIBS) $(FLAT_SRAM_LIBS)
$(FLAT_OUT)/%_slow/figures.txt: export FLAT_TILE_VIEW := $(FLAT_VIEWS_DIR)/rls_tile_slow.lib
$(FLAT_OUT)/%_fast/figures.txt: export FLAT_SIDE := min
$(FLAT_OUT)/%_fast/figures.txt: export FLAT_LIBS := $(FAST_LIBS) $(FLAT_SRAM_LIBS)
$(FLAT_OUT)/%_fast/figures.txt: export FLAT_TILE_VIEW := $(FLAT_VIEWS_DIR)/rls_tile_fast.lib

define run_sta
	@echo $(notdir $(basename $(1))) of $(TOP) in OpenSTA
	@mkdir -p $(2)
	@FLOW_RESULTS='$(2)' $(FLAT_STA) -no_init -no_splash -threads $(TIMING_THREADS) -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1 \
	  || (tail -20 $(2)/$(notdir $(basename $(1))).log; exit 1)
	@test -f $@ || { echo "$@ was not written, see $(2)/$(notdir $(basename $(1))).log"; exit 1; }
endef

$(FLAT_SESSIONS): $(FLAT_SNAPSHOT)/inputs.sha FORCE
	$(call require_files,$(FLAT_SDC) $(FLAT_TILE_SDC) $(FLAT_SRAM_LIBS) $(FLAT_VIEWS_DIR)/rls_tile_slow.lib $(FLAT_VIEWS_DIR)/rls_tile_fast.lib,the views come from make abstract LEVEL=rls_tile)
	@rm -f $@
	$(if $(filter sta,$(FLAT_TIMER)),$(call run_sta,flow/checks/flat_timing.tcl,$(@D)),$(call run_pnr,flow/checks/flat_timing.tcl,$(FLAT_SNAPSHOT)/$(notdir $(FLAT_TOP_NETLIST)),$(@D)))

flat-timing: $(FLAT_SNAPSHOT)/inputs.sha $(FLAT_SESSIONS)
	@status=0; python3 flow/checks/flat_timing_compare.py --results $(FLAT_OUT) --limit $(FLAT_LIMIT_PS) \
	  --inputs $(FLAT_SNAPSHOT)/inputs.sha --table $(FLAT_OUT)/flat_timing.txt || status=$$?; \
	  sha256sum --quiet -c $(FLAT_SNAPSHOT)/inputs.sha || { echo "ERROR the layout changed during the run"; status=2; }; \
	  exit $$status

# Before the top is routed, its global route stands in: its netlist, and its nets estimated from the
# global routes. Only the top's inputs change, and the results go to the development folder.
FLAT_GLOBAL_ROUTE ?= build/rls_top/global_route/rls_top.odb
FLAT_EARLY_OUT ?= build/timing_dev/flat_global_route
FLAT_EARLY_NETLIST := $(FLAT_EARLY_OUT)/inputs/rls_top_sim.v

$(FLAT_EARLY_NETLIST): TOP := rls_top
$(FLAT_EARLY_NETLIST): export FLAT_TOP := rls_top
$(FLAT_EARLY_NETLIST): export FLAT_LIBS := $(SLOW_LIBS) $(FLAT_SRAM_LIBS) $(FLAT_VIEWS_DIR)/rls_tile_slow.lib
$(FLAT_EARLY_NETLIST): export FLAT_REMOVED_CELLS := $(TAP_CELL)
$(FLAT_EARLY_NETLIST): FORCE
	$(call require_files,$(FLAT_GLOBAL_ROUTE),the top's global route comes from make global_route LEVEL=rls_top)
	$(call require_files,$(FLAT_VIEWS_DIR)/rls_tile_slow.lib,the views come from make abstract LEVEL=rls_tile)
	@rm -f $@
	$(call run_pnr,flow/checks/flat_timing_inputs.tcl,$(FLAT_GLOBAL_ROUTE),$(@D))

flat-timing-global-route: $(FLAT_EARLY_NETLIST)
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(FLAT_EARLY_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_EARLY_OUT)/inputs/rls_top.spef FLAT_OUT=$(FLAT_EARLY_OUT)

# The self-test moves the clock-to-output arcs of chain_out_valid in a copy of the slow view by 20 ps,
# and passes only if flat timing then fails that pin's setup on every tile. The flat and tile sessions
# read no view, so their figures and layout copy are taken from the last make flat-timing once the
# layout is shown unchanged, and only the view sessions run again.
FLAT_SELFTEST_OUT := $(FLAT_OUT)/selftest
FLAT_SELFTEST_PIN := chain_out_valid
FLAT_REUSED := $(foreach side,flat alone,$(side)_slow $(side)_fast)

flat-timing-selftest:
	$(call require_files,$(FLAT_VIEWS_DIR)/rls_tile_slow.lib $(FLAT_VIEWS_DIR)/rls_tile_fast.lib,the views come from make abstract LEVEL=rls_tile)
	$(call require_files,$(FLAT_SNAPSHOT)/inputs.sha $(foreach side,$(FLAT_REUSED),$(FLAT_OUT)/$(side)/figures.txt),they come from make flat-timing)
	@rm -rf $(FLAT_SELFTEST_OUT)
	@mkdir -p $(FLAT_SELFTEST_OUT)/views
	@for side in $(FLAT_REUSED); do mkdir -p $(FLAT_SELFTEST_OUT)/$$side; cp $(FLAT_OUT)/$$side/figures.txt $(FLAT_SELFTEST_OUT)/$$side/; done
	@cp $(FLAT_VIEWS_DIR)/rls_tile_fast.lib $(FLAT_SELFTEST_OUT)/views/
	@python3 flow/checks/check_views_shift.py $(FLAT_VIEWS_DIR)/rls_tile_slow.lib $(FLAT_SELFTEST_OUT)/views/rls_tile_slow.lib \
	  --pin $(FLAT_SELFTEST_PIN) --timing-type rising_edge --delta 20
	@if $(MAKE) --no-print-directory flat-timing FLAT_VIEWS_DIR=$(FLAT_SELFTEST_OUT)/views FLAT_OUT=$(FLAT_SELFTEST_OUT) \
	  FLAT_SNAPSHOT=$(FLAT_SNAPSHOT) FLAT_REUSE=1 FLAT_RUN_SIDES=view > $(FLAT_SELFTEST_OUT)/check.log 2>&1; then \
	  cat $(FLAT_SELFTEST_OUT)/check.log; echo "FAIL flat timing passed a view with a shifted arc"; exit 1; fi
	@grep -E '^flat-timing: |^ERROR' $(FLAT_SELFTEST_OUT)/check.log
	@shifted=$$(grep -cE '^u_tile_[0-7]/$(FLAT_SELFTEST_PIN) +[a-z_]+ +SS +setup .* FAIL$$' $(FLAT_SELFTEST_OUT)/flat_timing.txt); \
	  if [ "$$shifted" -eq 8 ]; then \
	    echo "PASS flat timing failed the shifted arc of $(FLAT_SELFTEST_PIN) on all 8 tiles"; \
	  else \
	    echo "FAIL flat timing failed the shifted arc of $(FLAT_SELFTEST_PIN) on $$shifted of 8 tiles"; exit 1; \
	  fi
