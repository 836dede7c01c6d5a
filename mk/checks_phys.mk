# ==========================================================================
# checks_phys.mk -- own physical and timing checks of routed levels
# ==========================================================================

CHECKS_DIR    ?= $(BUILD)/checks
PART_HANDOFF  ?= $(BUILD)/gj_part/handoff
TOP_HANDOFF   ?= $(BUILD)/gj_top/handoff
CHECK_SDC_DIR ?= constraints

.PHONY: flat-timing check-routed-part check-routed-top check-drop-sum check-skew-part check-skew-top check-phys

# ==========================================================================
# Flat timing
# ==========================================================================

# One sta session for each corner and mode. TOP_SPEF=none runs without the
# top's parasitics, which the summary then counts as a fault.
FLAT_PART_NETLIST ?= $(PART_HANDOFF)/gj_part.v
FLAT_PART_SPEF    ?= $(PART_HANDOFF)/gj_part.spef
FLAT_TOP_NETLIST  ?= $(TOP_HANDOFF)/gj_top.v
FLAT_TOP_SPEF     ?= $(TOP_HANDOFF)/gj_top.spef
FLAT_CORNERS      ?= SS FF
FLAT_MODES        ?= func func_off shift capture
FLAT_JOBS         ?= 2
FLAT_TIMEOUT      ?= 1800
FLAT_DIR          := $(CHECKS_DIR)/flat

flat-timing:
	@rm -rf $(FLAT_DIR)
	@mkdir -p $(FLAT_DIR)
	@date +%s > $(FLAT_DIR)/started
	@echo "== flat timing, $(FLAT_JOBS) sessions at a time"
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do echo $$corner $$mode; done; done | \
	  xargs -P $(FLAT_JOBS) -L 1 sh -c '\
	    CORNER=$$0 MODE=$$1 RESULT=$(abspath $(FLAT_DIR))/$${0}_$$1.result FLOW_HOME=$(FLOW_HOME) \
	    PART_NETLIST=$(abspath $(FLAT_PART_NETLIST)) PART_SPEF=$(abspath $(FLAT_PART_SPEF)) \
	    TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
	    TOP_SPEF=$(if $(filter none,$(FLAT_TOP_SPEF)),none,$(abspath $(FLAT_TOP_SPEF))) \
	    SDC_DIR=$(abspath $(CHECK_SDC_DIR)) \
	    timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -exit checks/phys/flat_timing.tcl \
	      > $(FLAT_DIR)/$${0}_$$1.log 2>&1; \
	    echo $$? > $(FLAT_DIR)/$${0}_$$1.rc; echo "   $$0 $$1 exit $$(cat $(FLAT_DIR)/$${0}_$$1.rc)"'
	@tclsh checks/phys/flat_timing_summary.tcl $(FLAT_DIR) "$(FLAT_CORNERS)" "$(FLAT_MODES)" | tee $(FLAT_DIR)/summary.txt; \
	  exit $${PIPESTATUS[0]}

# ==========================================================================
# Routed floorplan items
# ==========================================================================

# The floorplan check on each level's final database
ROUTED_PART_DB ?= $(BUILD)/gj_part/final.odb
ROUTED_TOP_DB  ?= $(BUILD)/gj_top/final.odb

check-routed-part:
	@test -f $(ROUTED_PART_DB) || { echo "FAIL  $(ROUTED_PART_DB) not found"; exit 1; }
	@LEVEL=gj_part BUILD_DIR=$(PART_DIR) FLOW_DIR=$(CURDIR)/flow CHECK_DB=$(ROUTED_PART_DB) \
	  openroad -exit -no_splash -threads 1 flow/check_floorplan.tcl

check-routed-top:
	@test -f $(ROUTED_TOP_DB) || { echo "FAIL  $(ROUTED_TOP_DB) not found"; exit 1; }
	@LEVEL=gj_top BUILD_DIR=$(TOP_DIR) FLOW_DIR=$(CURDIR)/flow CHECK_DB=$(ROUTED_TOP_DB) \
	  openroad -exit -no_splash -threads 1 flow/check_floorplan.tcl

# ==========================================================================
# Static drop of both levels
# ==========================================================================

# From the ir check of each level's last sign-off run
DROP_PART_REPORT ?= $(BUILD)/signoff/gj_part/report.json
DROP_TOP_REPORT  ?= $(BUILD)/signoff/gj_top/report.json

check-drop-sum:
	@tclsh checks/phys/drop_sum.tcl $(DROP_PART_REPORT) $(DROP_TOP_REPORT)

# ==========================================================================
# Clock arrival at port registers
# ==========================================================================

# One session a corner. The top reads the partition's insertion from the
# partition's run, so check-skew-part comes first. SKEW_TOP_SPEF=none
# estimates the wires of a database from the tree stage.
SKEW_CORNERS   ?= SS FF
SKEW_DIR       := $(CHECKS_DIR)/skew
SKEW_PART_DB   ?= $(BUILD)/gj_part/final.odb
SKEW_PART_SPEF ?= $(PART_HANDOFF)/gj_part.spef
SKEW_TOP_DB    ?= $(BUILD)/gj_top/final.odb
SKEW_TOP_SPEF  ?= $(TOP_HANDOFF)/gj_top.spef
SKEW_VIEWS_DIR ?= $(PART_HANDOFF)

# $(call port_skew,LEVEL,DATABASE,SPEF,BUILD_DIR,SUFFIX,ENVIRONMENT)
define port_skew
	@mkdir -p $(SKEW_DIR)
	@for corner in $(SKEW_CORNERS); do \
	  echo "== $(1) port skew $${corner}$(5)"; \
	  LEVEL=$(1) BUILD_DIR=$(4) FLOW_DIR=$(CURDIR)/flow NUM_CORES=1 CORNER=$$corner $(6) \
	    CHECK_DB=$(abspath $(2)) CHECK_SPEF=$(if $(filter none,$(3)),none,$(abspath $(3))) \
	    BLOCK_VIEWS_DIR=$(abspath $(SKEW_VIEWS_DIR)) SDC_DIR=$(abspath $(CHECK_SDC_DIR)) \
	    RESULT=$(abspath $(SKEW_DIR))/$(1)_$${corner}$(5).result PART_RESULT=$(abspath $(SKEW_DIR))/gj_part_$${corner}_ideal.result \
	    openroad -exit -no_splash -threads 1 checks/phys/port_skew.tcl > $(SKEW_DIR)/$(1)_$${corner}$(5).log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|note|clk at)|ERROR" $(SKEW_DIR)/$(1)_$${corner}$(5).log; \
	  test $$status -eq 0 || failed=1; \
	done; test -z "$$failed"
endef

check-skew-part:
	$(call port_skew,gj_part,$(SKEW_PART_DB),$(SKEW_PART_SPEF),$(PART_DIR))
	$(call port_skew,gj_part,$(SKEW_PART_DB),$(SKEW_PART_SPEF),$(PART_DIR),_ideal,IDEAL_CLOCK=1)

check-skew-top:
	$(call port_skew,gj_top,$(SKEW_TOP_DB),$(SKEW_TOP_SPEF),$(TOP_DIR))

# ==========================================================================
# Every check
# ==========================================================================

check-phys: check-routed-part check-routed-top check-skew-part check-skew-top check-drop-sum flat-timing
