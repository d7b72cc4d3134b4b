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
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_LEAK_PRICE='$(LEAK_PRICE)' SYNTH_WHOLE_MODULES='$(WHOLE_MODULES)' \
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

# equivalence of a placed database with the RTL
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the real
# folder with every input in in/. The scan outputs leave both sides, since the RTL ties them low and the
# layout drives them from the chains.
# At the tile, an x of the reference may take any value that serves (golden_x: dont_care); other
# levels keep golden_x: free. The tile reference's findings name three: the read of each of the tile's
# two rings past its last row ("x Index"; the synthesis log's SV-276), and one default of a mux that
# the reference builds for the drain's if-else chain, which no input selects ("x Const"). The proof in
# tests/formal (make formal) shows that the reset puts each ring pointer on a row and that it stays on
# the rows, so that no read past the end takes place after the first reset. With golden_x: free the
# checker looked for a relation between the registers for 715 s and found none (INCONCLUSIVE), since
# it had to match every value of those reads; with dont_care it proved the placed tile in about two
# minutes.
EQUIV_BUDGET_S := 900
equiv_golden_x = $(if $(filter rls_tile,$(TOP)),dont_care,free)
comma := ,
space := $(subst x, ,x)
yaml_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))]

define run_equiv
	@echo equivalence of $(TOP)
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@FLOW_INPUT='$(1)' EQUIV_NETLIST='$(3)/$(TOP).v' EQUIV_CANDIDATE='$(3)/in/$(TOP).v' EQUIV_REMOVED_PORTS='$(SCAN_OUTPUTS)' \
	  $(PNR_TOOL) -exit tools/equiv_netlist.tcl > $(3)/netlist.log 2>&1 || (tail -20 $(3)/netlist.log; exit 1)
	@$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_SLOW_LIBS)) $(addprefix --blackbox ,$(MACROS)) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(RTL_FILES) \
	  > $(3)/ref.log 2>&1 || (tail -20 $(3)/ref.log; exit 1)
	@cp -r $(2) $(3)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/$(TOP).v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: $(call yaml_list,$(SLOW_LIBS) $(MACRO_SLOW_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: $(equiv_golden_x)"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call yaml_list,$(CLOCK_PORTS))"; \
	   $(if $(word 2,$(CLOCK_PORTS)),echo "control_rule: off";) \
	   echo "constants: {$(SCAN_ENABLE): 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(3)/job.yaml
	@cd "$$(realpath $(3))" && { $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; exit $$status; }
endef

# the floorplan check of a placed DEF; a run without its closing count fails
define run_floorplan_check
	@echo floorplan check of $(TOP)
	@mkdir -p $(2)
	@FLOW_INPUT='$(1)' $(PNR_TOOL) -exit flow/check_floorplan.tcl > $(2)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(2)/check.log; \
	  grep -E '^floorplan: ' $(2)/check.log || tail -5 $(2)/check.log; \
	  grep -qE '^floorplan: [0-9]+ passed, 0 failed$$' $(2)/check.log || status=1; \
	  exit $$status
endef
