#!/bin/sh
# ==========================================================================
# make_mutants.sh -- mutated partition RTL copies for the survivor proofs
# ==========================================================================

# Usage: make_mutants.sh RTL_DIR OUT_DIR
# Each copy carries one change as partition run 13's mutated netlist has it.
# Way copies are renamed, so that a miter can hold both modules, and are
# limited to one slot by an (s == N) term. The bad-input copies of gj_part keep
# their module name and are read in place of the original.
set -eu

rtl=$1
out=$2
mkdir -p "$out"

# One sed script from SOURCE to TARGET. Exactly the expected number of
# lines may differ, or the check would run on the original.
mutate() {
    source_file=$1
    target=$2
    expected=$3
    shift 3
    sed "$@" "$source_file" > "$out/$target.tmp"
    changed=$(diff "$source_file" "$out/$target.tmp" | grep -c '^>' || true)
    if [ "$changed" != "$expected" ]; then
        echo "make_mutants.sh: $target changes $changed lines, expected $expected" >&2
        exit 1
    fi
    mv "$out/$target.tmp" "$out/$target"
}

way_name='s/^module gj_part_way (/module gj_part_way_mutant (/'
queue_name='s/^module gj_part_outq #(/module gj_part_outq_mutant #(/'

# 102: remaining == s stuck at 1 in slot 2
mutate "$rtl/gj_part_way.v" gj_part_way_m102.v 2 -e "$way_name" \
    -e 's/wire from_push  = insert & (remaining == s);/wire from_push  = insert \& ((remaining == s) | (s == 2));/'

# 103 and 107: slot 2's set loaded from push in every cycle, its deadline not
mutate "$rtl/gj_part_way.v" gj_part_way_m103.v 2 -e "$way_name" \
    -e '/slot_deadline\[s\*3 +: 3\] <= slot_deadline\[/{n;s/^        end$/        end\n        if (s == 2) slot_set[s*8 +: 8] <= push_set;/;}'

# 105: slot 2's row loaded from push in every cycle
mutate "$rtl/gj_part_way.v" gj_part_way_m105.v 2 -e "$way_name" \
    -e 's/if (from_push | merge)$/if (from_push | merge | (s == 2))/'

# Bad input: the same change as 102 in slot 1, mutant 1 of the draw
mutate "$rtl/gj_part_way.v" gj_part_way_slot1.v 2 -e "$way_name" \
    -e 's/wire from_push  = insert & (remaining == s);/wire from_push  = insert \& ((remaining == s) | (s == 1));/'

# 92: the output queue's valid without its reset
mutate "$rtl/gj_part_outq.v" gj_part_outq_m92.v 2 -e "$queue_name" \
    -e "s/valid       <= 1'b0;/valid       <= valid_next;/"

# Bad inputs: a partition without the deadline stall, and one whose spill
# flag keeps its next state through a reset
mutate "$rtl/gj_part.v" gj_part_no_stall.v 1 \
    -e 's/ & ~|way_force_free & credit_ok;/ \& credit_ok;/'
mutate "$rtl/gj_part.v" gj_part_spill_kept.v 1 \
    -e "s/p4_spill <= 1'b0;/p4_spill <= p3_valid \& spill;/"
