SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
IMAGE_TOOL := openroad

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(PNR_TOOL) -version 2>/dev/null | head -1)

# synthesis: tools/synth.tcl reads its settings from the environment
define run_synth
	@echo synthesis of $(TOP)
	@mkdir -p $(1)
	@SYNTH_TOP='$(TOP)' SYNTH_OUT='$(1)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_FILES='$(RTL_FILES)' SYNTH_SDC='$(SYNTH_SDC)' \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_SLOW_LIBS)' SYNTH_BLACKBOXES='$(MACROS)' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_LEAK_PRICE='$(LEAK_PRICE)' \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	@test -f $@ || { echo "$@ was not written, see $(1)/synth.log"; exit 1; }
endef

# layout stages: the router-side tool runs one OpenROAD script and exits
define run_pnr
	@echo $(notdir $(basename $(1))) of $(TOP)
	@mkdir -p $(3)
	@FLOW_INPUT='$(2)' FLOW_RESULTS='$(3)' $(PNR_TOOL) -exit $(1) > $(3)/$(notdir $(basename $(1))).log 2>&1 \
	  || (tail -20 $(3)/$(notdir $(basename $(1))).log; exit 1)
	@test -f $@ || { echo "$@ was not written, see $(3)/$(notdir $(basename $(1))).log"; exit 1; }
endef

# pictures come from OpenROAD itself, which reads the DEF
define run_image
	@echo picture of $(TOP)
	@QT_QPA_PLATFORM=offscreen FLOW_INPUT='$(1)' FLOW_IMAGE='$(2)' $(IMAGE_TOOL) -no_init -exit flow/common/image.tcl > $(2).log 2>&1 \
	  || (tail -20 $(2).log; exit 1)
endef

# checks of a placed database: flow/common/checks.tcl, then the session's log is searched for the
# timer's warnings on constraints that name nothing or leave an exception empty
SDC_UNMATCHED := STA-03(49|5[0-9]|6[0-9])|STA-047[0-9]
define run_checks
	@echo checks of $(TOP) with $(2)
	@mkdir -p $(3)
	@FLOW_INPUT='$(1)' FLOW_SDC='$(2)' FLOW_FREE_INPUTS='' FLOW_RESULTS='$(3)' $(PNR_TOOL) -exit flow/common/checks.tcl > $(3)/checks.log 2>&1; \
	  status=$$?; cat $(3)/checks.txt 2>/dev/null; \
	  if grep -E '$(SDC_UNMATCHED)' $(3)/checks.log; then echo "FAIL matched: constraints name nothing"; status=1; \
	  else echo "PASS matched"; fi; \
	  exit $$status
endef
