CTS := $(BUILD)/cts/$(TOP).odb
ROUTE_SETTINGS := $(SETTINGS) flow/common/route.mk

# clock tree
export CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE ?= 30
export CTS_MAX_SKEW ?= 30
export CTS_MAX_SLEW ?= 60

# repair after the tree
export CTS_SETUP_MARGIN ?= 10
export CTS_HOLD_MARGIN ?= 10

.PHONY: cts
cts: $(CTS)

$(BUILD)/cts/inputs.sha: $(PLACED_DEF) $(FLOW_SDC) $(FLOW_SCRIPTS) $(wildcard tools/hooks/cts.tcl) $(ROUTE_SETTINGS) FORCE
	$(checksums)
$(CTS): $(BUILD)/cts/inputs.sha
	@rm -f $@
	$(call run_pnr,$(call stage_script,cts),$(PLACE),$(BUILD)/cts)

