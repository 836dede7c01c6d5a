#!/bin/sh
# ==========================================================================
# make_mutant.sh -- clock gate copy with clk inverted at CLK
# ==========================================================================

# Usage: make_mutant.sh RTL_DIR OUT_DIR
# The copy carries the change of mutant 13 (clk inverted at CLK) under a new
# module name, and the sby scripts put it in place of one gate instance.
set -eu

rtl=$1
out=$2
mkdir -p "$out"

sed -e 's/^module gj_clkgate (/module gj_clkgate_inverted (/' \
    -e 's/\.CLK  (clk)/.CLK  (~clk)/' \
    "$rtl/gj_clkgate.v" > "$out/gj_clkgate_inverted.v"

# Both edits must have hit, or the check would run on the original
test "$(grep -c 'module gj_clkgate_inverted (' "$out/gj_clkgate_inverted.v")" = 1
test "$(grep -c '\.CLK  (~clk)' "$out/gj_clkgate_inverted.v")" = 1
