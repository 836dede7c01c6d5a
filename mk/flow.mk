# ==========================================================================
# flow.mk -- physical flow of the partition and the top
# ==========================================================================

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

PART_DIR  := $(BUILD)/gj_part
TOP_DIR   := $(BUILD)/gj_top
PART_SDC  ?= constraints/gj_part_flow.sdc
TOP_SDC   ?= constraints/gj_top_flow.sdc
PART_RTL  ?= $(sort $(wildcard rtl/gj_part*.v)) $(wildcard rtl/gj_sram.v rtl/gj_clkgate.v rtl/gj_sync.v)
TOP_RTL   ?= $(filter-out rtl/gj_part%,$(sort $(wildcard rtl/gj_*.v)))

# The platform bars SDF* and ICG*, and DFFHQx4 has no scan twin. The list
# goes on the command line because the platform overwrites it.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: part-synth part-floorplan part-pdn part-scan part-global-place part-place part-views
.PHONY: top-synth top-floorplan top-pdn top-scan top-global-place top-place top-bumps
.PHONY: check-floorplan check-floorplan-top FORCE

# ==========================================================================
# Content stamps
# ==========================================================================

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call stage,LEVEL,SDC,SCRIPT,LOG,ENVIRONMENT)
define stage
	@echo "== $(1) $(4)"
	@mkdir -p $(BUILD)/$(1)
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(2) NUM_CORES=$(NUM_CORES) $(5) \
	  openroad -exit -no_splash -threads $(NUM_CORES) $(3) > $(BUILD)/$(1)/$(4).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(4).log; echo "$(1) $(4) failed, see $(BUILD)/$(1)/$(4).log"; exit 1; }
	@grep -h "^stage " $(BUILD)/$(1)/$(4).log || true
endef

# $(call synthesize,LEVEL,DIR,RTL,SDC)
define synthesize
	@echo "== $(1) synthesis"
	@rm -rf $(2)/orfs
	@TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(2))/orfs \
	  VERILOG_FILES="$(abspath $(3))" SDC_FILE=$(CURDIR)/$(4) \
	  PART_VIEWS_DIR=$(abspath $(PART_VIEWS_DIR)) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; echo "$(1) synthesis failed, see $(2)/synth.log"; exit 1; }
	@cp $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(2)/synth.v
	@cp $(2)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(2)/synth_stat.txt
	@grep -A1 "Chip area for top" $(2)/synth_stat.txt
endef

# ==========================================================================
# Partition
# ==========================================================================

PART_STAGE_INPUTS := flow/common.tcl flow/gj_part/settings.tcl

$(PART_DIR)/synth.sum: $(PART_RTL) rtl/gj_config.vh flow/gj_part/config.mk FORCE
	$(call stamp,$(SYNTH_DONT_USE))
$(PART_DIR)/synth.v: $(PART_DIR)/synth.sum
	$(call synthesize,gj_part,$(PART_DIR),$(PART_RTL),$(PART_SDC))

$(PART_DIR)/floorplan.sum: $(PART_DIR)/synth.v $(PART_SDC) $(PART_STAGE_INPUTS) flow/gj_part/floorplan.tcl FORCE
	$(call stamp)
$(PART_DIR)/floorplan.odb: $(PART_DIR)/floorplan.sum
	$(call stage,gj_part,$(PART_SDC),flow/gj_part/floorplan.tcl,floorplan)

$(PART_DIR)/pdn.sum: $(PART_DIR)/floorplan.odb $(PART_STAGE_INPUTS) flow/gj_part/pdn.tcl FORCE
	$(call stamp)
$(PART_DIR)/pdn.odb: $(PART_DIR)/pdn.sum
	$(call stage,gj_part,$(PART_SDC),flow/gj_part/pdn.tcl,pdn)

$(PART_DIR)/scan.sum: $(PART_DIR)/pdn.odb $(PART_STAGE_INPUTS) flow/scan_swap.tcl FORCE
	$(call stamp)
$(PART_DIR)/scan.odb: $(PART_DIR)/scan.sum
	$(call stage,gj_part,$(PART_SDC),flow/scan_swap.tcl,scan)

$(PART_DIR)/global_place.sum: $(PART_DIR)/scan.odb $(PART_SDC) $(PART_STAGE_INPUTS) flow/global_place.tcl FORCE
	$(call stamp)
$(PART_DIR)/global_place.odb: $(PART_DIR)/global_place.sum
	$(call stage,gj_part,$(PART_SDC),flow/global_place.tcl,global_place)

$(PART_DIR)/detail_place.sum: $(PART_DIR)/global_place.odb $(PART_SDC) $(PART_STAGE_INPUTS) flow/detail_place.tcl FORCE
	$(call stamp)
$(PART_DIR)/detail_place.odb: $(PART_DIR)/detail_place.sum
	$(call stage,gj_part,$(PART_SDC),flow/detail_place.tcl,detail_place)

# One session a corner, since a session with several gives every view the
# slow clock-to-output.
$(PART_DIR)/views.sum: $(PART_DIR)/detail_place.odb $(PART_SDC) $(PART_STAGE_INPUTS) flow/views.tcl FORCE
	$(call stamp)
$(PART_DIR)/views/gj_part.lef: $(PART_DIR)/views.sum
	$(call stage,gj_part,$(PART_SDC),flow/views.tcl,views_ss,CORNER=SS)
	$(call stage,gj_part,$(PART_SDC),flow/views.tcl,views_tt,CORNER=TT)
	$(call stage,gj_part,$(PART_SDC),flow/views.tcl,views_ff,CORNER=FF)

part-synth:        $(PART_DIR)/synth.v
part-floorplan:    $(PART_DIR)/floorplan.odb
part-pdn:          $(PART_DIR)/pdn.odb
part-scan:         $(PART_DIR)/scan.odb
part-global-place: $(PART_DIR)/global_place.odb
part-place:        $(PART_DIR)/detail_place.odb
part-views:        $(PART_DIR)/views/gj_part.lef

# ==========================================================================
# Top
# ==========================================================================

# The partition's views come from its hand-off folder, written from the
# routed partition. A folder of placed views (build/gj_part/views) serves
# where the partition is not routed, as in CI.
PART_VIEWS_DIR ?= $(PART_DIR)/handoff
PART_VIEWS     := $(addprefix $(PART_VIEWS_DIR)/gj_part.,lef SS.lib TT.lib FF.lib)

# Timing-driven placement and every later stage read the partition's
# Liberty, so each stage reruns when a view changes.
TOP_STAGE_INPUTS := flow/common.tcl flow/gj_top/settings.tcl $(PART_VIEWS)
TOP_ENV := BLOCK_VIEWS_DIR=$(abspath $(PART_VIEWS_DIR))

# The Liberty views are written in the same run as the abstract.
$(addprefix $(PART_VIEWS_DIR)/gj_part.,SS.lib TT.lib FF.lib): $(PART_VIEWS_DIR)/gj_part.lef ;

$(TOP_DIR)/synth.sum: $(TOP_RTL) rtl/gj_config.vh flow/gj_top/config.mk $(PART_VIEWS) FORCE
	$(call stamp,$(SYNTH_DONT_USE))
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sum
	$(call synthesize,gj_top,$(TOP_DIR),$(TOP_RTL),$(TOP_SDC))

$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/synth.v $(PART_VIEWS) $(TOP_SDC) $(TOP_STAGE_INPUTS) flow/gj_top/floorplan.tcl FORCE
	$(call stamp)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sum
	$(call stage,gj_top,$(TOP_SDC),flow/gj_top/floorplan.tcl,floorplan,$(TOP_ENV))

$(TOP_DIR)/pdn.sum: $(TOP_DIR)/floorplan.odb $(TOP_STAGE_INPUTS) flow/gj_top/pdn.tcl FORCE
	$(call stamp)
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.sum
	$(call stage,gj_top,$(TOP_SDC),flow/gj_top/pdn.tcl,pdn,$(TOP_ENV))

$(TOP_DIR)/scan.sum: $(TOP_DIR)/pdn.odb $(TOP_STAGE_INPUTS) flow/scan_swap.tcl FORCE
	$(call stamp)
$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.sum
	$(call stage,gj_top,$(TOP_SDC),flow/scan_swap.tcl,scan,$(TOP_ENV))

$(TOP_DIR)/global_place.sum: $(TOP_DIR)/scan.odb $(TOP_SDC) $(TOP_STAGE_INPUTS) flow/global_place.tcl FORCE
	$(call stamp)
$(TOP_DIR)/global_place.odb: $(TOP_DIR)/global_place.sum
	$(call stage,gj_top,$(TOP_SDC),flow/global_place.tcl,global_place,$(TOP_ENV))

$(TOP_DIR)/detail_place.sum: $(TOP_DIR)/global_place.odb $(TOP_SDC) $(TOP_STAGE_INPUTS) flow/detail_place.tcl FORCE
	$(call stamp)
$(TOP_DIR)/detail_place.odb: $(TOP_DIR)/detail_place.sum
	$(call stage,gj_top,$(TOP_SDC),flow/detail_place.tcl,detail_place,$(TOP_ENV))

# The bump sites are committed, so the sign-off configuration can name them.
$(TOP_DIR)/bumps.sum: $(TOP_DIR)/pdn.odb $(TOP_STAGE_INPUTS) flow/gj_top/bumps.tcl FORCE
	$(call stamp)
flow/gj_top/bumps.toml: $(TOP_DIR)/bumps.sum
	$(call stage,gj_top,$(TOP_SDC),flow/gj_top/bumps.tcl,bumps,$(TOP_ENV))

top-synth:        $(TOP_DIR)/synth.v
top-floorplan:    $(TOP_DIR)/floorplan.odb
top-pdn:          $(TOP_DIR)/pdn.odb
top-scan:         $(TOP_DIR)/scan.odb
top-global-place: $(TOP_DIR)/global_place.odb
top-place:        $(TOP_DIR)/detail_place.odb
top-bumps:        flow/gj_top/bumps.toml

# The sign-off modes' own constraints on a placed database, at SS with
# placement parasitics
MODE_STAGE ?= detail_place
.PHONY: top-mode-timing
top-mode-timing: $(TOP_DIR)/$(MODE_STAGE).odb
	@for mode in func capture; do \
	  LEVEL=gj_top BUILD_DIR=$(TOP_DIR) FLOW_DIR=$(CURDIR)/flow MODE=$$mode STAGE=$(MODE_STAGE) \
	  NUM_CORES=$(NUM_CORES) $(TOP_ENV) openroad -exit -no_splash -threads $(NUM_CORES) flow/gj_top/mode_timing.tcl \
	  > $(TOP_DIR)/$(MODE_STAGE)_$$mode.log 2>&1 || { tail -20 $(TOP_DIR)/$(MODE_STAGE)_$$mode.log; exit 1; }; \
	  grep "^mode " $(TOP_DIR)/$(MODE_STAGE)_$$mode.log; \
	done

# ==========================================================================
# Floorplan check
# ==========================================================================

# CI places the partition through global placement; a later stage's
# database can be named with CHECK_STAGE.
CHECK_STAGE ?= global_place

check-floorplan: $(PART_DIR)/$(CHECK_STAGE).odb
	@LEVEL=gj_part BUILD_DIR=$(PART_DIR) FLOW_DIR=$(CURDIR)/flow CHECK_DB=$< \
	  openroad -exit -no_splash flow/check_floorplan.tcl

check-floorplan-top: $(TOP_DIR)/$(CHECK_STAGE).odb
	@LEVEL=gj_top BUILD_DIR=$(TOP_DIR) FLOW_DIR=$(CURDIR)/flow CHECK_DB=$< \
	  openroad -exit -no_splash flow/check_floorplan.tcl

FORCE:
