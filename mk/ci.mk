# ==========================================================================
# ci.mk -- the test command of the repository
# ==========================================================================

.PHONY: ci
# CI places the partition but does not route it, so the top takes the
# placed partition's views.
ci:
	BUILD=$(BUILD) PART_VIEWS_DIR=$(BUILD)/gj_part/views tests/ci.sh
