# ==========================================================================
# handoff.mk -- hand-off views of both levels, read back
# ==========================================================================

HANDOFF_LYP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: handoff part-readback top-readback

# $(call handoff_files,LEVEL,MODES,OTHER_VIEWS)
handoff_files = $(addprefix $(BUILD)/$(1)/handoff/$(1).,gds lef SS.lib TT.lib FF.lib v spef SS.spef TT.spef FF.spef upf \
                  $(addsuffix .sdc,$(2)) $(3))

# $(call readback,LEVEL,MODES,METALS,BLOCKS,ENVIRONMENT,OTHER_VIEWS)
# The GDS is read even when a timing or abstract view fails, so that one
# run lists every fault.
define readback
	@echo "== $(1) read-back"
	@for file in $(call handoff_files,$(1),$(2),$(6)); do \
	  test -s $$file || { echo "readback  $$file is missing or empty"; exit 1; }; \
	done
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(CURDIR)/flow HANDOFF_DIR=$(BUILD)/$(1)/handoff MODES="$(2)" \
	  NUM_CORES=$(NUM_CORES) $(5) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/handoff_readback.tcl > $(BUILD)/$(1)/readback.log 2>&1; \
	  views=$$?; \
	  grep -h "^readback \|ERROR\|^Error" $(BUILD)/$(1)/readback.log; \
	  klayout -zz -r flow/gds_readback.py -rd gds=$(BUILD)/$(1)/handoff/$(1).gds -rd design=$(1) \
	    -rd lef=$(BUILD)/$(1)/handoff/$(1).lef -rd lyp=$(HANDOFF_LYP) -rd layers="$(3)" -rd blocks="$(4)" \
	    -rd empty=fakeram_256x128 > $(BUILD)/$(1)/readback_gds.log 2>&1; \
	  gds=$$?; \
	  grep -h "^readback \|ERROR\|^Error" $(BUILD)/$(1)/readback_gds.log; \
	  test $$views -eq 0 -a $$gds -eq 0 \
	    || { echo "$(1) read-back failed, see $(BUILD)/$(1)/readback.log and readback_gds.log"; exit 1; }
endef

# ==========================================================================
# Read-back
# ==========================================================================

# LEF, Liberty, netlist, SPEF and SDC in OpenROAD, the GDS in KLayout. The
# partition's clock insertion is read by the top's clock tree stage alone.
part-readback: part-handoff
	$(call readback,gj_part,$(PART_MODES),M1 M2 M3 M4 M5 M6,,,clock_insertion)

# The top's netlist links the partition's model that it was built with.
top-readback: top-handoff part-readback
	$(call readback,gj_top,$(TOP_MODES),M1 M2 M3 M4 M5 M6 M7 M8 M9,gj_part:4,BLOCK_VIEWS_DIR=$(abspath $(PART_VIEWS_DIR)))

handoff: part-readback top-readback
