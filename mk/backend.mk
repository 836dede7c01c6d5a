# ==========================================================================
# backend.mk -- partition from placement to GDS, views and sign-off
# ==========================================================================

# Thread count is pinned, because the detailed router's result depends on it.
BACKEND_CORES ?= 8
BACKEND_DIR   := $(BUILD)/gj_part
BACKEND_SDC   := constraints/gj_part_flow.sdc
KLAYOUT_TECH  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PLATFORM_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                   asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
PLATFORM_GDS  := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
                   asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

# Finishing starts from the hold swaps on the second ECO round, which
# copies the first when nothing is left to repair.
FINISH_FROM   := vt

BACKEND_INPUTS := flow/common.tcl flow/backend.tcl flow/gj_part/settings.tcl

.PHONY: part-stitch part-cts part-route part-eco part-eco2 part-vt part-final part-handoff part-picture part-signoff

# $(call backend_stage,SCRIPT,LOG,ENVIRONMENT)
define backend_stage
	@echo "== gj_part $(2)"
	@LEVEL=gj_part BUILD_DIR=$(BACKEND_DIR) FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(BACKEND_SDC) \
	  NUM_CORES=$(BACKEND_CORES) $(3) \
	  openroad -exit -no_splash -threads $(BACKEND_CORES) $(1) > $(BACKEND_DIR)/$(2).log 2>&1 \
	  || { tail -30 $(BACKEND_DIR)/$(2).log; echo "gj_part $(2) failed, see $(BACKEND_DIR)/$(2).log"; exit 1; }
	@grep -h "^stage " $(BACKEND_DIR)/$(2).log || true
endef

# ==========================================================================
# Stages
# ==========================================================================

$(BACKEND_DIR)/stitch.sum: $(BACKEND_DIR)/detail_place.odb $(BACKEND_SDC) $(BACKEND_INPUTS) flow/stitch_scan.tcl FORCE
	$(call stamp)
$(BACKEND_DIR)/stitch.odb: $(BACKEND_DIR)/stitch.sum
	$(call backend_stage,flow/stitch_scan.tcl,stitch)

$(BACKEND_DIR)/cts.sum: $(BACKEND_DIR)/stitch.odb $(BACKEND_SDC) $(BACKEND_INPUTS) flow/cts.tcl FORCE
	$(call stamp)
$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.sum
	$(call backend_stage,flow/cts.tcl,cts)

$(BACKEND_DIR)/route.sum: $(BACKEND_DIR)/cts.odb $(BACKEND_SDC) $(BACKEND_INPUTS) flow/route.tcl FORCE
	$(call stamp,$(BACKEND_CORES))
$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/route.sum
	$(call backend_stage,flow/route.tcl,route)

$(BACKEND_DIR)/eco.sum: $(BACKEND_DIR)/route.odb $(BACKEND_SDC) $(BACKEND_INPUTS) flow/eco.tcl FORCE
	$(call stamp,$(BACKEND_CORES))
$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.sum
	$(call backend_stage,flow/eco.tcl,eco)

$(BACKEND_DIR)/eco2.sum: $(BACKEND_DIR)/eco.odb $(BACKEND_SDC) $(BACKEND_INPUTS) flow/eco.tcl FORCE
	$(call stamp,$(BACKEND_CORES))
$(BACKEND_DIR)/eco2.odb: $(BACKEND_DIR)/eco2.sum
	$(call backend_stage,flow/eco.tcl,eco2,ECO_FROM=eco ECO_TO=eco2)

$(BACKEND_DIR)/vt.sum: $(BACKEND_DIR)/eco2.odb $(BACKEND_SDC) $(BACKEND_INPUTS) flow/hold_vt.tcl flow/slow_paths.tcl FORCE
	$(call stamp)
$(BACKEND_DIR)/vt.odb: $(BACKEND_DIR)/vt.sum
	$(call backend_stage,flow/hold_vt.tcl,vt,VT_FROM=eco2)

$(BACKEND_DIR)/final.sum: $(BACKEND_DIR)/$(FINISH_FROM).odb $(BACKEND_INPUTS) flow/finish.tcl FORCE
	$(call stamp)
$(BACKEND_DIR)/final.odb: $(BACKEND_DIR)/final.sum
	$(call backend_stage,flow/finish.tcl,final,FINISH_FROM=$(FINISH_FROM))

# KLayout finds the LEFs relative to the DEF, so its technology file is
# written next to the DEF. The SRAM has no layout in the kit and stays an
# empty cell.
$(BACKEND_DIR)/final.gds: $(BACKEND_DIR)/final.odb
	@echo "== gj_part gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BACKEND_DIR)/final.lyt --lef-files $(PLATFORM_LEFS) --reference-dir $(BACKEND_DIR)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gj_part -rd in_def=$(BACKEND_DIR)/final.def \
	  -rd in_files="$(PLATFORM_GDS)" -rd seal_file="" -rd out_file=$(BACKEND_DIR)/final.part.gds \
	  -rd tech_file=$(BACKEND_DIR)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND_DIR)/gds.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/gds.log; echo "gj_part gds failed, see $(BACKEND_DIR)/gds.log"; exit 1; }
	@if grep -q "WARNING.*[Vv]ia\|could not find" $(BACKEND_DIR)/gds.log; then \
	  grep "WARNING" $(BACKEND_DIR)/gds.log | head; echo "gj_part gds lost vias or cells"; exit 1; fi
	@mv $(BACKEND_DIR)/final.part.gds $@

# ==========================================================================
# Hand-off views
# ==========================================================================

# One session a corner. The SS session extracts the SPEF that the others
# read. The kit has one set of extraction rules, so every corner's SPEF is
# a link to that file.
HANDOFF_DIR := $(BACKEND_DIR)/handoff
PART_MODES  := func shift capture

$(HANDOFF_DIR)/gj_part.lef: $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.gds $(BACKEND_SDC) $(BACKEND_INPUTS) flow/handoff.tcl
	$(call backend_stage,flow/handoff.tcl,handoff_ss,CORNER=SS)
	$(call backend_stage,flow/handoff.tcl,handoff_tt,CORNER=TT)
	$(call backend_stage,flow/handoff.tcl,handoff_ff,CORNER=FF)
	@for corner in SS TT FF; do ln -sf gj_part.spef $(HANDOFF_DIR)/gj_part.$$corner.spef; done
	@cp $(BACKEND_DIR)/final.gds $(HANDOFF_DIR)/gj_part.gds

# Each sign-off mode's SDC, written flat on the routed partition
$(HANDOFF_DIR)/gj_part.%.sdc: constraints/gj_part_%.sdc $(HANDOFF_DIR)/gj_part.lef constraints/gj_part_ports.sdc \
                              constraints/gj_derate.sdc $(BACKEND_INPUTS) flow/handoff_sdc.tcl
	$(call backend_stage,flow/handoff_sdc.tcl,handoff_$*,MODE=$* SDC_FILE=$(CURDIR)/$<)

$(HANDOFF_DIR)/gj_part.upf: upf/gj_part.upf $(HANDOFF_DIR)/gj_part.lef
	@cp $< $@

part-handoff: $(foreach mode,$(PART_MODES),$(HANDOFF_DIR)/gj_part.$(mode).sdc) $(HANDOFF_DIR)/gj_part.upf

# The committed picture of the routed partition is made here.
runs/gj_part_layout.png: $(BACKEND_DIR)/final.gds flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd gds=$< \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$@

# ==========================================================================
# Targets
# ==========================================================================

part-stitch:  $(BACKEND_DIR)/stitch.odb
part-cts:     $(BACKEND_DIR)/cts.odb
part-route:   $(BACKEND_DIR)/route.odb
part-eco:     $(BACKEND_DIR)/eco.odb
part-eco2:    $(BACKEND_DIR)/eco2.odb
part-vt:      $(BACKEND_DIR)/vt.odb
part-final:   $(BACKEND_DIR)/final.gds
part-handoff: $(HANDOFF_DIR)/gj_part.lef
part-picture: runs/gj_part_layout.png

# Every check in every mode. It takes hours, so it is not part of CI.
part-signoff: $(BACKEND_DIR)/final.gds $(BACKEND_DIR)/synth.v
	$(SIGNOFF) run signoff/gj_part.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gj_part
