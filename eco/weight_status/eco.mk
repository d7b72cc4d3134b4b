# Release 1.2: the weight-set status, made as an ECO on the routed release 1.1 top.
# The release 1.1 sources stay in place. The patches of this folder are applied to a copy of them
# under build/, which the ECO's synthesis, bench and sign-off read.
ECO := weight_status
ECO_DIR := eco/$(ECO)
ECO_BUILD := build/eco/$(ECO)
ECO_TREE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED := rtl tb tests/cases tests/formal model designs
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)
ECO_DESIGN := $(ECO_BUILD)/rls_top.json
ECO_APPLIED := $(ECO_TREE)/applied.txt
include $(ECO_DIR)/settings.mk

.PHONY: eco-source eco-synth eco-estimate eco-formal

eco-source: $(ECO_DESIGN)

# patched copy
# A patch must apply exactly: a hunk that needs an offset or fuzz, or that fails, stops the build.
$(ECO_BUILD)/source.sha: $(ECO_PATCHES) $(ECO_COPIED_FILES) $(ECO_DIR)/eco.mk $(ECO_DIR)/design.py FORCE
	$(checksums)
$(ECO_APPLIED): $(ECO_BUILD)/source.sha
	@echo patches of $(ECO) on a copy of the release 1.1 sources
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	@cp -r --parents $(ECO_COPIED) $(ECO_TREE)/
	@find $(ECO_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@for file in $(ECO_PATCHES); do \
	  if ! patch -d $(ECO_TREE) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - < $$file \
	    > $(ECO_BUILD)/patch.log 2>&1 || grep -qiE 'offset|fuzz|failed|ignored|reversed' $(ECO_BUILD)/patch.log; then \
	    cat $(ECO_BUILD)/patch.log >&2; echo "ERROR $$file does not apply cleanly" >&2; rm -rf $(ECO_TREE); exit 1; \
	  fi; \
	  echo "$$file: $$(grep -c '^patching file' $(ECO_BUILD)/patch.log) files"; \
	done > $(ECO_BUILD)/applied.new
	@mv $(ECO_BUILD)/applied.new $@
	@cat $@

$(ECO_DESIGN): $(ECO_APPLIED)
	@python3 $(ECO_DIR)/design.py --tree $(ECO_TREE) --design $(ECO_TREE)/designs/rls_top.json --output $@

# the proofs that the patches add, on the patched copy
eco-formal: $(ECO_APPLIED)
	@$(MAKE) --no-print-directory formal FORMAL_DIR=$(ECO_TREE)/tests/formal FORMAL_OUT=$(ECO_BUILD)/formal \
	  FORMAL_PROOFS=weight_status

# synthesis of the patched top, which the equivalence checks compare the ECO with
ECO_SYNTH := $(ECO_BUILD)/synth/rls_top.v
ECO_RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

eco-synth: $(ECO_SYNTH)
$(ECO_BUILD)/synth/inputs.sha: $(ECO_APPLIED) $(SYNTH_SDC) tools/synth.tcl $(wildcard tools/hooks/$(TOP)_synth.sdc) \
  $(SETTINGS) $(MACRO_SLOW_LIBS) FORCE
	$(checksums)
$(ECO_SYNTH): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH): $(ECO_BUILD)/synth/inputs.sha $(ECO_DESIGN)
	@rm -f $@
	$(call run_synth,$(ECO_BUILD)/synth)

# Cell estimate: the register file synthesized alone, before and after the patches, under the top's
# constraints. The difference is the ECO's estimate, and the sign-off bound on added cells is twice it.
ECO_ESTIMATE := $(ECO_BUILD)/estimate/estimate.txt
ECO_ESTIMATE_MODULE := rls_register_file
ECO_ESTIMATE_SIDES := $(ECO_BUILD)/estimate/release_1_1/$(ECO_ESTIMATE_MODULE).v $(ECO_BUILD)/estimate/patched/$(ECO_ESTIMATE_MODULE).v

eco-estimate: $(ECO_ESTIMATE)
$(ECO_BUILD)/estimate/release_1_1/$(ECO_ESTIMATE_MODULE).v: RTL_FILES = rtl/top/$(ECO_ESTIMATE_MODULE).sv
$(ECO_BUILD)/estimate/patched/$(ECO_ESTIMATE_MODULE).v: RTL_FILES = $(ECO_TREE)/rtl/top/$(ECO_ESTIMATE_MODULE).sv
$(ECO_ESTIMATE_SIDES): TOP = $(ECO_ESTIMATE_MODULE)
$(ECO_ESTIMATE_SIDES): MACROS =
$(ECO_ESTIMATE_SIDES): MACRO_SLOW_LIBS =
$(ECO_ESTIMATE_SIDES): $(ECO_APPLIED) tools/synth.tcl
	@rm -f $@
	$(call run_synth,$(@D))
$(ECO_ESTIMATE): $(ECO_ESTIMATE_SIDES) $(ECO_DIR)/estimate.py
	@python3 $(ECO_DIR)/estimate.py --before $(ECO_BUILD)/estimate/release_1_1 --after $(ECO_BUILD)/estimate/patched \
	  --output $@

# The ECO on the layout: one script a step, each reading the database of the step before and writing its
# own. The start is the routed release 1.1 top ahead of fill, after its repair on the extracted routes,
# which the top's route stage writes as repaired.odb. Its DEF is the start of the sign-off's [frozen].
ECO_START_INPUT := build/rls_top/final/repaired.odb
ECO_STEPS := start logic place clock scan route final
ECO_FINAL := $(ECO_BUILD)/final/rls_top.odb
ECO_FINAL_DEF := $(ECO_BUILD)/final/rls_top.def
ECO_FINAL_GDS := $(ECO_BUILD)/final/rls_top.gds
ECO_SETTINGS := $(SETTINGS) flow/common/route.mk flow/finish/finish.mk $(ECO_DIR)/settings.mk flow/common/open.tcl $(FLOW_SDC) $(wildcard tools/hooks/eco_route.tcl)

$(ECO_START_INPUT): $(FINAL)

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_FINAL)
eco-gds: $(ECO_FINAL_GDS)

# each step reads the database of the one before it
ECO_INPUT_start := $(ECO_START_INPUT)
ECO_INPUT_logic := $(ECO_BUILD)/start/rls_top.odb
ECO_INPUT_place := $(ECO_BUILD)/logic/rls_top.odb
ECO_INPUT_clock := $(ECO_BUILD)/place/rls_top.odb
ECO_INPUT_scan := $(ECO_BUILD)/clock/rls_top.odb
ECO_INPUT_route := $(ECO_BUILD)/scan/rls_top.odb
ECO_INPUT_final := $(ECO_BUILD)/route/rls_top.odb

define eco_step
$(ECO_BUILD)/$(1)/inputs.sha: $(ECO_INPUT_$(1)) $(ECO_DIR)/$(1).tcl $(ECO_SETTINGS) FORCE
	$$(checksums)
$(ECO_BUILD)/$(1)/rls_top.odb: $(ECO_BUILD)/$(1)/inputs.sha
	@rm -f $$@
	$$(call run_pnr,$(ECO_DIR)/$(1).tcl,$(ECO_INPUT_$(1)),$(ECO_BUILD)/$(1))
endef
$(foreach step,$(ECO_STEPS),$(eval $(call eco_step,$(step))))

# GDS of the ECO'd top, streamed as the release 1.1 top's is
$(ECO_FINAL_DEF): $(ECO_FINAL)
$(ECO_FINAL_GDS): $(ECO_FINAL) $(ECO_FINAL_DEF) flow/finish/gds.py $(MACRO_GDS)
	@echo GDS of the ECO of $(TOP)
	@rm -f $@
	@GDS_DEF='$(ECO_FINAL_DEF)' GDS_OUTPUT='$@' GDS_TECH='$(GDS_TECH)' \
	  GDS_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' GDS_CELLS='$(CELL_GDS) $(MACRO_GDS)' \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/finish/gds.py > $(ECO_BUILD)/final/gds.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/final/gds.log; exit 1)
	@tail -1 $(ECO_BUILD)/final/gds.log

# own checks of the ECO'd top, with the release 1.1 tile
.PHONY: eco-flat-timing eco-measure eco-scan-sim eco-scan-sim-broken eco-xprop eco-xprop-rtl eco-floorplan-check \
  eco-floorplan-base
ECO_FINAL_NETLIST := $(ECO_BUILD)/final/rls_top_sim.v
ECO_FINAL_SPEF := $(ECO_BUILD)/final/rls_top.spef

eco-flat-timing:
	$(level_make) LEVEL=rls_top flat-timing FLAT_TOP_NETLIST=$(ECO_FINAL_NETLIST) FLAT_TOP_SPEF=$(ECO_FINAL_SPEF) \
	  FLAT_OUT=$(ECO_BUILD)/flat_timing

eco-measure:
	$(level_make) LEVEL=rls_top measure MEASURE_DATABASE=$(ECO_FINAL) MEASURE_SPEF=$(ECO_FINAL_SPEF) \
	  MEASURE_OUT=$(ECO_BUILD)/measure

ECO_SCAN = SCAN_STAGE=final SCAN_SIM=$(ECO_BUILD)/scan_sim SCAN_FINAL_rls_top=$(ECO_BUILD)/final
eco-scan-sim:
	$(level_make) LEVEL=rls_top scan-sim $(ECO_SCAN)

eco-scan-sim-broken:
	$(level_make) LEVEL=rls_top scan-sim-broken $(ECO_SCAN)

# the four-state simulation on the ECO'd routed netlist, with the routed tile, and on the patched RTL
eco-xprop:
	$(level_make) xprop XPROP=$(ECO_BUILD)/xprop XPROP_VT_TAGS='$(VT_TAGS)' XPROP_PLUSARGS=+scan_free \
	  XPROP_FILES='rtl/mem/fakeram_256x64.sv rtl/mem/fakeregfile_128x64.sv build/rls_tile/final/rls_tile_sim.v $(ECO_FINAL_NETLIST)'

eco-xprop-rtl: $(ECO_DESIGN)
	$(level_make) xprop XPROP=$(ECO_BUILD)/xprop_rtl XPROP_FILES='$(ECO_RTL_FILES)'

# The utilization item takes the release 1.1 placed area, from the floorplan check of its placed
# DEF, and the area that the ECO added, from its final step. The other items read the ECO'd DEF.
eco-floorplan-base:
	@$(MAKE) --no-print-directory floorplan-check

eco-floorplan-check: eco-floorplan-base $(ECO_FINAL_DEF)
	@placed=$$(sed -n 's/^PASS utilization: .*(cells \([0-9.]*\) um2 over .*/\1/p' $(BUILD)/floorplan_check/check.log); \
	  added=$$(sed -n 's/^eco_area_added_um2 //p' $(ECO_BUILD)/final/metrics.txt); \
	  FLOORPLAN_PLACED_AREA_UM2="$$placed" FLOORPLAN_ADDED_AREA_UM2="$$added" \
	  $(MAKE) --no-print-directory eco-floorplan-run

.PHONY: eco-floorplan-run
eco-floorplan-run:
	$(call run_floorplan_check,$(ECO_FINAL_DEF),$(ECO_BUILD)/floorplan_check)

# picture of the ECO's cells among those of the register file's corner
ECO_PICTURE := $(ECO_BUILD)/final/rls_top_eco.png
.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)
$(ECO_PICTURE): $(ECO_FINAL_DEF) $(ECO_DIR)/picture.py
	@python3 $(ECO_DIR)/picture.py --def $(ECO_FINAL_DEF) --added $(ECO_BUILD)/final/added.txt \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --scale 30 --output $(ECO_BUILD)/final/rls_top_eco.mvg
	@magick mvg:$(ECO_BUILD)/final/rls_top_eco.mvg -colors 64 PNG8:$@

# The patch step fails once on each bad input: a copy of the RTL patch with one context line changed,
# which would need fuzz, and one whose first hunk is moved three lines down, which would need an offset.
ECO_SELFTEST := $(ECO_BUILD)/selftest
.PHONY: eco-source-selftest
eco-source-selftest:
	@rm -rf $(ECO_SELFTEST)
	@mkdir -p $(ECO_SELFTEST)/fuzz $(ECO_SELFTEST)/offset
	@sed '0,/^ module rls_register_file (/s//  module rls_register_file (/' $(ECO_DIR)/rtl.patch > $(ECO_SELFTEST)/fuzz/rtl.patch
	@sed '0,/^@@ -1,6 +1,7 @@/s//@@ -4,6 +4,7 @@/' $(ECO_DIR)/rtl.patch > $(ECO_SELFTEST)/offset/rtl.patch
	@status=0; for case in fuzz offset; do \
	  if cmp -s $(ECO_DIR)/rtl.patch $(ECO_SELFTEST)/$$case/rtl.patch; then \
	    echo "FAIL the $$case copy of the patch was not changed"; status=1; continue; fi; \
	  if $(MAKE) --no-print-directory eco-source ECO_PATCHES=$(ECO_SELFTEST)/$$case/rtl.patch \
	    ECO_BUILD=$(ECO_SELFTEST)/$$case/build > $(ECO_SELFTEST)/$$case.log 2>&1; then \
	    echo "FAIL the patch step took a patch that needs $$case"; status=1; \
	  elif grep -q 'does not apply cleanly' $(ECO_SELFTEST)/$$case.log; then \
	    echo "PASS the patch step refused a patch that needs $$case"; \
	  else \
	    echo "FAIL the patch step stopped for another cause, see $(ECO_SELFTEST)/$$case.log"; status=1; \
	  fi; \
	done; exit $$status
