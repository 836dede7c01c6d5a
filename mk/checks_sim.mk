# ==========================================================================
# checks_sim.mk -- gate-level scan, reset and isolation simulations
# ==========================================================================

SIM_BUILD        ?= $(BUILD)/simD
PART_NETLIST     ?= $(BUILD)/gj_part/handoff/gj_part.v
TOP_NETLIST      ?= $(BUILD)/gj_top/handoff/gj_top.v
TOP_ODB          ?= $(BUILD)/gj_top/detail_place.odb
SIM_SEED         ?= 1
SIM_TIMEOUT      ?= 5400
ASAP7_VERILOG    := $(FLOW_HOME)/platforms/asap7/verilog
SIM_CHECKS       := checks/sim
SIM_CELLS        := $(SIM_BUILD)/cells/asap7_logic.v
SIM_CELL_SOURCES := $(SIM_CHECKS)/cells_seq.v $(SIM_CELLS) sim/fakeram_256x128.v
SIM_RTL          := $(sort $(wildcard rtl/*.v))
IVERILOG_FLAGS   := -g2012
GATE_NETLIST     := $(PYTHON) $(SIM_CHECKS)/gate_netlist.py

.PHONY: sim-checks sim-cells sim-top-netlist
.PHONY: sim-scan-part sim-scan-top sim-capture-top sim-reset4 sim-reset4-top sim-reset-slow-sync sim-isolation
.PHONY: sim-scan-part-bad sim-capture-top-bad sim-capture-top-gates-bad sim-reset4-bad sim-reset-slow-sync-bad
.PHONY: sim-isolation-bad

# ==========================================================================
# Cell models
# ==========================================================================

# The platform's logic models exist for RVT only. Run-time copies carry the
# LVT and SLVT names, without the UDPs that only its flops use. Flops and
# clock gates come from cells_seq.v.
$(SIM_CELLS):
	@command -v iverilog > /dev/null || { echo "iverilog not found"; exit 1; }
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for group in AO OA SIMPLE INVBUF; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_$${group}_RVT_TT_201020.v || exit 1; \
	  done; \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7_VERILOG)/stdcell/empty.v || exit 1; \
	done > $@.$$$$ && mv $@.$$$$ $@

sim-cells: $(SIM_CELLS)

# A netlist of the top from one of its databases, until the final netlist
# is handed off
sim-top-netlist:
	@test -f $(TOP_ODB) || { echo "$(TOP_ODB) not found"; exit 1; }
	@mkdir -p $(SIM_BUILD)
	TOP_ODB=$(TOP_ODB) TOP_VERILOG=$(SIM_BUILD)/gj_top_$(notdir $(basename $(TOP_ODB))).v \
	  openroad -exit -no_splash -threads 1 $(SIM_CHECKS)/write_netlist.tcl

# ==========================================================================
# Runs
# ==========================================================================

# $(call sim_inputs,FILES...)
define sim_inputs
	@for file in $(1); do test -f $$file || { echo "$$file not found"; exit 1; }; done
endef

# $(call sim_map,DIR,TOP,NETLISTS)
define sim_map
	@mkdir -p $(1)
	$(GATE_NETLIST) map --top $(2) --dut $(1)/dut.vh --chains $(1)/chains.vh --report $(1)/chains.txt $(3)
endef

# $(call sim_registers,DIR,NETLISTS)
define sim_registers
	@mkdir -p $(1)
	$(GATE_NETLIST) registers --top gj_top --registers $(1)/registers.vh $(2)
endef

# $(call sim_compile,DIR,SOURCES,INCLUDES)
define sim_compile
	@echo "== compile $(1)"
	@iverilog $(IVERILOG_FLAGS) -o $(1)/sim.vvp $(addprefix -I,$(3)) $(2) > $(1)/compile.log 2>&1 \
	  || { grep -v -e 'sorry: ifnone' -e 'timescale' $(1)/compile.log | tail -20; exit 1; }
endef

# A run passes when it prints its PASS line and no FAIL line, and vvp ends
# with status 0 within SIM_TIMEOUT seconds.
# $(call sim_run,DIR,NAME,PLUSARGS)
define sim_run
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) vvp -n $(1)/sim.vvp +seed=$(SIM_SEED) $(3) > $(1)/run.log 2>&1; \
	code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -e '^start state' -e '^chain ' -e '^round ' -e '^query' -e 'last unknown' -e 'pm_off_ack' -e 'lite_clk rose' -e 'left out' -e '^scan_out before' -e '^capture' -e '^unload' $(1)/run.log; \
	grep -e '^FAIL' $(1)/run.log | head -20; \
	if [ $$code -ne 0 ] || ! grep -q '^$(2) PASS' $(1)/run.log || grep -q '^FAIL' $(1)/run.log; then \
	  echo "$(2) FAIL ($(1), $$seconds s, vvp status $$code)"; exit 1; \
	fi; \
	echo "$(2) PASS ($(1), $$seconds s)"
endef

SCAN_PART_DIR    := $(SIM_BUILD)/scan_part
SCAN_TOP_DIR     := $(SIM_BUILD)/scan_top
CAPTURE_TOP_DIR  := $(SIM_BUILD)/capture_top
RESET_RTL_DIR    := $(SIM_BUILD)/reset_rtl
RESET_TOP_DIR    := $(SIM_BUILD)/reset_top
SLOW_SYNC_DIR    := $(SIM_BUILD)/reset_slow_sync
ISOLATION_DIR    := $(SIM_BUILD)/isolation

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------

sim-scan-part: $(SIM_CELLS)
	$(call sim_inputs,$(PART_NETLIST))
	$(call sim_map,$(SCAN_PART_DIR),gj_part,$(PART_NETLIST))
	$(call sim_compile,$(SCAN_PART_DIR),$(SIM_CELL_SOURCES) $(PART_NETLIST) $(SIM_CHECKS)/scan_shift_tb.sv,$(SCAN_PART_DIR))
	$(call sim_run,$(SCAN_PART_DIR),SCAN)

sim-scan-top: $(SIM_CELLS)
	$(call sim_inputs,$(PART_NETLIST) $(TOP_NETLIST))
	$(call sim_map,$(SCAN_TOP_DIR),gj_top,$(TOP_NETLIST) $(PART_NETLIST))
	$(call sim_compile,$(SCAN_TOP_DIR),$(SIM_CELL_SOURCES) $(PART_NETLIST) $(TOP_NETLIST) $(SIM_CHECKS)/scan_shift_tb.sv,$(SCAN_TOP_DIR))
	$(call sim_run,$(SCAN_TOP_DIR),SCAN)

# --------------------------------------------------------------------------
# Load, capture and unload
# --------------------------------------------------------------------------

sim-capture-top: $(SIM_CELLS)
	$(call sim_inputs,$(PART_NETLIST) $(TOP_NETLIST))
	$(call sim_map,$(CAPTURE_TOP_DIR),gj_top,$(TOP_NETLIST) $(PART_NETLIST))
	$(call sim_compile,$(CAPTURE_TOP_DIR),$(SIM_CELL_SOURCES) $(PART_NETLIST) $(TOP_NETLIST) $(SIM_CHECKS)/scan_capture_tb.sv,$(CAPTURE_TOP_DIR))
	$(call sim_run,$(CAPTURE_TOP_DIR),CAPTURE)

# --------------------------------------------------------------------------
# Reset from an unknown start
# --------------------------------------------------------------------------

sim-reset4: $(SIM_CELLS)
	@mkdir -p $(RESET_RTL_DIR)
	$(call sim_compile,$(RESET_RTL_DIR),$(SIM_CELL_SOURCES) $(SIM_RTL) $(SIM_CHECKS)/reset_xstate_tb.sv,rtl $(SIM_CHECKS))
	$(call sim_run,$(RESET_RTL_DIR),RESET,+x_start)

# Minimum-length resets with responses waiting and a synchronizer that
# takes a cycle more (RTL).
sim-reset-slow-sync: $(SIM_CELLS)
	@mkdir -p $(SLOW_SYNC_DIR)
	$(call sim_compile,$(SLOW_SYNC_DIR),$(SIM_CELL_SOURCES) $(SIM_RTL) $(SIM_CHECKS)/reset_slow_sync_tb.sv,rtl $(SIM_CHECKS))
	$(call sim_run,$(SLOW_SYNC_DIR),SLOWSYNC)

sim-reset4-top: $(SIM_CELLS)
	$(call sim_inputs,$(PART_NETLIST) $(TOP_NETLIST))
	@mkdir -p $(RESET_TOP_DIR)
	$(call sim_compile,$(RESET_TOP_DIR),$(SIM_CELL_SOURCES) $(PART_NETLIST) $(TOP_NETLIST) $(SIM_CHECKS)/reset_xstate_tb.sv,$(SIM_CHECKS))
	$(call sim_run,$(RESET_TOP_DIR),RESET,+x_start)

# --------------------------------------------------------------------------
# VDDGJ off and a query after power-up
# --------------------------------------------------------------------------

# The partition netlist is renamed, and gj_part_domain.v takes its place
# under the top with its power switch.
sim-isolation: $(SIM_CELLS)
	$(call sim_inputs,$(PART_NETLIST) $(TOP_NETLIST))
	$(call sim_registers,$(ISOLATION_DIR),$(TOP_NETLIST) $(PART_NETLIST))
	sed 's/^module gj_part (/module gj_part_netlist (/' $(PART_NETLIST) > $(ISOLATION_DIR)/gj_part_netlist.v
	@grep -q '^module gj_part_netlist (' $(ISOLATION_DIR)/gj_part_netlist.v || { echo "no gj_part module in $(PART_NETLIST)"; exit 1; }
	$(call sim_compile,$(ISOLATION_DIR),$(SIM_CELL_SOURCES) $(SIM_CHECKS)/gj_part_domain.v \
	  $(ISOLATION_DIR)/gj_part_netlist.v $(TOP_NETLIST) $(SIM_CHECKS)/isolation_tb.sv,$(SIM_CHECKS) $(ISOLATION_DIR))
	$(call sim_run,$(ISOLATION_DIR),ISOLATION)

sim-checks: sim-scan-part sim-scan-top sim-capture-top sim-reset4 sim-reset4-top sim-reset-slow-sync sim-isolation

# ==========================================================================
# Bad inputs
# ==========================================================================

# Each of these must fail. The netlists are edited copies in the build
# folder, and the chain map of a scan run comes from the netlist as handed
# off, so the simulation is judged against the chains it should have.

sim-scan-part-bad: PART_BAD := $(SIM_BUILD)/scan_part_bad/gj_part_cut.v
sim-scan-part-bad: $(SIM_CELLS)
	$(call sim_inputs,$(PART_NETLIST))
	@mkdir -p $(SIM_BUILD)/scan_part_bad
	$(GATE_NETLIST) edit --top gj_part --cut-scan 2 --output $(PART_BAD) $(PART_NETLIST)
	$(call sim_map,$(SIM_BUILD)/scan_part_bad,gj_part,$(PART_NETLIST))
	$(call sim_compile,$(SIM_BUILD)/scan_part_bad,$(SIM_CELL_SOURCES) $(PART_BAD) $(SIM_CHECKS)/scan_shift_tb.sv,$(SIM_BUILD)/scan_part_bad)
	$(call sim_run,$(SIM_BUILD)/scan_part_bad,SCAN)

sim-capture-top-bad: TOP_BAD := $(SIM_BUILD)/capture_top_bad/gj_top_free_divider.v
sim-capture-top-bad: $(SIM_CELLS)
	$(call sim_inputs,$(PART_NETLIST) $(TOP_NETLIST))
	@mkdir -p $(SIM_BUILD)/capture_top_bad
	$(GATE_NETLIST) edit --top gj_top --free-divider --output $(TOP_BAD) $(TOP_NETLIST)
	$(call sim_map,$(SIM_BUILD)/capture_top_bad,gj_top,$(TOP_BAD) $(PART_NETLIST))
	$(call sim_compile,$(SIM_BUILD)/capture_top_bad,$(SIM_CELL_SOURCES) $(PART_NETLIST) $(TOP_BAD) $(SIM_CHECKS)/scan_capture_tb.sv,$(SIM_BUILD)/capture_top_bad)
	$(call sim_run,$(SIM_BUILD)/capture_top_bad,CAPTURE)

# Every clock gate of the top's flops has its test enable tied high, as
# when the queue gates took test_mode, so that they stand open in capture.
# The chain map comes from the netlist as handed off.
sim-capture-top-gates-bad: TOP_BAD := $(SIM_BUILD)/capture_gates_bad/gj_top_open_gates.v
sim-capture-top-gates-bad: $(SIM_CELLS)
	$(call sim_inputs,$(PART_NETLIST) $(TOP_NETLIST))
	@mkdir -p $(SIM_BUILD)/capture_gates_bad
	$(GATE_NETLIST) edit --top gj_top --open-gates --output $(TOP_BAD) $(TOP_NETLIST)
	$(call sim_map,$(SIM_BUILD)/capture_gates_bad,gj_top,$(TOP_NETLIST) $(PART_NETLIST))
	$(call sim_compile,$(SIM_BUILD)/capture_gates_bad,$(SIM_CELL_SOURCES) $(PART_NETLIST) $(TOP_BAD) $(SIM_CHECKS)/scan_capture_tb.sv,$(SIM_BUILD)/capture_gates_bad)
	$(call sim_run,$(SIM_BUILD)/capture_gates_bad,CAPTURE)

# The power controller's acknowledge register loses its reset.
sim-reset4-bad: RTL_BAD := $(SIM_BUILD)/reset_rtl_bad/rtl
sim-reset4-bad: $(SIM_CELLS)
	@mkdir -p $(RTL_BAD)
	cp $(SIM_RTL) rtl/gj_config.vh $(RTL_BAD)/
	sed -i '/ack_reg *<= request;/d' $(RTL_BAD)/gj_power.v
	@! grep -q 'ack_reg *<= request;' $(RTL_BAD)/gj_power.v
	$(call sim_compile,$(SIM_BUILD)/reset_rtl_bad,$(SIM_CELL_SOURCES) $(addprefix $(RTL_BAD)/,$(notdir $(SIM_RTL))) $(SIM_CHECKS)/reset_xstate_tb.sv,$(RTL_BAD) $(SIM_CHECKS))
	$(call sim_run,$(SIM_BUILD)/reset_rtl_bad,RESET,+x_start)

# The AXI4-Lite clear never rises, so the response registers clear only at
# a lite_clk edge that sees lite_rst, as before the clear chains.
sim-reset-slow-sync-bad: RTL_BAD := $(SIM_BUILD)/reset_slow_sync_bad/rtl
sim-reset-slow-sync-bad: $(SIM_CELLS)
	@mkdir -p $(RTL_BAD)
	cp $(SIM_RTL) rtl/gj_config.vh $(RTL_BAD)/
	sed -i 's/^ *assign lite_clear = .*;/    assign lite_clear = 1'"'"'b0;/' $(RTL_BAD)/gj_reset.v
	@grep -q "assign lite_clear = 1'b0;" $(RTL_BAD)/gj_reset.v
	$(call sim_compile,$(SIM_BUILD)/reset_slow_sync_bad,$(SIM_CELL_SOURCES) $(addprefix $(RTL_BAD)/,$(notdir $(SIM_RTL))) $(SIM_CHECKS)/reset_slow_sync_tb.sv,$(RTL_BAD) $(SIM_CHECKS))
	$(call sim_run,$(SIM_BUILD)/reset_slow_sync_bad,SLOWSYNC)

sim-isolation-bad: TOP_BAD := $(SIM_BUILD)/isolation_bad/gj_top_unclamped.v
sim-isolation-bad: $(SIM_CELLS)
	$(call sim_inputs,$(PART_NETLIST) $(TOP_NETLIST))
	@mkdir -p $(SIM_BUILD)/isolation_bad
	$(GATE_NETLIST) edit --top gj_top --unclamp u_part0.out_valid --output $(TOP_BAD) $(TOP_NETLIST)
	$(call sim_registers,$(SIM_BUILD)/isolation_bad,$(TOP_BAD) $(PART_NETLIST))
	sed 's/^module gj_part (/module gj_part_netlist (/' $(PART_NETLIST) > $(SIM_BUILD)/isolation_bad/gj_part_netlist.v
	$(call sim_compile,$(SIM_BUILD)/isolation_bad,$(SIM_CELL_SOURCES) $(SIM_CHECKS)/gj_part_domain.v \
	  $(SIM_BUILD)/isolation_bad/gj_part_netlist.v $(TOP_BAD) $(SIM_CHECKS)/isolation_tb.sv,$(SIM_CHECKS) $(SIM_BUILD)/isolation_bad)
	$(call sim_run,$(SIM_BUILD)/isolation_bad,ISOLATION)
