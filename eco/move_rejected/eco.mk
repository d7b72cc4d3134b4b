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
ECO_FORMAL_PROOFS ?= move_rejected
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
