# Release 1.5: the top is laid out again from a patched copy of the release 1.3 sources, which stay in
# place. The copy takes the patches of release 1.4 (MOVE_REJECTED) and then those of this folder (the
# regressor's headroom, the reset synchronizers, revision 0x03). The tile is built from the sources as
# they are, since no patch touches it.
RELEASE := release_1_5
RELEASE_DIR := eco/$(RELEASE)
RELEASE_BUILD := build/$(RELEASE)
RELEASE_TREE := $(RELEASE_BUILD)/src
RELEASE_PATCHES := $(sort $(wildcard eco/move_rejected/*.patch)) $(sort $(wildcard $(RELEASE_DIR)/*.patch))
RELEASE_COPIED := rtl tb tests/cases tests/formal model designs
RELEASE_COPIED_FILES := $(shell find $(RELEASE_COPIED) -type f -not -path '*/__pycache__/*' | sort)
RELEASE_DESIGN := $(RELEASE_BUILD)/rls_top.json
RELEASE_APPLIED := $(RELEASE_TREE)/applied.txt
RELEASE_REVISION := 03

.PHONY: release-source release-source-selftest release-model release-formal

release-source: $(RELEASE_DESIGN)

# patched copy
# A patch must apply exactly: a hunk that needs an offset or fuzz, or that fails, stops the build.
$(RELEASE_BUILD)/source.sha: $(RELEASE_PATCHES) $(RELEASE_COPIED_FILES) $(RELEASE_DIR)/source.mk \
  eco/move_rejected/design.py FORCE
	$(checksums)
$(RELEASE_APPLIED): $(RELEASE_BUILD)/source.sha
	@echo patches of release 1.4 and $(RELEASE) on a copy of the release 1.3 sources
	@rm -rf $(RELEASE_TREE)
	@mkdir -p $(RELEASE_TREE)
	@cp -r --parents $(RELEASE_COPIED) $(RELEASE_TREE)/
	@find $(RELEASE_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@for file in $(RELEASE_PATCHES); do \
	  if ! patch -d $(RELEASE_TREE) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - < $$file \
	    > $(RELEASE_BUILD)/patch.log 2>&1 || grep -qiE 'offset|fuzz|failed|ignored|reversed' $(RELEASE_BUILD)/patch.log; then \
	    cat $(RELEASE_BUILD)/patch.log >&2; echo "ERROR $$file does not apply cleanly" >&2; rm -rf $(RELEASE_TREE); exit 1; \
	  fi; \
	  echo "$$file: $$(grep -c '^patching file' $(RELEASE_BUILD)/patch.log) files"; \
	done > $(RELEASE_BUILD)/applied.new
	@mv $(RELEASE_BUILD)/applied.new $@
	@cat $@

$(RELEASE_DESIGN): $(RELEASE_APPLIED)
	@python3 eco/move_rejected/design.py --tree $(RELEASE_TREE) --design $(RELEASE_TREE)/designs/rls_top.json --output $@

# read by the top's make, which restarts once the copy is written
$(RELEASE_BUILD)/design.mk: $(RELEASE_DESIGN)
	@echo '# the patched copy of $(RELEASE) is in place' > $@

# A patch that needs fuzz or an offset must stop the copy: the test damages one hunk of the RTL patch
# each way and expects the refusal.
RELEASE_SELFTEST := $(RELEASE_BUILD)/selftest
release-source-selftest:
	@rm -rf $(RELEASE_SELFTEST)
	@mkdir -p $(RELEASE_SELFTEST)/fuzz $(RELEASE_SELFTEST)/offset
	@sed '0,/^   logic stage_1;/s//   logic stage_one;/' $(RELEASE_DIR)/rtl.patch > $(RELEASE_SELFTEST)/fuzz/rtl.patch
	@sed '0,/^@@ -8,15 +8,12 @@/s//@@ -6,15 +6,12 @@/' $(RELEASE_DIR)/rtl.patch > $(RELEASE_SELFTEST)/offset/rtl.patch
	@status=0; for case in fuzz offset; do \
	  if cmp -s $(RELEASE_DIR)/rtl.patch $(RELEASE_SELFTEST)/$$case/rtl.patch; then \
	    echo "FAIL the $$case copy of the patch was not changed"; status=1; continue; fi; \
	  if $(MAKE) --no-print-directory release-source \
	    RELEASE_PATCHES='$(sort $(wildcard eco/move_rejected/*.patch)) $(RELEASE_SELFTEST)/'$$case'/rtl.patch' \
	    RELEASE_BUILD=$(RELEASE_SELFTEST)/$$case/build > $(RELEASE_SELFTEST)/$$case.log 2>&1; then \
	    echo "FAIL the patch step took a patch that needs $$case"; status=1; \
	  elif grep -q 'does not apply cleanly' $(RELEASE_SELFTEST)/$$case.log; then \
	    echo "PASS the patch step refused a patch that needs $$case"; \
	  else \
	    echo "FAIL the patch step stopped for another cause, see $(RELEASE_SELFTEST)/$$case.log"; status=1; \
	  fi; \
	done; exit $$status

# the copy's model tests and proofs
release-model: $(RELEASE_APPLIED)
	cd $(RELEASE_TREE) && python3 -m pytest -q -p no:cacheprovider model/tests

release-formal: $(RELEASE_APPLIED)
	@$(MAKE) --no-print-directory formal FORMAL_DIR=$(RELEASE_TREE)/tests/formal FORMAL_OUT=$(RELEASE_BUILD)/formal \
	  FORMAL_PROOFS='ring_slots weight_status move_rejected'

# The reset skew simulation runs on the copy. The release 1.4 synchronizers and slave, those of the
# sources, must fail it.
RESET_SKEW_UNITS := rtl/rls_sync_bit.sv rtl/top/rls_register_file.sv rtl/spare/rls_spare_cluster.sv
RESET_SKEW_FILES := $(addprefix $(RELEASE_TREE)/,rtl/rls_reset_sync.sv rtl/top/rls_axi_slave.sv $(RESET_SKEW_UNITS))
RESET_SKEW_BEFORE := $(RELEASE_BUILD)/reset_skew_before

.PHONY: reset-skew-before
reset-skew: $(RELEASE_APPLIED)
reset-skew-before: $(RELEASE_APPLIED)
	@mkdir -p $(RESET_SKEW_BEFORE)
	@if $(MAKE) --no-print-directory reset-skew RESET_SKEW=$(RESET_SKEW_BEFORE) \
	  RESET_SKEW_FILES='rtl/rls_reset_sync.sv rtl/top/rls_axi_slave.sv $(addprefix $(RELEASE_TREE)/,$(RESET_SKEW_UNITS))' \
	  > $(RESET_SKEW_BEFORE)/make.log 2>&1; then \
	  echo "FAIL the reset skew simulation passed the release 1.4 synchronizers and slave"; exit 1; \
	elif grep -qE '^reset skew: [0-9]+ passed, [1-9][0-9]* failed' $(RESET_SKEW_BEFORE)/sim.log; then \
	  echo "PASS the reset skew simulation failed the release 1.4 synchronizers and slave: $$(grep -E '^reset skew:' $(RESET_SKEW_BEFORE)/sim.log)"; \
	else \
	  echo "FAIL the reset skew simulation stopped for another cause, see $(RESET_SKEW_BEFORE)/make.log"; exit 1; \
	fi
