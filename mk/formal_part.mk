# ==========================================================================
# formal_part.mk -- proofs of the partition's control survivors
# ==========================================================================

SBY                    ?= sby
PART_SURVIVORS_TIMEOUT ?= 1500
PART_SURVIVORS_JOBS    ?= 2
PART_SURVIVORS_DIR     := $(BUILD)/formal/part_survivors
PART_SURVIVORS_SOURCE  := $(PART_SURVIVORS_DIR)/source
PART_SURVIVORS_COPIES  := gj_part_way_m102.v gj_part_way_m103.v gj_part_way_m105.v gj_part_way_slot1.v \
                          gj_part_outq_m92.v gj_part_no_stall.v gj_part_spill_kept.v
PART_SURVIVORS_RTL     := rtl/gj_part.v rtl/gj_part_way.v rtl/gj_part_outq.v rtl/gj_sram.v rtl/gj_config.vh
PART_SURVIVORS_INPUTS  := $(wildcard formal/part_survivors/*) $(PART_SURVIVORS_RTL) \
                          $(PART_SURVIVORS_COPIES:%=$(PART_SURVIVORS_SOURCE)/%) mk/formal_part.mk
PART_SURVIVORS_PROVE   := context_ways context_push m102 m103 m105 m92 \
                          m102_reach m103_reach m105_reach m92_reach
PART_SURVIVORS_REACH   := context_reach
PART_SURVIVORS_BAD     := bad_no_stall bad_spill_kept bad_m102_no_rule bad_m103_no_rule bad_m105_no_rule \
                          bad_slot1 bad_m92_out_ready bad_m92_short_reset

.PHONY: part-survivors-proof part-survivors-proof-bad part-survivors-tools
.PHONY: part-survivors-proof-runs part-survivors-proof-bad-runs

# Two tasks at a time. A k-induction task runs its base case and its step
# as two single-threaded solvers, so this keeps the check to four cores.
part-survivors-proof:
	@$(MAKE) --no-print-directory -j$(PART_SURVIVORS_JOBS) part-survivors-proof-runs

part-survivors-proof-bad:
	@$(MAKE) --no-print-directory -j$(PART_SURVIVORS_JOBS) part-survivors-proof-bad-runs

part-survivors-proof-runs: $(PART_SURVIVORS_PROVE:%=$(PART_SURVIVORS_DIR)/%.pass) \
                           $(PART_SURVIVORS_REACH:%=$(PART_SURVIVORS_DIR)/%.reached)

part-survivors-proof-bad-runs: $(PART_SURVIVORS_BAD:%=$(PART_SURVIVORS_DIR)/%.fail)

part-survivors-tools:
	@command -v $(SBY) > /dev/null || { echo "part survivors: $(SBY) not found" >&2; exit 1; }
	@command -v yosys-abc > /dev/null || { echo "part survivors: yosys-abc not found" >&2; exit 1; }
	@command -v yices-smt2 > /dev/null || { echo "part survivors: yices-smt2 not found" >&2; exit 1; }

# --------------------------------------------------------------------------
# Mutated RTL copies
# --------------------------------------------------------------------------

$(PART_SURVIVORS_COPIES:%=$(PART_SURVIVORS_SOURCE)/%) &: $(PART_SURVIVORS_RTL) formal/part_survivors/make_mutants.sh
	formal/part_survivors/make_mutants.sh rtl $(PART_SURVIVORS_SOURCE)

# --------------------------------------------------------------------------
# Solver runs
# --------------------------------------------------------------------------

# One sby task in its own folder, with its own status database. A run cut
# by the time-out leaves no status, so it never counts.
part_survivors_run = cd formal/part_survivors && PART_SURVIVORS_SOURCE=$(abspath $(PART_SURVIVORS_SOURCE)) \
                     timeout $(PART_SURVIVORS_TIMEOUT) $(SBY) -f -d $(abspath $(PART_SURVIVORS_DIR))/$(1) \
                     part_survivors.sby $(1) > $(abspath $(PART_SURVIVORS_DIR))/$(1).log 2>&1

# A trace counts only when its failed assertion is one of this check's own
part_survivors_trace = grep -q "DONE (FAIL, rc=2)" $(1) && grep -q "counterexample trace" $(1) && \
                       grep -q "failed assertion .* at \(context\|way_miter\|queue_miter\)\.sv" $(1)

# Proofs end in PASS, cover tasks in PASS with every cover reached
$(PART_SURVIVORS_DIR)/%.pass: $(PART_SURVIVORS_INPUTS) | part-survivors-tools
	@mkdir -p $(PART_SURVIVORS_DIR)
	@rm -f $@
	@$(call part_survivors_run,$*) || { echo "part survivors $*: no proof (status $$?, 124 is a time-out), log in $(PART_SURVIVORS_DIR)/$*.log" >&2; exit 1; }
	@grep -q "DONE (PASS, rc=0)" $(PART_SURVIVORS_DIR)/$*.log || { echo "part survivors $*: no PASS in $(PART_SURVIVORS_DIR)/$*.log" >&2; exit 1; }
	@echo "part survivors $*: PASS, $$(grep -o 'successful proof by k-induction\|engine_0 (abc pdr) returned PASS\|all cover statements reached\|reached cover statement.*step [0-9]*' $(PART_SURVIVORS_DIR)/$*.log | tail -1), $$(grep -o 'Elapsed clock time.*' $(PART_SURVIVORS_DIR)/$*.log)"
	@touch $@

# The search of context_reach must find its negated goal, status 2
$(PART_SURVIVORS_DIR)/%.reached: $(PART_SURVIVORS_INPUTS) | part-survivors-tools
	@mkdir -p $(PART_SURVIVORS_DIR)
	@rm -f $@
	@$(call part_survivors_run,$*); status=$$?; test $$status = 2 || { echo "part survivors $*: expected a trace, got status $$status, log in $(PART_SURVIVORS_DIR)/$*.log" >&2; exit 1; }
	@$(call part_survivors_trace,$(PART_SURVIVORS_DIR)/$*.log) || { echo "part survivors $*: no trace in $(PART_SURVIVORS_DIR)/$*.log" >&2; exit 1; }
	@echo "part survivors $*: reached, $$(grep -o 'failed assertion.*' $(PART_SURVIVORS_DIR)/$*.log | head -1 | sed 's/.* at //'), $$(grep -o 'Elapsed clock time.*' $(PART_SURVIVORS_DIR)/$*.log)"
	@touch $@

# Bad inputs must end in a counterexample, status 2
$(PART_SURVIVORS_DIR)/%.fail: $(PART_SURVIVORS_INPUTS) | part-survivors-tools
	@mkdir -p $(PART_SURVIVORS_DIR)
	@rm -f $@
	@$(call part_survivors_run,$*); status=$$?; test $$status = 2 || { echo "part survivors $*: expected a counterexample, got status $$status, log in $(PART_SURVIVORS_DIR)/$*.log" >&2; exit 1; }
	@$(call part_survivors_trace,$(PART_SURVIVORS_DIR)/$*.log) || { echo "part survivors $*: no counterexample in $(PART_SURVIVORS_DIR)/$*.log" >&2; exit 1; }
	@echo "part survivors $*: counterexample as expected, $$(grep -o 'failed assertion.*' $(PART_SURVIVORS_DIR)/$*.log | head -1 | sed 's/.* at //'), $$(grep -o 'Elapsed clock time.*' $(PART_SURVIVORS_DIR)/$*.log)"
	@touch $@
