# Hand mutants of the register file's status logic, each a patch in mutants/ that applies to the patched
# copy. eco-mutants runs the patched top bench on the unchanged copy, which must pass every run, and on a
# copy of it with each mutant in turn, which must fail at least one run. A mutant that does not apply or
# whose bench does not build fails the target too.
ECO_MUTANT_DIR := $(ECO_DIR)/mutants
ECO_MUTANT_BUILD := $(ECO_BUILD)/mutants

# MOVE_REJECTED
ECO_MUTANTS := rejected_no_mask rejected_weight_mask rejected_clear_wins rejected_read_registered \
  rejected_no_strobe rejected_clear_bit rejected_accepted_ignored rejected_on_rise rejected_no_reset \
  rejected_read_bit

# WT_DONE and WT_SETS, the weight-set status of release 1.2
ECO_MUTANTS += weight_align weight_prev_reset weight_clear_wins weight_done_registered \
  weight_sets_registered weight_no_mask weight_no_strobe weight_align_late

# The bench runs that can catch each mutant, by test name; a mutant without a list runs them all.
ECO_MUTANT_RUNS_rejected_no_mask := duplicates lambda search
ECO_MUTANT_RUNS_rejected_weight_mask := duplicates lambda search
ECO_MUTANT_RUNS_rejected_clear_wins := moves
ECO_MUTANT_RUNS_rejected_read_registered := moves
ECO_MUTANT_RUNS_rejected_no_strobe := moves
ECO_MUTANT_RUNS_rejected_clear_bit := moves
ECO_MUTANT_RUNS_rejected_accepted_ignored := moves search
ECO_MUTANT_RUNS_rejected_on_rise := duplicates search
ECO_MUTANT_RUNS_rejected_no_reset := duplicates reset_axi
ECO_MUTANT_RUNS_rejected_read_bit := duplicates
ECO_MUTANT_RUNS_weight_align := reset_traffic
ECO_MUTANT_RUNS_weight_prev_reset := weights
ECO_MUTANT_RUNS_weight_clear_wins := weights
ECO_MUTANT_RUNS_weight_done_registered := weights
ECO_MUTANT_RUNS_weight_sets_registered := weights
ECO_MUTANT_RUNS_weight_no_mask := reset_traffic
ECO_MUTANT_RUNS_weight_no_strobe := weights
ECO_MUTANT_RUNS_weight_align_late := reset_traffic

ECO_BENCH_TOP = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ECO_DESIGN))
ECO_BENCH_FILES = $(shell python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(ECO_DESIGN))

# eco_bench_runs TESTS,FILE: the runs of the patched design whose test is among TESTS (all runs if TESTS
# is empty), one a line, each with the first clock's period as sign-off adds it
define eco_bench_runs
	@python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); tests = sys.argv[2].split(); \
	  runs = [r for r in d["bench"]["plusargs"] if not tests or r.split()[0].removeprefix("+test=") in tests]; \
	  period = d["clocks"][0]["period_ns"]; print("".join(f"{r} +period_ns={period}\n" for r in runs), end="")' \
	  $(ECO_DESIGN) '$(1)' > $(2)
	@test -s $(2) || { echo "no bench run of the tests '$(1)'"; exit 1; }
endef

.PHONY: eco-mutants eco-mutant-none $(addprefix eco-mutant-,$(ECO_MUTANTS))

# eco-mutants builds the patched copy once and runs the mutants side by side, so their own makes leave it
# alone (ECO_MUTANT_SOURCE empty): the copy's checksum step would otherwise run in each of them at once.
ECO_MUTANT_SOURCE ?= $(ECO_DESIGN)
ECO_MUTANT_JOBS ?= $(SIM_THREADS)

# the unchanged patched copy, every run
eco-mutant-none: $(ECO_MUTANT_SOURCE) $(BENCH_CELLS)
	@mkdir -p $(ECO_MUTANT_BUILD)/none
	$(call eco_bench_runs,,$(ECO_MUTANT_BUILD)/none/runs.txt)
	$(call run_bench,$(ECO_MUTANT_BUILD)/none,$(ECO_BENCH_FILES),$(ECO_BENCH_TOP),$(ECO_MUTANT_BUILD)/none/runs.txt)

# A mutant must apply exactly, as the patches of the copy do.
$(addprefix eco-mutant-,$(ECO_MUTANTS)): eco-mutant-%: $(ECO_MUTANT_SOURCE) $(BENCH_CELLS)
	@rm -rf $(ECO_MUTANT_BUILD)/$*
	@mkdir -p $(ECO_MUTANT_BUILD)/$*
	@cp -r $(ECO_TREE) $(ECO_MUTANT_BUILD)/$*/src
	@if ! patch -d $(ECO_MUTANT_BUILD)/$*/src -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - \
	  < $(ECO_MUTANT_DIR)/$*.patch > $(ECO_MUTANT_BUILD)/$*/patch.log 2>&1 \
	  || grep -qiE 'offset|fuzz|failed|ignored|reversed' $(ECO_MUTANT_BUILD)/$*/patch.log; then \
	  cat $(ECO_MUTANT_BUILD)/$*/patch.log; echo "mutant $*: not applied"; exit 1; \
	fi
	$(call eco_bench_runs,$(ECO_MUTANT_RUNS_$*),$(ECO_MUTANT_BUILD)/$*/runs.txt)
	$(call run_bench,$(ECO_MUTANT_BUILD)/$*,$(subst $(ECO_TREE)/,$(ECO_MUTANT_BUILD)/$*/src/,$(ECO_BENCH_FILES)),$(ECO_BENCH_TOP),$(ECO_MUTANT_BUILD)/$*/runs.txt)

# The unchanged copy runs first on SIM_THREADS threads, then the mutants ECO_MUTANT_JOBS at a time with
# one thread each. A mutant counts as caught only when its bench was built and at least one run failed.
eco-mutants: $(ECO_DESIGN) $(BENCH_CELLS)
	@mkdir -p $(ECO_MUTANT_BUILD)
	@start=$$(date +%s); status=0; caught=0; \
	if $(MAKE) --no-print-directory eco-mutant-none ECO_MUTANT_SOURCE= > $(ECO_MUTANT_BUILD)/none.log 2>&1; then \
	  echo "PASS none: $$(tail -1 $(ECO_MUTANT_BUILD)/none.log)"; \
	else \
	  echo "FAIL none: the unchanged copy fails its bench, log in $(ECO_MUTANT_BUILD)/none.log"; \
	  grep -E '^(FAIL|bench:)' $(ECO_MUTANT_BUILD)/none.log | sed 's/^/    /'; status=1; \
	fi; \
	echo $(ECO_MUTANTS) | tr ' ' '\n' | xargs -P $(ECO_MUTANT_JOBS) -I {} sh -c \
	  '$(MAKE) --no-print-directory eco-mutant-{} ECO_MUTANT_SOURCE= SIM_THREADS=1 > $(ECO_MUTANT_BUILD)/{}.log 2>&1'; \
	for mutant in $(ECO_MUTANTS); do \
	  log=$(ECO_MUTANT_BUILD)/$$mutant.log; \
	  if grep -qE '^bench: [0-9]+ passed, [1-9][0-9]* failed' $$log; then \
	    caught=$$((caught + 1)); echo "PASS $$mutant caught: $$(grep -m1 '^FAIL' $$log | cut -c1-150)"; \
	  elif grep -qE '^bench: [0-9]+ passed, 0 failed' $$log; then \
	    echo "FAIL $$mutant survived: $$(tail -1 $$log)"; status=1; \
	  else \
	    echo "FAIL $$mutant not run, log in $$log"; tail -3 $$log | sed 's/^/    /'; status=1; \
	  fi; \
	done; \
	echo "eco mutants: $$caught of $(words $(ECO_MUTANTS)) caught in $$(( $$(date +%s) - start )) s"; \
	exit $$status
