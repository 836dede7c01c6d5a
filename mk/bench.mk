# ==========================================================================
# bench.mk -- testbench cases and Verilator runs of the top level
# ==========================================================================

BENCH_DIR  := $(BUILD)/bench
BENCH_RTL  := $(sort $(wildcard rtl/*.v)) sim/fakeram_256x128.v
BENCH_TB   := tb/gj_tb.sv
BENCH_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
                SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v)
BENCH_BIN  := $(BENCH_DIR)/obj/gj_tb
BENCH_JOBS ?= 4
PERIOD_NS  ?= 0.909

# The kit cells that the RTL instantiates are simulated from the platform's
# own models, read in place.

# One entry per run, as the sign-off configuration lists them
BENCH_RUNS := workload spill backpressure group_gaps power reset_core reset_min regs testmode_reset \
              reset_phase random_1 random_2

# reset_phase starts from random register contents, drawn by the Verilator
# runtime.
BENCH_ARGS_reset_phase := +test=reset_phase +verilator+rand+reset+2 +verilator+seed+5

bench_args = $(or $(BENCH_ARGS_$(1)),$(if $(filter random_%,$(1)),+test=random +seed=$(patsubst random_%,%,$(1)),+test=$(1)))

VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
                   -Irtl -I. --top-module gj_tb -O1 --x-initial unique --x-assign unique

.PHONY: cases bench bench-build

cases:
	$(PYTHON) tests/gen_cases.py

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) rtl/gj_config.vh
	mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj -o gj_tb -j $(BENCH_JOBS) \
	    $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last bench line is BENCH PASS and no failure was printed.
$(BENCH_DIR)/run.%.log: $(BENCH_BIN) $(wildcard tests/cases/*.hex)
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) $(call bench_args,$*) +period_ns=$(PERIOD_NS) > $@.tmp 2>&1; \
	code=$$?; \
	end=$$(date +%s.%N); \
	mv $@.tmp $@; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $@ | tail -1); \
	printf '%-14s %6.1f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$$last"; \
	if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] \
	   || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $@; then \
	    mv $@ $@.failed; exit 1; fi

bench: $(BENCH_BIN)
	rm -f $(BENCH_DIR)/run.*.log $(BENCH_DIR)/run.*.log.failed
	$(MAKE) --no-print-directory -k -j $(BENCH_JOBS) $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/run.$(run).log)

# Partition unit bench. A run that starts with '!' is a bad input and must fail.
PART_UNIT_RUNS := +test=random +test=gaps +test=reset +test=stream +test=alternate +test=rate \
                  +test=backpressure +test=queue_full +test=drain_race \
                  '!+test=random +inject=1' '!+test=backpressure +force_held' \
                  '!+test=queue_full +force_held' '!+test=drain_race +busy_gap'

.PHONY: part-unit
part-unit:
	BUILD=$(abspath $(BUILD)) tests/unit/part/run.sh $(PART_UNIT_RUNS)
