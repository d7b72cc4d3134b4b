# Hand-off views of both levels, each with its own checks, into a folder per level.
# The routed databases are read where the flow left them and are never rebuilt from here, so no view
# names one of them as a prerequisite.
HANDOFF_OUT ?= build/handoff
HANDOFF_TOP_FINAL ?= build/rls_top/final
HANDOFF_TILE_FINAL := build/rls_tile/final
HANDOFF_TILE_ABSTRACT := build/rls_tile/abstract
HANDOFF_THREADS ?= 4
HANDOFF_PINS ?= doc/pins
HANDOFF_LEVELS := rls_tile rls_top

HANDOFF_VIEWS = $(HANDOFF_OUT)/$(LEVEL)
HANDOFF_CHECKS = $(HANDOFF_OUT)/checks/$(LEVEL)

# each level in a make of its own with a clean environment, as make ci runs them
handoff_make = env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" $(MAKE) --no-print-directory -f Makefile \
  THREADS=$(HANDOFF_THREADS) TIMING_THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) \
  HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_TOP_FINAL=$(HANDOFF_TOP_FINAL) HANDOFF_PINS=$(HANDOFF_PINS)

# databases and views read, by level
HANDOFF_SOURCES_rls_tile := $(addprefix $(HANDOFF_TILE_FINAL)/rls_tile,.gds .def .v _sim.v .spef) \
  $(addprefix $(HANDOFF_TILE_ABSTRACT)/rls_tile,.lef _slow.lib _typical.lib _fast.lib) $(HANDOFF_TILE_ABSTRACT)/views.sdc
HANDOFF_SOURCES_rls_top := $(addprefix $(HANDOFF_TOP_FINAL)/rls_top,.odb .gds .def .v _sim.v .spef)
HANDOFF_SOURCES := $(HANDOFF_SOURCES_rls_tile) $(HANDOFF_SOURCES_rls_top)

# level settings
# The tile's grid ends on M5, where its straps are its supply pins; the top's supply pins are its M8
# and M9 straps, which the chip's grid lands on.
HANDOFF_FINAL_rls_tile := $(HANDOFF_TILE_FINAL)
HANDOFF_FINAL_rls_top := $(HANDOFF_TOP_FINAL)
HANDOFF_SUPPLY_LAYERS_rls_tile := M5
HANDOFF_SUPPLY_LAYERS_rls_top := M8 M9
HANDOFF_INSTANCES_rls_tile :=
HANDOFF_INSTANCES_rls_top := rls_tile=8 fakeregfile_128x64=4 fakeram_256x64=1
HANDOFF_PAIRS_rls_tile := --pair chain_in_:chain_out_
HANDOFF_PAIRS_rls_top :=
HANDOFF_FINAL = $(HANDOFF_FINAL_$(LEVEL))
HANDOFF_CORNERS := slow typical fast
HANDOFF_CHECK_STEPS_rls_tile := lef netlist views pins sdc
HANDOFF_CHECK_STEPS_rls_top := lef netlist views pins sdc
HANDOFF_CHECK_STEPS = $(HANDOFF_CHECK_STEPS_$(LEVEL))

.PHONY: handoff handoff-level handoff-views handoff-pin-maps handoff-selftest \
  $(addprefix handoff-check-,$(sort $(HANDOFF_CHECK_STEPS_rls_tile) $(HANDOFF_CHECK_STEPS_rls_top)))

# Every level's views are built and every check runs, whatever the ones before gave. The databases
# are summed at the start and again at the end, and the run fails if one changed on the way.
handoff:
	@missing=0; for file in $(HANDOFF_SOURCES); do \
	  if [ ! -f $$file ]; then echo "ERROR $$file is missing"; missing=1; fi; done; \
	  test $$missing -eq 0
	@rm -rf $(HANDOFF_OUT)
	@mkdir -p $(HANDOFF_OUT)/checks
	@sha256sum $(HANDOFF_SOURCES) > $(HANDOFF_OUT)/checks/sources.sha
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  start=$$(date +%s); \
	  if $(handoff_make) LEVEL=$$level handoff-level; then \
	    echo "PASS $$level ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "FAIL $$level ($$(( $$(date +%s) - start )) s)"; status=1; \
	  fi; \
	done; \
	if ! sha256sum --quiet -c $(HANDOFF_OUT)/checks/sources.sha; then \
	  echo "ERROR a database changed during the run"; status=1; fi; \
	python3 flow/handoff/manifest.py --out $(HANDOFF_OUT) --levels $(HANDOFF_LEVELS) \
	  --sources $(HANDOFF_OUT)/checks/sources.sha \
	  --checks $(foreach level,$(HANDOFF_LEVELS),$(foreach step,$(HANDOFF_CHECK_STEPS_$(level)),$(HANDOFF_OUT)/checks/$(level)/$(step).log)) \
	  || status=1; \
	exit $$status

handoff-level:
	@$(MAKE) --no-print-directory handoff-views
	@status=0; \
	for step in $(HANDOFF_CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory handoff-check-$$step > $(HANDOFF_CHECKS)/$$step.log 2>&1; then \
	    echo "PASS $(LEVEL) $$step: $$(grep -E ': [0-9]+ passed, ' $(HANDOFF_CHECKS)/$$step.log | tail -1)"; \
	  else \
	    echo "FAIL $(LEVEL) $$step, log in $(HANDOFF_CHECKS)/$$step.log"; \
	    tail -n 12 $(HANDOFF_CHECKS)/$$step.log | sed 's/^/    /'; status=1; \
	  fi; \
	done; \
	exit $$status

# views copied as they are
ifeq ($(LEVEL),rls_tile)
HANDOFF_COPIES := $(HANDOFF_TILE_FINAL)/rls_tile.gds $(HANDOFF_TILE_FINAL)/rls_tile.v $(HANDOFF_TILE_FINAL)/rls_tile.spef \
  $(addprefix $(HANDOFF_TILE_ABSTRACT)/rls_tile,.lef _slow.lib _typical.lib _fast.lib)
HANDOFF_BUILT :=
HANDOFF_VIEWS_SDC := $(HANDOFF_TILE_ABSTRACT)/views.sdc
else
HANDOFF_COPIES := $(addprefix $(HANDOFF_TOP_FINAL)/rls_top,.gds .v .spef)
HANDOFF_BUILT := $(HANDOFF_VIEWS)/rls_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/rls_top_$(corner).lib)
HANDOFF_VIEWS_SDC := $(HANDOFF_CHECKS)/views.sdc
endif

handoff-views: $(HANDOFF_BUILT)
	@mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@cp $(HANDOFF_COPIES) $(HANDOFF_VIEWS)/
	@$(MAKE) --no-print-directory -j$(THREADS) $(HANDOFF_SDCS)
	@echo "views of $(TOP) in $(HANDOFF_VIEWS)"

# The top's LEF: its outline and pins, every layer up to M7 blocked, and the M8 and M9 straps as
# supply pins.
$(HANDOFF_VIEWS)/rls_top.lef: export HANDOFF_LEF = $@
$(HANDOFF_VIEWS)/rls_top.lef: export HANDOFF_SUPPLY_LAYERS := $(HANDOFF_SUPPLY_LAYERS_rls_top)
$(HANDOFF_VIEWS)/rls_top.lef: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	$(call run_pnr,flow/handoff/lef.tcl,$(HANDOFF_TOP_FINAL)/rls_top.odb,$(HANDOFF_CHECKS)/lef_session)

# The top's timing views are written as the tile's are: one corner a session, from the routed top on
# its extracted parasitics, under the flow's constraints without the driving cells.
$(HANDOFF_CHECKS)/views.sdc: FORCE
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $@

HANDOFF_LIBS_slow := $(SLOW_LIBS) $(MACRO_SLOW_LIBS)
HANDOFF_LIBS_typical := $(TYPICAL_LIBS) $(patsubst %_slow.lib,%_typical.lib,$(MACRO_SLOW_LIBS))
HANDOFF_LIBS_fast := $(FAST_LIBS) $(MACRO_FAST_LIBS)
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_VIEWS)/rls_top_$(corner).lib: export ABSTRACT_LIBS := $(HANDOFF_LIBS_$(corner))))
$(HANDOFF_VIEWS)/rls_top_%.lib: export ABSTRACT_OUTPUT = $@
$(HANDOFF_VIEWS)/rls_top_%.lib: export ABSTRACT_SDC := $(HANDOFF_CHECKS)/views.sdc
$(HANDOFF_VIEWS)/rls_top_%.lib: export ABSTRACT_SPEF := $(HANDOFF_TOP_FINAL)/rls_top.spef
$(HANDOFF_VIEWS)/rls_top_%.lib: $(HANDOFF_CHECKS)/views.sdc
	@mkdir -p $(@D)
	@rm -f $@
	$(call run_pnr,flow/finish/abstract.tcl,$(HANDOFF_TOP_FINAL)/rls_top.odb,$(HANDOFF_CHECKS)/liberty_$*)

# delivered constraints
# Each mode's constraints are timed on the routed level and its extraction at SS and FF, one corner a
# session. Their budgets count from the register that the sign-off command's procedures choose at the
# corner of the session, and that register can differ between corners, so a file is delivered for
# every mode and corner. It sources nothing and writes each budget out against the register chosen
# in the project's session of its own corner.
HANDOFF_MODES = $(patsubst constraints/$(TOP)_%.sdc,%,$(MODE_SDCS))
HANDOFF_SDC_CORNERS := slow fast
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_SDC_OUT = $(HANDOFF_CHECKS)/sdc
HANDOFF_STA ?= sta
HANDOFF_SESSION_S ?= 1800

# one session in OpenSTA, which fails unless it writes its figures within the time-out
define run_sdc_session
	@mkdir -p $(@D)
	@rm -f $@
	@FLOW_TOP='$(TOP)' FLOW_RESULTS='$(@D)' SDC_NETLIST='$(HANDOFF_FINAL)/$(TOP)_sim.v' SDC_SPEF='$(HANDOFF_FINAL)/$(TOP).spef' \
	  timeout $(HANDOFF_SESSION_S) $(HANDOFF_STA) -no_init -no_splash -threads 1 -exit flow/handoff/time_sdc.tcl > $(@D)/session.log 2>&1 \
	  || { echo "ERROR the session in $(@D) failed or ran past $(HANDOFF_SESSION_S) s"; tail -5 $(@D)/session.log; exit 1; }
	@test -f $@ || { echo "ERROR $@ was not written, see $(@D)/session.log"; exit 1; }
endef

define sdc_session
$(HANDOFF_SDC_OUT)/$(1)_$(2)_$(3)/figures.txt: export SDC_LIBS = $$(HANDOFF_LIBS_$(3))
$(HANDOFF_SDC_OUT)/$(1)_$(2)_$(3)/figures.txt: export SDC_CONSTRAINTS = $(4)
$(HANDOFF_SDC_OUT)/$(1)_$(2)_$(3)/figures.txt: $(4) flow/handoff/time_sdc.tcl
	$$(run_sdc_session)
endef

define delivered_sdc
$(HANDOFF_VIEWS)/$(TOP)_$(1)_$(2).sdc: constraints/$(TOP)_$(1).sdc flow/handoff/resolve_sdc.py \
  $(HANDOFF_SDC_OUT)/project_$(1)_$(2)/figures.txt
	@python3 flow/handoff/resolve_sdc.py $$< $$@ --session $(2)=$(HANDOFF_SDC_OUT)/project_$(1)_$(2)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call sdc_session,project,$(mode),$(corner),constraints/$(TOP)_$(mode).sdc))\
  $(eval $(call sdc_session,delivered,$(mode),$(corner),$(HANDOFF_VIEWS)/$(TOP)_$(mode)_$(corner).sdc))\
  $(eval $(call delivered_sdc,$(mode),$(corner)))))

# checks
handoff-check-lef:
	python3 flow/handoff/check_lef.py --lef $(HANDOFF_VIEWS)/$(TOP).lef --def $(HANDOFF_FINAL)/$(TOP).def \
	  --blocked-up-to $(MAX_ROUTING_LAYER) --supply-layers $(HANDOFF_SUPPLY_LAYERS_$(LEVEL))

handoff-check-netlist:
	python3 flow/handoff/check_netlist.py $(HANDOFF_VIEWS)/$(TOP).v --top $(TOP) --instances $(HANDOFF_INSTANCES_$(LEVEL))


handoff-check-views:
	$(MAKE) --no-print-directory -j2 check-views VIEWS_DIR=$(HANDOFF_VIEWS) VIEWS_SDC=$(HANDOFF_VIEWS_SDC) \
	  VIEWS_NETLIST=$(HANDOFF_FINAL)/$(TOP)_sim.v VIEWS_SPEF=$(HANDOFF_FINAL)/$(TOP).spef \
	  VIEWS_OUT=$(HANDOFF_CHECKS)/views VIEWS_SOURCE='make handoff'

# the pin map from the delivered LEF, which must equal the committed one
handoff-check-pins:
	python3 $(HANDOFF_PINS)/pin_map.py $(HANDOFF_VIEWS)/$(TOP).lef --output $(HANDOFF_VIEWS)/$(TOP)_pins.csv \
	  $(HANDOFF_PAIRS_$(LEVEL))
	@if diff -u $(HANDOFF_PINS)/$(TOP).csv $(HANDOFF_VIEWS)/$(TOP)_pins.csv; then \
	  echo "pins: 1 passed, 0 failed"; \
	else \
	  echo "ERROR $(HANDOFF_PINS)/$(TOP).csv differs from the map of the delivered LEF (make handoff-pin-maps copies it)"; \
	  echo "pins: 0 passed, 1 failed"; exit 1; \
	fi

# Each corner's delivered constraints timed at that corner as the project's were, where every port and
# path group must keep its setup and hold slack within 1 ps. Every session runs, whatever the others
# gave.
HANDOFF_SDC_MODES = $(HANDOFF_MODES)
HANDOFF_SDC_LIMIT_PS := 1

handoff-check-sdc:
	@$(MAKE) --no-print-directory -k -j$(THREADS) \
	  $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_OUT)/delivered_$(mode)_$(corner)/figures.txt)); \
	python3 flow/handoff/check_sdc.py --results $(HANDOFF_SDC_OUT) --modes $(HANDOFF_SDC_MODES) \
	  --corners $(HANDOFF_SDC_CORNERS) --limit $(HANDOFF_SDC_LIMIT_PS)

# the committed maps taken from the last make handoff
handoff-pin-maps:
	$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF_OUT)/$(level)/$(level)_pins.csv $(HANDOFF_PINS)/$(level).csv;)

# Self-tests, each on a bad input planted in a scratch copy of the views of the last make handoff:
# the top's Liberty check on a slow view with the clock-to-output arcs of wt_valid moved by 20 ps, the
# LEF check on a copy with wt_valid moved by one pin pitch, the map comparison on a committed map with
# one offset changed, the facing check on a tile LEF with chain_out_data[5] moved, the netlist check
# on a top with one tile instance renamed, and the SDC check on the top's func constraints at SS without
# the setup budget of wt_ready and at FF as delivered, against the project's sessions of the last make
# handoff. Only the SS file lacks the budget, so the SDC check must fail wt_ready at SS alone.
HANDOFF_SELFTEST := $(HANDOFF_OUT)/selftest
HANDOFF_SELFTEST_PIN := wt_valid
HANDOFF_SELFTEST_SDC := $(HANDOFF_SELFTEST)/sdc
HANDOFF_SELFTEST_BUDGET := wt_ready

handoff-selftest:
	$(call require_files,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/$(level).lef) \
	  $(HANDOFF_OUT)/rls_top/rls_top_slow.lib $(HANDOFF_OUT)/rls_top/rls_top.v \
	  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_OUT)/rls_top/rls_top_func_$(corner).sdc) \
	  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_OUT)/checks/rls_top/sdc/project_func_$(corner)/figures.txt),they come from make handoff)
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)/pins $(HANDOFF_SELFTEST)/rls_top
	@status=0; \
	if $(handoff_make) LEVEL=rls_top check-views-selftest VIEWS_DIR=$(HANDOFF_OUT)/rls_top \
	  VIEWS_SDC=$(HANDOFF_OUT)/checks/rls_top/views.sdc VIEWS_NETLIST=$(HANDOFF_TOP_FINAL)/rls_top_sim.v \
	  VIEWS_SPEF=$(HANDOFF_TOP_FINAL)/rls_top.spef VIEWS_OUT=$(HANDOFF_SELFTEST)/views VIEWS_WIDTH_CREDIT=remove \
	  VIEWS_SOURCE='make handoff' SELFTEST_PIN=$(HANDOFF_SELFTEST_PIN) > $(HANDOFF_SELFTEST)/views.log 2>&1; then \
	  grep '^PASS' $(HANDOFF_SELFTEST)/views.log; \
	else \
	  tail -n 5 $(HANDOFF_SELFTEST)/views.log; echo "FAIL the Liberty self-test of the top"; status=1; \
	fi; \
	python3 flow/handoff/move_pin.py $(HANDOFF_OUT)/rls_top/rls_top.lef $(HANDOFF_SELFTEST)/rls_top/rls_top.lef \
	  --pin $(HANDOFF_SELFTEST_PIN) --dy 0.384 > /dev/null; \
	python3 flow/handoff/check_lef.py --lef $(HANDOFF_SELFTEST)/rls_top/rls_top.lef --def $(HANDOFF_TOP_FINAL)/rls_top.def \
	  --blocked-up-to M7 --supply-layers $(HANDOFF_SUPPLY_LAYERS_rls_top) > $(HANDOFF_SELFTEST)/lef.log; \
	result=$$?; \
	if [ $$result -ne 0 ] && [ "$$(grep -c '^FAIL' $(HANDOFF_SELFTEST)/lef.log)" = 2 ] \
	  && grep -q '^FAIL pin $(HANDOFF_SELFTEST_PIN): ' $(HANDOFF_SELFTEST)/lef.log; then \
	  echo "PASS the LEF check failed the moved pin $(HANDOFF_SELFTEST_PIN) alone"; \
	else \
	  echo "FAIL the LEF check on a moved pin: exit $$result, see $(HANDOFF_SELFTEST)/lef.log"; status=1; \
	fi; \
	mkdir -p $(HANDOFF_SELFTEST)/map/rls_top; \
	cp $(HANDOFF_OUT)/rls_top/rls_top.lef $(HANDOFF_SELFTEST)/map/rls_top/; \
	cp $(HANDOFF_PINS)/pin_map.py $(HANDOFF_SELFTEST)/pins/; \
	sed '2s/,[0-9.]*,\([0-9.]*\)\(,\|$$\)/,999.999,\1\2/' $(HANDOFF_PINS)/rls_top.csv > $(HANDOFF_SELFTEST)/pins/rls_top.csv; \
	if $(handoff_make) LEVEL=rls_top handoff-check-pins HANDOFF_PINS=$(HANDOFF_SELFTEST)/pins \
	  HANDOFF_OUT=$(HANDOFF_SELFTEST)/map > $(HANDOFF_SELFTEST)/pins.log 2>&1; then \
	  echo "FAIL the map comparison passed a committed map with a changed offset"; status=1; \
	elif grep -q '^+.*,M4,\|^+.*,M5,' $(HANDOFF_SELFTEST)/pins.log && grep -q '^pins: 0 passed, 1 failed' $(HANDOFF_SELFTEST)/pins.log; then \
	  echo "PASS the map comparison failed a committed map with a changed offset"; \
	else \
	  echo "FAIL the map comparison failed for another cause, see $(HANDOFF_SELFTEST)/pins.log"; status=1; \
	fi; \
	python3 flow/handoff/move_pin.py $(HANDOFF_OUT)/rls_tile/rls_tile.lef $(HANDOFF_SELFTEST)/rls_tile.lef \
	  --pin 'chain_out_data[5]' --dy 0.384 > /dev/null; \
	if python3 $(HANDOFF_PINS)/pin_map.py $(HANDOFF_SELFTEST)/rls_tile.lef --output $(HANDOFF_SELFTEST)/rls_tile_pins.csv \
	  $(HANDOFF_PAIRS_rls_tile) > $(HANDOFF_SELFTEST)/pairs.log; then \
	  echo "FAIL the facing check passed a tile with chain_out_data[5] moved"; status=1; \
	elif [ "$$(grep -c '^ERROR' $(HANDOFF_SELFTEST)/pairs.log)" = 1 ] \
	  && grep -q '^ERROR chain_in_data\[5\] .* do not face each other' $(HANDOFF_SELFTEST)/pairs.log; then \
	  echo "PASS the facing check failed chain_in_data[5] and chain_out_data[5] alone"; \
	else \
	  echo "FAIL the facing check on a moved pin, see $(HANDOFF_SELFTEST)/pairs.log"; status=1; \
	fi; \
	sed 's/^\( *\)rls_tile u_tile_3 /\1rls_spare u_tile_3 /' $(HANDOFF_OUT)/rls_top/rls_top.v > $(HANDOFF_SELFTEST)/rls_top/rls_top.v; \
	if python3 flow/handoff/check_netlist.py $(HANDOFF_SELFTEST)/rls_top/rls_top.v --top rls_top \
	  --instances $(HANDOFF_INSTANCES_rls_top) > $(HANDOFF_SELFTEST)/netlist.log; then \
	  echo "FAIL the netlist check passed a top with seven tiles"; status=1; \
	elif grep -q '^FAIL 7 instances of rls_tile, expected 8' $(HANDOFF_SELFTEST)/netlist.log \
	  && grep -q '^netlist: [0-9]* passed, 1 failed' $(HANDOFF_SELFTEST)/netlist.log; then \
	  echo "PASS the netlist check failed a top with seven tiles"; \
	else \
	  echo "FAIL the netlist check on seven tiles, see $(HANDOFF_SELFTEST)/netlist.log"; status=1; \
	fi; \
	mkdir -p $(HANDOFF_SELFTEST_SDC)/rls_top $(HANDOFF_SELFTEST_SDC)/checks/rls_top/sdc; \
	cp -r $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_OUT)/checks/rls_top/sdc/project_func_$(corner)) \
	  $(HANDOFF_SELFTEST_SDC)/checks/rls_top/sdc/; \
	cp $(HANDOFF_OUT)/rls_top/rls_top_func_fast.sdc $(HANDOFF_SELFTEST_SDC)/rls_top/; \
	grep -v '^set_input_delay .* -max [0-9.]* \[get_ports $(HANDOFF_SELFTEST_BUDGET)\]$$' $(HANDOFF_OUT)/rls_top/rls_top_func_slow.sdc \
	  > $(HANDOFF_SELFTEST_SDC)/rls_top/rls_top_func_slow.sdc; \
	removed=$$(( $$(wc -l < $(HANDOFF_OUT)/rls_top/rls_top_func_slow.sdc) - $$(wc -l < $(HANDOFF_SELFTEST_SDC)/rls_top/rls_top_func_slow.sdc) )); \
	if [ $$removed -ne 1 ]; then \
	  echo "FAIL the SDC self-test removed $$removed lines from the top's func constraints at SS instead of one"; status=1; \
	elif $(handoff_make) LEVEL=rls_top handoff-check-sdc HANDOFF_OUT=$(HANDOFF_SELFTEST_SDC) HANDOFF_SDC_MODES=func \
	  > $(HANDOFF_SELFTEST)/sdc.log 2>&1; then \
	  echo "FAIL the SDC check passed constraints without the setup budget of $(HANDOFF_SELFTEST_BUDGET)"; status=1; \
	elif grep -q '^FAIL func SS port $(HANDOFF_SELFTEST_BUDGET) setup: ' $(HANDOFF_SELFTEST)/sdc.log \
	  && ! grep '^FAIL ' $(HANDOFF_SELFTEST)/sdc.log | grep -qv '^FAIL func SS port $(HANDOFF_SELFTEST_BUDGET) setup: ' \
	  && grep -q '^func FF: [0-9]* rows, ' $(HANDOFF_SELFTEST)/sdc.log; then \
	  echo "PASS the SDC check failed the setup of $(HANDOFF_SELFTEST_BUDGET) at SS alone without its budget in the SS file ($$(grep -c '^FAIL ' $(HANDOFF_SELFTEST)/sdc.log) figures)"; \
	else \
	  echo "FAIL the SDC check on a removed budget, see $(HANDOFF_SELFTEST)/sdc.log"; status=1; \
	fi; \
	exit $$status
