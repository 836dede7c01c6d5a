# ==========================================================================
# formal.mk -- equivalence proof of the inverted result queue gate
# ==========================================================================

SBY              ?= sby
MUTANT13_TIMEOUT ?= 1800
MUTANT13_DIR     := $(BUILD)/formal/mutant13
MUTANT13_SOURCE  := $(MUTANT13_DIR)/source
MUTANT13_INPUTS  := $(wildcard formal/mutant13/*) rtl/gj_fifo.v rtl/gj_clkgate.v rtl/gj_result.v \
                    $(MUTANT13_SOURCE)/gj_clkgate_inverted.v mk/formal.mk
MUTANT13_PROVE   := proof after_test reach
MUTANT13_BAD     := bad_head bad_latch bad_after_test
MUTANT13_TRACE   := scan_shift result_trace

.PHONY: mutant13-proof mutant13-proof-bad mutant13-trace mutant13-tools

mutant13-proof: $(MUTANT13_PROVE:%=$(MUTANT13_DIR)/%.pass)
mutant13-proof-bad: $(MUTANT13_BAD:%=$(MUTANT13_DIR)/%.fail)
mutant13-trace: $(MUTANT13_TRACE:%=$(MUTANT13_DIR)/%.fail)

mutant13-tools:
	@command -v $(SBY) > /dev/null || { echo "mutant13: $(SBY) not found" >&2; exit 1; }
	@command -v yosys-abc > /dev/null || { echo "mutant13: yosys-abc not found" >&2; exit 1; }
	@command -v yices-smt2 > /dev/null || { echo "mutant13: yices-smt2 not found" >&2; exit 1; }

# --------------------------------------------------------------------------
# Mutated clock gate
# --------------------------------------------------------------------------

$(MUTANT13_SOURCE)/gj_clkgate_inverted.v: rtl/gj_clkgate.v formal/mutant13/make_mutant.sh
	formal/mutant13/make_mutant.sh rtl $(MUTANT13_SOURCE)

# --------------------------------------------------------------------------
# Solver runs
# --------------------------------------------------------------------------

# One sby task in its own folder. result_trace is the only task of its own
# file. A run cut by the time-out leaves no status, so it never counts.
mutant13_file = $(if $(filter result_trace,$(1)),result_trace.sby,mutant13.sby $(1))
mutant13_run  = cd formal/mutant13 && MUTANT13_SOURCE=$(abspath $(MUTANT13_SOURCE)) \
                timeout $(MUTANT13_TIMEOUT) $(SBY) -f -d $(abspath $(MUTANT13_DIR))/$(1) $(call mutant13_file,$(1)) \
                > $(abspath $(MUTANT13_DIR))/$(1).log 2>&1

# Proof tasks must end in PASS, and the cover task reach must reach its
# cover, which also ends in PASS
$(MUTANT13_DIR)/%.pass: $(MUTANT13_INPUTS) | mutant13-tools
	@mkdir -p $(MUTANT13_DIR)
	@rm -f $@
	@$(call mutant13_run,$*) || { echo "mutant13 $*: no proof (status $$?, 124 is a time-out), log in $(MUTANT13_DIR)/$*.log" >&2; exit 1; }
	@grep -q "DONE (PASS, rc=0)" $(MUTANT13_DIR)/$*.log || { echo "mutant13 $*: no PASS in $(MUTANT13_DIR)/$*.log" >&2; exit 1; }
	@echo "mutant13 $*: $$(grep -o 'engine_0 (.*) returned .*' $(MUTANT13_DIR)/$*.log), $$(grep -o 'Elapsed clock time.*' $(MUTANT13_DIR)/$*.log)"
	@touch $@

# Bad-input and trace tasks must end in a counterexample, status 2
$(MUTANT13_DIR)/%.fail: $(MUTANT13_INPUTS) | mutant13-tools
	@mkdir -p $(MUTANT13_DIR)
	@rm -f $@
	@$(call mutant13_run,$*); status=$$?; test $$status = 2 || { echo "mutant13 $*: expected a counterexample, got status $$status, log in $(MUTANT13_DIR)/$*.log" >&2; exit 1; }
	@grep -q "DONE (FAIL, rc=2)" $(MUTANT13_DIR)/$*.log && grep -q "counterexample trace" $(MUTANT13_DIR)/$*.log || { echo "mutant13 $*: no counterexample in $(MUTANT13_DIR)/$*.log" >&2; exit 1; }
	@echo "mutant13 $*: counterexample as expected, $$(grep -o 'failed assertion.*' $(MUTANT13_DIR)/$*.log | head -1)"
	@touch $@
