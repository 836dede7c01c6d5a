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
# comes first, because the top reads its hand-off views. The partition's
# sign-off then runs beside the top's build, and the top's sign-off beside
# the simulations and the physical checks. Every step runs even when an
# earlier one fails or a sign-off run reports SIGNOFF OPEN, and the target
# fails at the end if any step failed.
SIGNOFF_CORES ?= 8
PART_SIGNOFF_CORES ?= 4

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the two sign-off runs
# of a rebuild whose figures have moved, and SIGNOFF_FLAGS=--release
# applies the release bars.
SIGNOFF_FLAGS ?=

top-signoff: $(BUILD)/gj_top/final.gds
	$(SIGNOFF) run signoff/gj_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gj_top

.PHONY: signoff-part-run signoff-top-build signoff-top-run signoff-sims signoff-phys

# The sign-off runs call the tool directly, because the steps before them
# built what they read. Two make processes that check the same stamps side
# by side race on their temporary files.
signoff-part-run:
	$(SIGNOFF) run signoff/gj_part.toml -j $(PART_SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/gj_part
signoff-top-build:
	$(MAKE) --no-print-directory -j1 NUM_CORES=8 TOP_CORES=8 top-handoff top-picture
signoff-top-run:
	$(SIGNOFF) run signoff/gj_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/gj_top
signoff-sims:
	$(MAKE) --no-print-directory -j1 sim-checks
signoff-phys:
	$(MAKE) --no-print-directory -j1 check-routed-part check-routed-top check-skew-part check-skew-top flat-timing

signoff:
	@date -u +"== signoff started %F %T UTC at commit $$(git rev-parse --short HEAD 2>/dev/null)"
	$(MAKE) --no-print-directory -j1 part-handoff part-picture
	@status=0; \
	date -u +"== partition built %F %T UTC"; \
	$(MAKE) --no-print-directory -k -j2 signoff-part-run signoff-top-build || status=1; \
	date -u +"== top built %F %T UTC"; \
	$(MAKE) --no-print-directory -k -j3 signoff-top-run signoff-sims signoff-phys || status=1; \
	$(MAKE) --no-print-directory check-drop-sum || status=1; \
	date -u +"== signoff ended %F %T UTC, status $$status"; \
	exit $$status
