# Release 1.4: STATUS.MOVE_REJECTED and metal revision 0x02, made in the metal layers alone on the routed
# and filled release 1.3 top. The release 1.3 sources stay in place. The patches of this folder are
# applied to a copy of them under build/, which the change's synthesis, bench, proofs and sign-off read.
ECO := move_rejected
ECO_DIR := eco/$(ECO)
ECO_BUILD := build/eco/$(ECO)
ECO_TREE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED := rtl tb tests/cases tests/formal model designs
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)
ECO_DESIGN := $(ECO_BUILD)/rls_top.json
ECO_APPLIED := $(ECO_TREE)/applied.txt

.PHONY: eco-source eco-synth eco-formal

eco-source: $(ECO_DESIGN)

# patched copy
# A patch must apply exactly: a hunk that needs an offset or fuzz, or that fails, stops the build.
$(ECO_BUILD)/source.sha: $(ECO_PATCHES) $(ECO_COPIED_FILES) $(ECO_DIR)/eco.mk $(ECO_DIR)/design.py FORCE
	$(checksums)
$(ECO_APPLIED): $(ECO_BUILD)/source.sha
	@echo patches of $(ECO) on a copy of the release 1.3 sources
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
ECO_FORMAL_PROOFS ?= weight_status move_rejected
eco-formal: $(ECO_APPLIED)
	@$(MAKE) --no-print-directory formal FORMAL_DIR=$(ECO_TREE)/tests/formal FORMAL_OUT=$(ECO_BUILD)/formal \
	  FORMAL_PROOFS='$(ECO_FORMAL_PROOFS)'

# synthesis of the patched top, which the equivalence checks compare the change with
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

# The change on the layout: one script a step, each reading the database of the step before and writing
# its own. The start is the routed and filled release 1.3 top, which is also the start of the sign-off's
# [frozen] comparison.
ECO_START_INPUT := build/rls_top/final/rls_top.odb
ECO_STEPS := start logic route final
ECO_FINAL := $(ECO_BUILD)/final/rls_top.odb
ECO_FINAL_DEF := $(ECO_BUILD)/final/rls_top.def
ECO_FINAL_GDS := $(ECO_BUILD)/final/rls_top.gds
ECO_FINAL_NETLIST := $(ECO_BUILD)/final/rls_top_sim.v
ECO_FINAL_SPEF := $(ECO_BUILD)/final/rls_top.spef
ECO_SCRIPTS := $(ECO_DIR)/common.tcl $(ECO_DIR)/change.tcl
ECO_SETTINGS := $(SETTINGS) flow/common/route.mk flow/finish/finish.mk flow/common/open.tcl flow/rls_top/timing.tcl \
  $(FLOW_SDC)


.PHONY: eco-layout eco-gds eco-spares
eco-layout: $(ECO_FINAL)
eco-gds: $(ECO_FINAL_GDS)

ECO_INPUT_start := $(ECO_START_INPUT)
ECO_INPUT_logic := $(ECO_BUILD)/start/rls_top.odb
ECO_INPUT_route := $(ECO_BUILD)/logic/rls_top.odb
ECO_INPUT_final := $(ECO_BUILD)/route/rls_top.odb

define eco_step
$(ECO_BUILD)/$(1)/inputs.sha: $(ECO_INPUT_$(1)) $(ECO_DIR)/$(1).tcl $(ECO_SCRIPTS) $(ECO_SETTINGS) FORCE
	$$(checksums)
$(ECO_BUILD)/$(1)/rls_top.odb: $(ECO_BUILD)/$(1)/inputs.sha
	@rm -f $$@
	$$(call run_pnr,$(ECO_DIR)/$(1).tcl,$(ECO_INPUT_$(1)),$(ECO_BUILD)/$(1))
endef
$(foreach step,$(ECO_STEPS),$(eval $(call eco_step,$(step))))

# The start step's table of free spares and touched nets is kept in the repository beside the change.
eco-spares: $(ECO_BUILD)/start/rls_top.odb
	@{ echo "# written by $(ECO_DIR)/start.tcl from the routed release 1.3 top (make eco-spares LEVEL=rls_top)"; \
	  cat $(ECO_BUILD)/start/start.txt; } > $(ECO_DIR)/spares.txt
	@echo "$(ECO_DIR)/spares.txt from $(ECO_BUILD)/start/start.txt"

# GDS of the changed top, streamed as the release 1.3 top's is
$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF): $(ECO_FINAL)
$(ECO_FINAL_GDS): $(ECO_FINAL) $(ECO_FINAL_DEF) flow/finish/gds.py $(MACRO_GDS)
	@echo GDS of the change of $(TOP)
	@rm -f $@
	@GDS_DEF='$(ECO_FINAL_DEF)' GDS_OUTPUT='$@' GDS_TECH='$(GDS_TECH)' \
	  GDS_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' GDS_CELLS='$(CELL_GDS) $(MACRO_GDS)' \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/finish/gds.py > $(ECO_BUILD)/final/gds.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/final/gds.log; exit 1)
	@tail -1 $(ECO_BUILD)/final/gds.log

# own checks of the changed top, with the release 1.3 tile
.PHONY: eco-flat-timing eco-measure eco-scan-sim eco-scan-sim-broken eco-xprop eco-xprop-rtl eco-floorplan-check
ECO_REVISION := 02

eco-flat-timing: $(ECO_FINAL)
	$(level_make) LEVEL=rls_top flat-timing FLAT_TOP_NETLIST=$(ECO_FINAL_NETLIST) FLAT_TOP_SPEF=$(ECO_FINAL_SPEF) \
	  FLAT_OUT=$(ECO_BUILD)/flat_timing

eco-measure: $(ECO_FINAL)
	$(level_make) LEVEL=rls_top measure MEASURE_DATABASE=$(ECO_FINAL) MEASURE_SPEF=$(ECO_FINAL_SPEF) \
	  MEASURE_OUT=$(ECO_BUILD)/measure

ECO_SCAN = SCAN_STAGE=final SCAN_SIM=$(ECO_BUILD)/scan_sim SCAN_FINAL_rls_top=$(ECO_BUILD)/final
eco-scan-sim: $(ECO_FINAL)
	$(level_make) LEVEL=rls_top scan-sim $(ECO_SCAN)

eco-scan-sim-broken: $(ECO_FINAL)
	$(level_make) LEVEL=rls_top scan-sim-broken $(ECO_SCAN)

# the four-state simulation on the changed routed netlist, with the routed tile, and on the patched RTL
eco-xprop: $(ECO_FINAL)
	@$(MAKE) --no-print-directory xprop XPROP=$(ECO_BUILD)/xprop XPROP_VT_TAGS='$(VT_TAGS)' \
	  XPROP_PLUSARGS='+scan_free +revision=$(ECO_REVISION)' \
	  XPROP_FILES='$(SCAN_SRAM_MODELS) build/rls_tile/final/rls_tile_sim.v $(ECO_FINAL_NETLIST)'

eco-xprop-rtl: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory xprop XPROP=$(ECO_BUILD)/xprop_rtl XPROP_PLUSARGS='+revision=$(ECO_REVISION)' \
	  XPROP_FILES='$(ECO_RTL_FILES)'

# The floorplan check of the changed DEF takes revision 0x02, and the placed area of release 1.3 from the
# check of its placed DEF.
eco-floorplan-check: floorplan-check $(ECO_FINAL_DEF)
	@area=$$(sed -n 's/^PASS utilization: .*(cells \([0-9.]*\) um2 over .*/\1/p' $(BUILD)/floorplan_check/check.log); \
	  test -n "$$area" || { echo "no passed utilization in $(BUILD)/floorplan_check/check.log"; exit 1; }; \
	  FLOORPLAN_PLACED_AREA_UM2="$$area" FLOORPLAN_REVISION=0x$(ECO_REVISION) \
	  $(MAKE) --no-print-directory eco-floorplan-run

.PHONY: eco-floorplan-run
eco-floorplan-run:
	$(call run_floorplan_check,$(ECO_FINAL_DEF),$(ECO_BUILD)/floorplan_check)

# The patch step fails once on each bad input: a copy of the RTL patch with one context line changed,
# which would need fuzz, and one whose first hunk is moved three lines down, which would need an offset.
ECO_SELFTEST := $(ECO_BUILD)/selftest
.PHONY: eco-source-selftest
eco-source-selftest:
	@rm -rf $(ECO_SELFTEST)
	@mkdir -p $(ECO_SELFTEST)/fuzz $(ECO_SELFTEST)/offset
	@sed '0,/^ module rls_revision (/s//  module rls_revision (/' $(ECO_DIR)/rtl.patch > $(ECO_SELFTEST)/fuzz/rtl.patch
	@sed '0,/^@@ -1,15 +1,16 @@/s//@@ -4,15 +4,16 @@/' $(ECO_DIR)/rtl.patch > $(ECO_SELFTEST)/offset/rtl.patch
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


# picture of the spares that the change uses, with the touched nets' wiring, in the corner that holds them
ECO_PICTURE := $(ECO_BUILD)/final/rls_top_move_rejected.png
.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)
$(ECO_PICTURE): $(ECO_FINAL_DEF) $(ECO_DIR)/picture.py $(ECO_DIR)/change.tcl
	@python3 $(ECO_DIR)/picture.py --def $(ECO_FINAL_DEF) --lef $(CELL_LEFS) --change $(ECO_DIR)/change.tcl \
	  --touched $(ECO_BUILD)/final/touched.txt --window 60 2 92 38 --output $(ECO_BUILD)/final/rls_top_move_rejected.mvg
	@magick mvg:$(ECO_BUILD)/final/rls_top_move_rejected.mvg -colors 64 PNG8:$@

# hand mutants of the status logic
include $(ECO_DIR)/mutants.mk
