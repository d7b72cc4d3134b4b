LEVEL ?= rls_tile
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

include flow/common/platform.mk
include flow/$(LEVEL)/config.mk
include tools/tools.mk

BUILD := build/$(LEVEL)
DESIGN_JSON := designs/$(LEVEL).json
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(RTL_FALLBACK))

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/floorplan/$(TOP).odb
GLOBAL_PLACE := $(BUILD)/global_place/$(TOP).odb
PLACE := $(BUILD)/place/$(TOP).odb
PLACED_DEF := $(BUILD)/place/$(TOP).def

# a level's own stage script wins over the common one
stage_script = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/common/$(1).tcl)
FLOW_SCRIPTS := $(filter-out flow/common/checks.tcl flow/common/image.tcl,$(wildcard flow/common/*.tcl flow/$(LEVEL)/*.tcl))
SETTINGS := flow/common/platform.mk flow/$(LEVEL)/config.mk tools/tools.mk

# settings marked export in platform.mk and config.mk reach the stage scripts as environment variables
export FLOW_TOP := $(TOP)
export FLOW_THREADS := $(THREADS)
export FLOW_LEVEL := $(LEVEL)

.PHONY: synth floorplan global_place place check early ci-flow FORCE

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

$(BUILD)/floorplan/inputs.sha: $(NETLIST) $(FLOW_SDC) $(FLOW_SCRIPTS) $(SETTINGS) FORCE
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

# sign-off's early judgement of the constraints and taps on the placed DEF
early: $(PLACED_DEF)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/early

ci-flow:
	$(MAKE) --no-print-directory LEVEL=rls_tile check

FORCE:
