LEVEL ?= rls_tile
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

include flow/common/platform.mk
include flow/$(LEVEL)/config.mk
include tools/tools.mk

BUILD := build/$(LEVEL)
include eco/release_1_5/source.mk

# The top is built from the patched copy of release 1.5. Make writes the copy before it reads the rest
# of the makefiles, and the top never falls back to the release 1.3 sources.
ifeq ($(LEVEL),rls_top)
DESIGN_JSON := $(RELEASE_DESIGN)
include $(RELEASE_BUILD)/design.mk
export FLOORPLAN_REVISION := 0x$(RELEASE_REVISION)
else
DESIGN_JSON := designs/$(LEVEL).json
endif
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(if $(filter rls_top,$(LEVEL)),,$(RTL_FALLBACK)))
CLOCK_PORTS := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON)))

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/floorplan/$(TOP).odb
GLOBAL_PLACE := $(BUILD)/global_place/$(TOP).odb
PLACE := $(BUILD)/place/$(TOP).odb
PLACED_DEF := $(BUILD)/place/$(TOP).def
EQUIV := $(BUILD)/equiv

# a level's own stage script wins over the common one
stage_script = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/common/$(1).tcl)
FLOW_SCRIPTS := $(filter-out flow/common/checks.tcl flow/common/image.tcl,$(wildcard flow/common/*.tcl flow/$(LEVEL)/*.tcl))
SETTINGS := flow/common/platform.mk flow/$(LEVEL)/config.mk tools/tools.mk

# settings marked export in platform.mk and config.mk reach the stage scripts as environment variables
export FLOW_TOP := $(TOP)
export FLOW_THREADS := $(THREADS)
export FLOW_LEVEL := $(LEVEL)

.PHONY: synth floorplan global_place place check equiv early floorplan-check formal ci FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
global_place: $(GLOBAL_PLACE)
place: $(PLACED_DEF)

# Each stage keeps the checksums of its inputs, its settings and the tools' versions in inputs.sha,
# which is rewritten only when one of them changes; make then compares that file's date alone.
define checksums
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sha: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(wildcard tools/hooks/$(TOP)_synth.sdc) $(SETTINGS) $(MACRO_SLOW_LIBS) FORCE
	$(checksums)
$(NETLIST): $(BUILD)/synth/inputs.sha
	@rm -f $@
	$(call run_synth,$(BUILD)/synth)

$(BUILD)/floorplan/inputs.sha: $(NETLIST) $(FLOW_SDC) $(FLOW_SCRIPTS) $(SETTINGS) $(FLOORPLAN_INPUTS) FORCE
	$(checksums)
$(FLOORPLAN): $(BUILD)/floorplan/inputs.sha
	@rm -f $@
	$(call run_pnr,$(call stage_script,floorplan),$(NETLIST),$(BUILD)/floorplan)

$(BUILD)/global_place/inputs.sha: $(FLOORPLAN) $(FLOW_SDC) $(FLOW_SCRIPTS) $(SETTINGS) FORCE
	$(checksums)
$(GLOBAL_PLACE): $(BUILD)/global_place/inputs.sha
	@rm -f $@
	$(call run_pnr,$(call stage_script,global_place),$(FLOORPLAN),$(BUILD)/global_place)

$(BUILD)/place/inputs.sha: $(GLOBAL_PLACE) $(FLOW_SDC) $(FLOW_SCRIPTS) $(SETTINGS) FORCE
	$(checksums)
$(PLACED_DEF): $(BUILD)/place/inputs.sha
	@rm -f $@ $(PLACE)
	$(call run_pnr,$(call stage_script,detail_place),$(GLOBAL_PLACE),$(BUILD)/place)
	$(call run_image,$(PLACED_DEF),$(BUILD)/place/$(TOP).png)

# every mode's constraints on the global placement
CHECKS := $(foreach sdc,$(MODE_SDCS),$(BUILD)/check/$(basename $(notdir $(sdc)))/checks.txt)
check: $(CHECKS)
$(BUILD)/check/%/checks.txt: $(GLOBAL_PLACE) FORCE
	$(call run_checks,$(GLOBAL_PLACE),constraints/$*.sdc,$(BUILD)/check/$*)

# the globally placed netlist, after scan swap and stitch, against the RTL
equiv: $(GLOBAL_PLACE) $(NETLIST)
	$(call run_equiv,$(GLOBAL_PLACE),$(BUILD)/synth/stages,$(EQUIV))

# sign-off's early judgement of the constraints and taps, on the placed DEF unless another input is named
EARLY_INPUT ?= $(PLACED_DEF)
EARLY_OUT ?= $(BUILD)/early
early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(EARLY_INPUT) --out $(EARLY_OUT)

# the placed DEF against the floorplan and scan targets, and the routed one (floorplan-check-final)
floorplan-check: $(PLACED_DEF)
	$(call run_floorplan_check,$(PLACED_DEF),$(BUILD)/floorplan_check)

# The floorplan check on the bad cases in tests/cases/floorplan, each of which must fail it. The cases
# hold revision 0x01, the check's target when no revision is named, so the top's revision is not passed.
.PHONY: floorplan-selftest
floorplan-selftest:
	FLOORPLAN_REVISION= CHECK_TOOL=$(PNR_TOOL) tests/cases/floorplan/run_cases.sh

# proofs on the RTL (tests/formal): each task of a proof runs in a folder of its own; a self-test task,
# which narrows what the proof allows, has to fail, and the proof tool then exits 0
FORMAL_DIR ?= tests/formal
FORMAL_OUT ?= build/formal
FORMAL_PROOFS ?= ring_slots weight_status
formal:
	@rm -rf $(FORMAL_OUT)
	@mkdir -p $(FORMAL_OUT)
	@status=0; for proof in $(FORMAL_PROOFS); do for task in prove selftest; do \
	  if (cd $(FORMAL_DIR) && sby -f -d $(abspath $(FORMAL_OUT))/$$proof/$$task $$proof.sby $$task) \
	    > $(FORMAL_OUT)/$$proof.$$task.log 2>&1; then \
	    echo "PASS $$proof $$task: $$(grep -h -m1 -E 'summary: (successful proof|engine_0 \(abc pdr\) returned PASS|  failed assertion)' $(FORMAL_OUT)/$$proof.$$task.log | sed 's/.*summary: *//')"; \
	  else \
	    echo "FAIL $$proof $$task"; tail -5 $(FORMAL_OUT)/$$proof.$$task.log; status=1; \
	  fi; done; done; exit $$status

# A step that builds a level runs in a make of its own with a clean environment, so that the settings
# that this make exported for its own level never reach the other level's tools. The top's synthesis
# took the tile's synthesis derate from the environment when make ci ran it.
level_make = env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" $(MAKE) --no-print-directory THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)

# continuous integration
# Every step runs, whatever the others gave, with its output in build/ci/STEP.log and its PASS or FAIL
# line printed as it ends. Three lanes run side by side, one step of each at a time. The top's mutants
# have a lane of their own, since they take the longest. Steps take CI_THREADS threads, and those of
# the light source lane CI_SOURCE_THREADS, so that the lanes together take at most the machine's 15
# cores.
CI_OUT := build/ci
CI_THREADS := 5
CI_SOURCE_THREADS := 4
CI_MUTANTS_LANE := top-mutants

# The layout steps keep this order, because each one walks the tile's flow stages and rewrites their
# input checksums (the top's stages read the tile's views), and the scan simulations share their cell
# models and the tile's chain file.
CI_LAYOUT_LANE := flow equiv tile-early tile-floorplan tile-scan top-early top-floorplan top-scan \
  tile-final top-final self-tests

# these read only sources and the patched copy, and write only their own folders
CI_SOURCE_LANE := model release-model tile-bench top-bench xprop formal reset-skew

CI_STEPS := $(CI_MUTANTS_LANE) $(CI_LAYOUT_LANE) $(CI_SOURCE_LANE)
CI_RUNS := $(addprefix ci-run-,$(CI_STEPS))
.PHONY: ci $(CI_RUNS) $(addprefix ci-,$(CI_STEPS))

# each step of a lane waits for the one before it
ci_lane = $(if $(word 2,$(1)),$(eval ci-run-$(word 2,$(1)): ci-run-$(word 1,$(1)))$(call ci_lane,$(wordlist 2,$(words $(1)),$(1))))
$(call ci_lane,$(CI_LAYOUT_LANE))
$(call ci_lane,$(CI_SOURCE_LANE))

# A step without a result, as when the scheduling make itself stops, counts as failed.
ci:
	@rm -rf $(CI_OUT)/status
	@mkdir -p $(CI_OUT)/status
	@$(MAKE) --no-print-directory -j 3 --output-sync=target $(CI_RUNS); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  case "$$(cat $(CI_OUT)/status/$$step 2>/dev/null)" in \
	    PASS) passed=$$((passed + 1)) ;; \
	    FAIL) failed=$$((failed + 1)) ;; \
	    *) failed=$$((failed + 1)); echo "FAIL $$step (no result)" ;; \
	  esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The step's make is cut off from the jobserver, so that nothing it starts runs under the lanes' -j.
$(CI_RUNS): ci-run-%:
	@start=$$(date +%s); \
	if env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory \
	  THREADS=$(if $(filter $*,$(CI_SOURCE_LANE)),$(CI_SOURCE_THREADS),$(CI_THREADS)) FLOW_HOME=$(FLOW_HOME) ci-$* \
	  > $(CI_OUT)/$*.log 2>&1; then \
	  echo PASS > $(CI_OUT)/status/$*; \
	  echo "PASS $* ($$(( $$(date +%s) - start )) s)"; \
	else \
	  echo FAIL > $(CI_OUT)/status/$*; \
	  echo "FAIL $* ($$(( $$(date +%s) - start )) s), log in $(CI_OUT)/$*.log"; \
	  tail -n 15 $(CI_OUT)/$*.log | sed 's/^/    /'; \
	fi

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/tests

ci-release-model:
	$(level_make) release-model

ci-tile-bench:
	signoff run signoff/rls_tile.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_bench

ci-top-bench:
	$(level_make) release-source
	signoff run signoff/rls_top.toml -j $(THREADS) --only lock,design,bench,coverage --out $(CI_OUT)/top_bench

ci-top-mutants:
	$(level_make) release-source
	signoff run signoff/rls_top.toml -j $(THREADS) --only mutants --out $(CI_OUT)/top_mutants

ci-flow:
	$(level_make) LEVEL=rls_tile check

ci-equiv:
	$(level_make) LEVEL=rls_tile equiv

ci-tile-early:
	$(level_make) LEVEL=rls_tile early EARLY_OUT=$(CI_OUT)/tile_early

ci-tile-floorplan:
	$(level_make) LEVEL=rls_tile floorplan-check

ci-top-early:
	$(level_make) LEVEL=rls_top early EARLY_OUT=$(CI_OUT)/top_early

ci-top-floorplan:
	$(level_make) LEVEL=rls_top floorplan-check

ci-tile-scan:
	$(level_make) LEVEL=rls_tile scan-sim

ci-top-scan:
	$(level_make) LEVEL=rls_top scan-sim

ci-xprop:
	$(level_make) xprop-release

ci-formal:
	$(level_make) release-formal

ci-reset-skew:
	$(level_make) reset-skew

# both levels routed and streamed, with the own checks of their final layouts
ci-tile-final:
	$(level_make) LEVEL=rls_tile route gds
	$(level_make) -f Makefile -f flow/finish/abstract.mk LEVEL=rls_tile abstract
	$(level_make) LEVEL=rls_tile measure
	$(level_make) LEVEL=rls_tile check-views
	$(level_make) LEVEL=rls_tile scan-sim SCAN_STAGE=final
	$(level_make) LEVEL=rls_tile floorplan-check-final

ci-top-final:
	$(level_make) LEVEL=rls_top route gds
	$(level_make) LEVEL=rls_top measure
	$(level_make) LEVEL=rls_top scan-sim SCAN_STAGE=final
	$(level_make) LEVEL=rls_top floorplan-check-final
	$(level_make) LEVEL=rls_top xprop-final

# each own check of the final layouts fails once on a bad input, and so does the floorplan check
ci-self-tests:
	$(level_make) LEVEL=rls_top floorplan-selftest
	$(level_make) release-source-selftest
	$(level_make) reset-skew-before
	$(level_make) measure-selftest
	$(level_make) LEVEL=rls_tile check-views-selftest
	$(level_make) LEVEL=rls_tile scan-sim-broken SCAN_STAGE=final
	$(level_make) LEVEL=rls_top scan-sim-broken SCAN_STAGE=final

FORCE:
include flow/common/route.mk
include tools/sim.mk
include flow/finish/finish.mk
-include flow/checks/timing.mk
-include flow/checks/measure.mk
-include flow/handoff/handoff.mk

# the floorplan check on the routed DEF, whose utilization is judged on the placed design's cell area
# from the check of the placed DEF
.PHONY: floorplan-check-final
floorplan-check-final: floorplan-check $(FINAL_DEF)
	@area=$$(sed -n 's/^PASS utilization: .*(cells \([0-9.]*\) um2 over .*/\1/p' $(BUILD)/floorplan_check/check.log); \
	  test -n "$$area" || { echo "no passed utilization in $(BUILD)/floorplan_check/check.log"; exit 1; }; \
	  export FLOORPLAN_PLACED_AREA_UM2=$$area; \
	  $(MAKE) --no-print-directory floorplan-check-routed
.PHONY: floorplan-check-routed
floorplan-check-routed:
	$(call run_floorplan_check,$(FINAL_DEF),$(BUILD)/floorplan_check_final)

# the four-state simulation of the routed top, with the tile's routed netlist in every tile
.PHONY: xprop-final
xprop-final:
	@$(MAKE) --no-print-directory xprop XPROP=build/rls_top/xprop_final XPROP_VT_TAGS='$(VT_TAGS)' \
	  XPROP_PLUSARGS='+scan_free +revision=$(RELEASE_REVISION)' \
	  XPROP_FILES='$(SCAN_SRAM_MODELS) build/rls_tile/final/rls_tile_sim.v build/rls_top/final/rls_top_sim.v'

# the four-state simulation of the patched copy's RTL
.PHONY: xprop-release
xprop-release: $(RELEASE_DESIGN)
	@$(MAKE) --no-print-directory xprop XPROP=$(RELEASE_BUILD)/xprop XPROP_PLUSARGS=+revision=$(RELEASE_REVISION) \
	  XPROP_FILES="$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RELEASE_DESIGN))"

# Sign-off of every level from a clean checkout: the tile is routed, streamed and written as views,
# signed off and checked, then the top is routed with the tile as a hardened block, signed off and
# checked. Every step runs, whatever the ones before it gave, and the target fails unless each sign-off
# run ends in SIGNOFF PASS and each own check passes.
SIGNOFF_OUT := build/signoff
SIGNOFF_STEPS := tile-layout tile-signoff tile-measure tile-views tile-scan-final tile-floorplan \
  top-layout top-signoff top-measure top-flat-timing top-scan-final top-xprop top-floorplan

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory signoff-$$step > $(SIGNOFF_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s), log in $(SIGNOFF_OUT)/$$step.log"; \
	    tail -n 5 $(SIGNOFF_OUT)/$$step.log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RELEASE=1 applies the release bars, under which an open item fails
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)

# a sign-off run passes only with the verdict SIGNOFF PASS, whatever its exit code
signoff_verdict = grep -qE '^SIGNOFF PASS( |$$)' $(1)

signoff-tile-layout:
	$(level_make) LEVEL=rls_tile route gds
	$(level_make) -f Makefile -f flow/finish/abstract.mk LEVEL=rls_tile abstract

signoff-tile-signoff:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/rls_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rls_tile | tee $(SIGNOFF_OUT)/rls_tile.txt
	$(call signoff_verdict,$(SIGNOFF_OUT)/rls_tile.txt)

signoff-tile-measure:
	$(level_make) LEVEL=rls_tile measure

signoff-tile-views:
	$(level_make) LEVEL=rls_tile check-views

signoff-tile-scan-final:
	$(level_make) LEVEL=rls_tile scan-sim SCAN_STAGE=final

signoff-top-layout:
	$(level_make) release-source
	$(level_make) LEVEL=rls_top route gds

signoff-top-signoff:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/rls_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rls_top | tee $(SIGNOFF_OUT)/rls_top.txt
	$(call signoff_verdict,$(SIGNOFF_OUT)/rls_top.txt)

signoff-top-measure:
	$(level_make) LEVEL=rls_top measure

signoff-top-flat-timing:
	$(level_make) LEVEL=rls_top flat-timing

signoff-top-scan-final:
	$(level_make) LEVEL=rls_top scan-sim SCAN_STAGE=final

signoff-tile-floorplan:
	$(level_make) LEVEL=rls_tile floorplan-check-final

signoff-top-xprop:
	$(level_make) LEVEL=rls_top xprop-final
	$(level_make) xprop-release

signoff-top-floorplan:
	$(level_make) LEVEL=rls_top floorplan-check-final

# the committed pictures in runs/pictures, made from the pictures of the build's stages at the widths
# that the records use
PICTURES := rls_tile:final:final:1000 rls_tile:global_route:global_route:500 rls_tile:place:placed:500 \
  rls_top:final:final:2400 rls_top:global_route:global_route:1400 rls_top:place:placed:1400
.PHONY: pictures
pictures:
	$(level_make) LEVEL=rls_tile picture spare-picture
	$(level_make) LEVEL=rls_top picture spare-picture
	@for level in rls_tile rls_top; do \
	  cp build/$$level/final/$${level}_spares.png runs/pictures/$${level}_spares.png || exit 1; \
	  echo "runs/pictures/$${level}_spares.png from build/$$level/final/$${level}_spares.png"; \
	done
	@for entry in $(PICTURES); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  test -f build/$$1/$$2/$$1.png || { echo "no picture build/$$1/$$2/$$1.png"; exit 1; }; \
	  magick build/$$1/$$2/$$1.png -resize $$4x -colors 256 PNG8:runs/pictures/$$1_$$3.png || exit 1; \
	  echo "runs/pictures/$$1_$$3.png from build/$$1/$$2/$$1.png"; \
	done

# picture of a level's final layout
.PHONY: picture
picture: $(BUILD)/final/$(TOP).png
$(BUILD)/final/$(TOP).png: $(FINAL_DEF) flow/common/image.tcl
	$(call run_image,$(FINAL_DEF),$@)

# picture of a level's spare and revision cells among its other cells, drawn from the final DEF
SPARE_PICTURE_SCALE_rls_tile := 10
SPARE_PICTURE_SCALE_rls_top := 3
.PHONY: spare-picture
spare-picture: $(BUILD)/final/$(TOP)_spares.png
$(BUILD)/final/$(TOP)_spares.png: $(FINAL_DEF) flow/finish/spare_picture.py
	@python3 flow/finish/spare_picture.py --def $(FINAL_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --scale $(SPARE_PICTURE_SCALE_$(LEVEL)) --output $(BUILD)/final/$(TOP)_spares.mvg
	@magick mvg:$(BUILD)/final/$(TOP)_spares.mvg -colors 64 PNG8:$@
