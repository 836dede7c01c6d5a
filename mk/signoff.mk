# ==========================================================================
# signoff.mk -- early sign-off runs and the lock check
# ==========================================================================

SIGNOFF    ?= signoff
EARLY_PART ?= $(BUILD)/gj_part/global_place.odb
EARLY_TOP  ?= $(BUILD)/gj_top/synth.v

.PHONY: early-part early-top check-lock signoff top-signoff

# Partition, on its placed database
early-part: $(EARLY_PART)
	$(SIGNOFF) run signoff/gj_part.toml --early $(EARLY_PART) --out $(BUILD)/signoff/gj_part.early

# Top, on its synthesized netlist, with the partition views that the top's
# flow reads (the placed views in CI)
early-top: $(EARLY_TOP)
	$(SIGNOFF) run signoff/gj_top.toml --early $(EARLY_TOP) -D part_views=$(PART_VIEWS_DIR) \
	  --out $(BUILD)/signoff/gj_top.early

check-lock:
	$(SIGNOFF) lock

# ==========================================================================
# Whole sign-off
# ==========================================================================

# Every level from the committed sources to GDS, the sign-off of each level
# and the own checks. It takes hours and runs outside CI. The partition
# comes first, because the top reads its hand-off views. Each step stops
# the target on a failure, and the own checks run even when a sign-off run
# reports SIGNOFF OPEN.
top-signoff: $(BUILD)/gj_top/final.gds
	$(SIGNOFF) run signoff/gj_top.toml --out $(BUILD)/signoff/gj_top

signoff:
	$(MAKE) --no-print-directory part-handoff part-picture
	$(MAKE) --no-print-directory part-signoff
	$(MAKE) --no-print-directory NUM_CORES=8 TOP_CORES=8 top-handoff top-picture
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory sim-checks
	$(MAKE) --no-print-directory check-phys

