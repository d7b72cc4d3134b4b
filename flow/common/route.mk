CTS := $(BUILD)/cts/$(TOP).odb
GLOBAL_ROUTE := $(BUILD)/global_route/$(TOP).odb
ROUTE_SETTINGS := $(SETTINGS) flow/common/route.mk

# clock tree
export CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE ?= 30
export CTS_MAX_SKEW ?= 30
export CTS_MAX_SLEW ?= 60
export CTS_LEAF_SLEW ?= 50

# repair after the tree
export CTS_SETUP_MARGIN ?= 10
export CTS_HOLD_MARGIN ?= 10

# global route and the repair on it
export ROUTE_LAYER_ADJUSTMENT ?= 0.25
export ROUTE_SETUP_MARGIN ?= 10
export ROUTE_HOLD_MARGIN ?= 10

.PHONY: cts global_route
cts: $(CTS)
global_route: $(GLOBAL_ROUTE)

$(BUILD)/cts/inputs.sha: $(PLACED_DEF) $(FLOW_SDC) $(FLOW_SCRIPTS) $(wildcard tools/hooks/cts.tcl) $(ROUTE_SETTINGS) FORCE
	$(checksums)
$(CTS): $(BUILD)/cts/inputs.sha
	@rm -f $@
	$(call run_pnr,$(call stage_script,cts),$(PLACE),$(BUILD)/cts)

$(BUILD)/global_route/inputs.sha: $(CTS) $(FLOW_SDC) $(FLOW_SCRIPTS) $(ROUTE_SETTINGS) FORCE
	$(checksums)
$(GLOBAL_ROUTE): $(BUILD)/global_route/inputs.sha
	@rm -f $@
	$(call run_pnr,$(call stage_script,global_route),$(CTS),$(BUILD)/global_route)
	$(call run_image,$(BUILD)/global_route/$(TOP).def,$(BUILD)/global_route/$(TOP).png)
