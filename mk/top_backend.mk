# ==========================================================================
# top_backend.mk -- top from placement to GDS and hand-off views
# ==========================================================================

# Thread count is pinned, because the detailed router's result depends on it.
TOP_CORES       ?= 8
TOP_BACKEND_SDC := constraints/gj_top_flow.sdc
TOP_INPUTS      := flow/common.tcl flow/backend.tcl flow/gj_top/settings.tcl $(PART_VIEWS)
TOP_HANDOFF_DIR := $(TOP_DIR)/handoff

# The partition's GDS comes from the same folder as its views.
PART_GDS := $(PART_VIEWS_DIR)/gj_part.gds

.PHONY: top-stitch top-cts top-route top-eco top-drv top-fix top-vt top-last top-final top-handoff top-picture

# $(call top_stage,SCRIPT,LOG,ENVIRONMENT)
define top_stage
	@echo "== gj_top $(2)"
	@LEVEL=gj_top BUILD_DIR=$(TOP_DIR) FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(TOP_BACKEND_SDC) \
	  NUM_CORES=$(TOP_CORES) $(TOP_ENV) $(3) \
	  openroad -exit -no_splash -threads $(TOP_CORES) $(1) > $(TOP_DIR)/$(2).log 2>&1 \
	  || { tail -30 $(TOP_DIR)/$(2).log; echo "gj_top $(2) failed, see $(TOP_DIR)/$(2).log"; exit 1; }
	@grep -h "^stage " $(TOP_DIR)/$(2).log || true
endef

# ==========================================================================
# Stages
# ==========================================================================

$(TOP_DIR)/stitch.sum: $(TOP_DIR)/detail_place.odb $(TOP_BACKEND_SDC) $(TOP_INPUTS) flow/stitch_scan.tcl FORCE
	$(call stamp)
$(TOP_DIR)/stitch.odb: $(TOP_DIR)/stitch.sum
	$(call top_stage,flow/stitch_scan.tcl,stitch)

$(TOP_DIR)/cts.sum: $(TOP_DIR)/stitch.odb $(PART_VIEWS) $(PART_VIEWS_DIR)/gj_part.clock_insertion \
                   $(TOP_BACKEND_SDC) $(TOP_INPUTS) \
                   flow/gj_top/cts.tcl flow/gj_top/clock_taps.tcl flow/gj_top/forward_clock.tcl \
                   flow/gj_top/port_clocks.tcl FORCE
	$(call stamp)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sum
	$(call top_stage,flow/gj_top/cts.tcl,cts)

$(TOP_DIR)/route.sum: $(TOP_DIR)/cts.odb $(TOP_BACKEND_SDC) $(TOP_INPUTS) flow/route.tcl flow/gj_top/guarded_stage.tcl \
                     flow/gj_top/pin_clearance.tcl FORCE
	$(call stamp,$(TOP_CORES))
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sum
	$(call top_stage,flow/gj_top/guarded_stage.tcl,route,STAGE_SCRIPT=route.tcl)

$(TOP_DIR)/eco.sum: $(TOP_DIR)/route.odb $(TOP_BACKEND_SDC) $(TOP_INPUTS) flow/eco.tcl flow/gj_top/guarded_stage.tcl \
                   flow/gj_top/pin_clearance.tcl FORCE
	$(call stamp,$(TOP_CORES))
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.sum
	$(call top_stage,flow/gj_top/guarded_stage.tcl,eco,STAGE_SCRIPT=eco.tcl)

# The slew round starts from the routed top (drv_eco.tcl says why not from
# the ECO round).
$(TOP_DIR)/drv.sum: $(TOP_DIR)/route.odb $(TOP_BACKEND_SDC) $(TOP_INPUTS) flow/gj_top/drv_eco.tcl \
                   flow/gj_top/guarded_stage.tcl flow/gj_top/pin_clearance.tcl FORCE
	$(call stamp,$(TOP_CORES))
$(TOP_DIR)/drv.odb: $(TOP_DIR)/drv.sum
	$(call top_stage,flow/gj_top/guarded_stage.tcl,drv,STAGE_SCRIPT=gj_top/drv_eco.tcl)

# The fix round starts from the slew round (fix_eco.tcl says what it mends).
$(TOP_DIR)/fix.sum: $(TOP_DIR)/drv.odb $(TOP_BACKEND_SDC) $(TOP_INPUTS) flow/gj_top/fix_eco.tcl \
                   flow/gj_top/guarded_stage.tcl flow/gj_top/pin_clearance.tcl FORCE
	$(call stamp,$(TOP_CORES))
$(TOP_DIR)/fix.odb: $(TOP_DIR)/fix.sum
	$(call top_stage,flow/gj_top/guarded_stage.tcl,fix,STAGE_SCRIPT=gj_top/fix_eco.tcl)

# The threshold-voltage round swaps cells of the fix round's top for their
# twins of another threshold voltage, which share the layout, so nothing
# is placed or routed again (vt_eco.tcl). Setup is judged at SS with the
# partition's views and then flat, hold at FF in the shift, func and
# capture modes.
VT_INPUTS := flow/gj_top/vt_eco.tcl flow/gj_top/flat_swaps.tcl flow/slow_paths.tcl \
             checks/phys/flat_timing.tcl $(wildcard constraints/gj_top_*.sdc constraints/gj_derate.sdc) \
             $(PART_VIEWS_DIR)/gj_part.v $(PART_VIEWS_DIR)/gj_part.spef

$(TOP_DIR)/vt.sum: $(TOP_DIR)/fix.odb $(PART_VIEWS) $(TOP_INPUTS) $(VT_INPUTS) FORCE
	$(call stamp)
$(TOP_DIR)/vt.odb: $(TOP_DIR)/vt.sum
	$(call top_stage,flow/gj_top/vt_eco.tcl,vt_setup,ECO_STEP=setup CORNER=SS MODE=func ECO_FROM=fix ECO_TO=vt_setup)
	@echo "== gj_top vt_flat"
	@mkdir -p $(TOP_DIR)/vt_flat
	@CORNER=SS MODE=func RESULT=$(TOP_DIR)/vt_flat/SS_func.result FLOW_HOME=$(FLOW_HOME) \
	  PART_NETLIST=$(abspath $(PART_VIEWS_DIR))/gj_part.v PART_SPEF=$(abspath $(PART_VIEWS_DIR))/gj_part.spef \
	  TOP_NETLIST=$(TOP_DIR)/vt_setup.v TOP_SPEF=$(TOP_DIR)/fix.spef SDC_DIR=$(CURDIR)/constraints \
	  CHECKS_DIR=$(CURDIR)/checks/phys FLOW_DIR=$(CURDIR)/flow SWAP_FILE=$(TOP_DIR)/vt_swaps.txt \
	  sta -no_init -no_splash -exit flow/gj_top/flat_swaps.tcl > $(TOP_DIR)/vt_flat.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/vt_flat.log; echo "gj_top vt_flat failed, see $(TOP_DIR)/vt_flat.log"; exit 1; }
	@grep -h "^flat " $(TOP_DIR)/vt_flat.log
	$(call top_stage,flow/gj_top/vt_eco.tcl,vt_hold_shift,ECO_STEP=hold CORNER=FF MODE=shift ECO_FROM=vt_setup ECO_TO=vt_shift)
	$(call top_stage,flow/gj_top/vt_eco.tcl,vt_hold_func,ECO_STEP=hold CORNER=FF MODE=func ECO_FROM=vt_shift ECO_TO=vt_func)
	$(call top_stage,flow/gj_top/vt_eco.tcl,vt_hold_capture,ECO_STEP=hold CORNER=FF MODE=capture ECO_FROM=vt_func ECO_TO=vt)
	$(call top_stage,flow/gj_top/vt_eco.tcl,vt_report,ECO_STEP=report CORNER=SS MODE=func ECO_FROM=vt)
	@grep -h "^vt_eco\|^flat " $(TOP_DIR)/vt_*.log

# The last ECO swaps named cells for the last misses of flat timing on the
# threshold-voltage round, again without moving a cell or a wire
# (last_eco.tcl).
$(TOP_DIR)/last.sum: $(TOP_DIR)/vt.odb $(PART_VIEWS) $(TOP_INPUTS) flow/gj_top/last_eco.tcl \
                    constraints/gj_top_func.sdc FORCE
	$(call stamp)
$(TOP_DIR)/last.odb: $(TOP_DIR)/last.sum
	$(call top_stage,flow/gj_top/last_eco.tcl,last)
	@grep -h "^scan_out\|^swap " $(TOP_DIR)/last.log

# Finishing starts from the last ECO. TOP_FINISH_FROM=vt finishes the
# threshold-voltage round's database, TOP_FINISH_FROM=fix the fix round's,
# TOP_FINISH_FROM=drv the slew round's, TOP_FINISH_FROM=route the routed
# database as it is, and TOP_FINISH_FROM=eco the ECO round's.
TOP_FINISH_FROM ?= last

$(TOP_DIR)/final.sum: $(TOP_DIR)/$(TOP_FINISH_FROM).odb $(TOP_INPUTS) flow/finish.tcl FORCE
	$(call stamp)
$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sum
	$(call top_stage,flow/finish.tcl,final,FINISH_FROM=$(TOP_FINISH_FROM))

# As for the partition, the technology file is written next to the DEF.
# The partition's own GDS is merged in, and the SRAM stays an empty cell.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(PART_GDS)
	@echo "== gj_top gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(TOP_DIR)/final.lyt --lef-files $(PLATFORM_LEFS) $(abspath $(PART_VIEWS_DIR))/gj_part.lef \
	  --reference-dir $(TOP_DIR)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gj_top -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(PLATFORM_GDS) $(abspath $(PART_GDS))" -rd seal_file="" -rd out_file=$(TOP_DIR)/final.part.gds \
	  -rd tech_file=$(TOP_DIR)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds.log; echo "gj_top gds failed, see $(TOP_DIR)/gds.log"; exit 1; }
	@if grep -q "WARNING.*[Vv]ia\|could not find" $(TOP_DIR)/gds.log; then \
	  grep "WARNING" $(TOP_DIR)/gds.log | head; echo "gj_top gds lost vias or cells"; exit 1; fi
	@mv $(TOP_DIR)/final.part.gds $@

# ==========================================================================
# Hand-off views
# ==========================================================================

# One session a corner, as for the partition. Each session reads the
# partition's timing model of its corner.
TOP_MODES := func func_off shift capture

$(TOP_HANDOFF_DIR)/gj_top.lef: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(PART_VIEWS) $(TOP_BACKEND_SDC) $(TOP_INPUTS) \
                               flow/handoff.tcl
	$(call top_stage,flow/handoff.tcl,handoff_ss,CORNER=SS)
	$(call top_stage,flow/handoff.tcl,handoff_tt,CORNER=TT)
	$(call top_stage,flow/handoff.tcl,handoff_ff,CORNER=FF)
	@for corner in SS TT FF; do ln -sf gj_top.spef $(TOP_HANDOFF_DIR)/gj_top.$$corner.spef; done
	@cp $(TOP_DIR)/final.gds $(TOP_HANDOFF_DIR)/gj_top.gds

# Each sign-off mode's SDC, written flat on the routed top
$(TOP_HANDOFF_DIR)/gj_top.%.sdc: constraints/gj_top_%.sdc $(TOP_HANDOFF_DIR)/gj_top.lef constraints/gj_top_clocks.sdc \
                                 constraints/gj_top_ports.sdc constraints/gj_derate.sdc $(TOP_INPUTS) flow/handoff_sdc.tcl
	$(call top_stage,flow/handoff_sdc.tcl,handoff_$*,MODE=$* SDC_FILE=$(CURDIR)/$<)

$(TOP_HANDOFF_DIR)/gj_top.upf: upf/gj_top.upf $(TOP_HANDOFF_DIR)/gj_top.lef
	@cp $< $@

top-handoff: $(foreach mode,$(TOP_MODES),$(TOP_HANDOFF_DIR)/gj_top.$(mode).sdc) $(TOP_HANDOFF_DIR)/gj_top.upf

# The committed picture of the routed top is made here.
runs/gj_top_layout.png: $(TOP_DIR)/final.gds flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd gds=$< \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$@ -rd width=840 -rd height=562

# ==========================================================================
# Targets
# ==========================================================================

top-stitch:  $(TOP_DIR)/stitch.odb
top-cts:     $(TOP_DIR)/cts.odb
top-route:   $(TOP_DIR)/route.odb
top-eco:     $(TOP_DIR)/eco.odb
top-drv:     $(TOP_DIR)/drv.odb
top-fix:     $(TOP_DIR)/fix.odb
top-vt:      $(TOP_DIR)/vt.odb
top-last:    $(TOP_DIR)/last.odb
top-final:   $(TOP_DIR)/final.gds
top-handoff: $(TOP_HANDOFF_DIR)/gj_top.lef
top-picture: runs/gj_top_layout.png
