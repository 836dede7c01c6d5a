#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py -- testbench stimulus and expected data from the model
# ==========================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gj_model as model  # noqa: E402

WAYS = model.WAYS

# --------------------------------------------------------------------------
# File format
# --------------------------------------------------------------------------
# Every word is 288 bits: a 32-bit tag and a 256-bit payload. The layout
# below must match the field decoding in tb/gj_tb.sv.

TAG_FILE   = 0x474A0001
TAG_DIR    = 0x44495200
TAG_BLOCK  = 0x424C4B00
TAG_EXTRA  = 0x424C5800
TAG_BEAT   = 0x42
TAG_KEY    = 0x4B

FATE_FREE  = 0
FATE_KEPT  = 1
FATE_SPILL = 2

# Idle cycles before the rows that must find their sets already full.
ORDER_GAP = 64

# Idle cycles before the last beat of a pass that must burst before its end
BURST_HOLD = 300

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1


def word(tag, payload):
    return f"{tag & MASK32:08x}{payload & ((1 << 256) - 1):064x}"


# --------------------------------------------------------------------------
# Keys with chosen hash fields
# --------------------------------------------------------------------------

def solve(rows):
    """A key d with parity(d & mask) == bit for every (mask, bit), or None."""
    pivots = []
    for mask, bit in rows:
        for column, pivot_mask, pivot_bit in pivots:
            if (mask >> column) & 1:
                mask ^= pivot_mask
                bit ^= pivot_bit
        if mask == 0:
            if bit:
                return None
            continue
        column = mask.bit_length() - 1
        reduced = []
        for other, other_mask, other_bit in pivots:
            if (other_mask >> column) & 1:
                other_mask ^= mask
                other_bit ^= bit
            reduced.append((other, other_mask, other_bit))
        pivots = reduced + [(column, mask, bit)]
    key = 0
    for column, _, bit in pivots:
        if bit:
            key |= 1 << column
    return key


def field_bits(level, partition=None, set_index=None, sub=None):
    bits = {}
    base = 12 * level
    if partition is not None:
        for index in range(2):
            bits[base + index] = (partition >> index) & 1
    if set_index is not None:
        for index in range(8):
            bits[base + 2 + index] = (set_index >> index) & 1
    if sub is not None:
        for index in range(2):
            bits[base + 10 + index] = (sub >> index) & 1
    return bits


class KeyMaker:
    """Distinct random keys, optionally with fixed hash window fields."""

    def __init__(self, rng):
        self.rng = rng
        self.used = set()

    def make(self, **fields):
        bits = {}
        for level in range(3):
            chosen = fields.get(f"level{level}")
            if chosen is not None:
                bits.update(field_bits(level, *chosen))
        while True:
            start = self.rng.getrandbits(32)
            rows = [(model.HASH_MASKS[bit],
                     ((start & model.HASH_MASKS[bit]).bit_count() & 1) ^ value)
                     for bit, value in bits.items()]
            delta = solve(rows)
            if delta is None:
                raise ValueError(f"hash fields {fields} cannot be met together")
            key = start ^ delta
            if key not in self.used:
                self.used.add(key)
                return key


def random_value(rng, wide=False):
    if wide or rng.random() < 0.1:
        return rng.choice([-(1 << 31), (1 << 31) - 1, -1, 0, rng.getrandbits(32) - (1 << 31)])
    return rng.randint(-100000, 100000)


# --------------------------------------------------------------------------
# Blocks
# --------------------------------------------------------------------------

class Block:
    """One pass: its input beats and the expectation from the model."""

    def __init__(self, level, beats, items, ordered=False, note="", early_burst=False, follow=False):
        self.level = level
        self.beats = beats
        self.items = items
        self.ordered = ordered
        self.note = note
        self.early_burst = early_burst
        self.follow = follow
        self.source = None
        self.window = None
        self.expected = model.expected_pass(level, items, WAYS)
        self.run = model.Unit(WAYS).run_pass(level, items)
        self.check()

    def check(self):
        errors = model.check_pass(self.expected, self.run.results, self.run.spills, self.run.overflow)
        if errors:
            raise AssertionError(f"model disagrees with its own expectation: {errors[:3]}")
        present = 0
        for tdata, tkeep, _, _ in self.beats:
            if self.level == 0:
                present += bin(tkeep).count("1")
            else:
                present += sum(row >> 127 for row in model.beat_rows(tdata))
        if present != len(self.items):
            raise AssertionError(f"{present} items in beats, {len(self.items)} expected")
        if self.level == 0 and (not self.beats or not self.beats[-1][2]):
            raise AssertionError("the last beat of a level-0 pass must carry tlast")

    def spills_of(self, sub):
        return [(key, count, total) for tdest, _, key, count, total in self.run.spills if tdest == sub]

    def fates(self):
        kept = {key for key, _, _ in self.run.results}
        fates = {}
        for key, group in self.expected.keys.items():
            over_full = self.expected.sets[(group.partition, group.set)].over_full
            if not over_full:
                fates[key] = FATE_KEPT
            elif self.ordered:
                fates[key] = FATE_KEPT if key in kept else FATE_SPILL
            else:
                fates[key] = FATE_FREE
        return fates

    def words(self, numbers):
        expected = self.expected
        result_count = sum(min(WAYS, len(groups.keys)) for groups in expected.sets.values())
        overflow = expected.level == 2 and not expected.exact
        if result_count != self.run.result_count or overflow != self.run.overflow:
            raise AssertionError("result count or overflow differs between model views")
        flags = (self.level
                 | (int(self.ordered) << 2)
                 | (int(overflow) << 3)
                 | (int(expected.exact) << 4)
                 | (int(self.early_burst) << 5)
                 | (int(self.follow) << 6))
        subs = 0
        for sub, count in enumerate(self.run.sub_counts):
            subs |= (count & 0xFFFF) << (16 * sub)
        header = (flags
                  | (len(self.beats) << 32)
                  | (len(expected.keys) << 64)
                  | (len(self.items) << 96)
                  | (result_count << 128)
                  | (self.run.spill_count << 160)
                  | (subs << 192))
        lines = [word(TAG_BLOCK | self.level, header)]

        # SUB_BEATS of the model, and the pass whose sub-partition this reads back
        extra = 0
        for sub, count in enumerate(self.run.sub_beats):
            extra |= (count & 0xFFFF) << (16 * sub)
        if self.source is None:
            extra |= 0xFF << 64
        else:
            source, sub = self.source
            if source.run.sub_beats[sub] != len(self.beats):
                raise AssertionError(f"'{self.note}' has {len(self.beats)} beats, its source "
                                     f"sub-partition {sub} {source.run.sub_beats[sub]}")
            extra |= (numbers[id(source)] << 64) | (sub << 72)

        # power window, first and last input beat counted from 1
        if self.window is not None:
            extra |= (self.window[0] << 96) | (self.window[1] << 128)
        lines.append(word(TAG_EXTRA, extra))

        # beats
        for tdata, tkeep, last, gap in self.beats:
            tag = (TAG_BEAT << 24) | (tkeep << 20) | (int(last) << 16) | gap
            lines.append(word(tag, tdata))

        # groups
        fates = self.fates()
        for key, group in expected.keys.items():
            spill_sum = sum(group.spill_sums) & MASK48
            payload = (key
                       | (group.count << 32)
                       | ((group.sum & MASK48) << 64)
                       | (len(group.spill_sums) << 112)
                       | (spill_sum << 144)
                       | (((group.partition << 8) | group.set) << 192)
                       | (group.sub << 202)
                       | (fates[key] << 204))
            lines.append(word(TAG_KEY << 24, payload))
        return lines


def tuple_beats(rng, tuples, gaps=None, holes=0.0, empty_last=False):
    """Beats of four lanes; None in tuples leaves a lane empty, holes adds more."""
    slots = []
    for item in tuples:
        while holes and rng.random() < holes:
            slots.append(None)
        slots.append(item)
    while len(slots) % 4:
        slots.append(None)
    beats = []
    for index in range(0, len(slots), 4):
        tdata = 0
        tkeep = 0
        for lane, item in enumerate(slots[index:index + 4]):
            if item is None:
                tdata |= rng.getrandbits(64) << (64 * lane)
            else:
                tdata |= model.tuple_pack(*item) << (64 * lane)
                tkeep |= 1 << lane
        gap = gaps[len(beats)] if gaps else 0
        beats.append([tdata, tkeep, False, gap])
    if empty_last or not beats:
        beats.append([rng.getrandbits(256), 0, False, 0])
    beats[-1][2] = True
    return [tuple(beat) for beat in beats]


def tuple_items(beats):
    items = []
    for tdata, tkeep, _, _ in beats:
        for lane in range(4):
            if (tkeep >> lane) & 1:
                key, value = model.tuple_unpack(tdata >> (64 * lane))
                items.append((key, 1, value))
    return items


def input_row(rng, key, count, total, junk=False):
    row = model.row_pack(key, count, total)
    if junk:
        row |= rng.getrandbits(15) << 112
    return row


def empty_slot(rng):
    return rng.getrandbits(127)


def row_beats(rng, rows, gaps=None, holes=0.0, empty_last=False, junk=0.0):
    """Beats of two rows from (key, count, sum); holes leaves slots empty."""
    slots = []
    for key, count, total in rows:
        while holes and rng.random() < holes:
            slots.append(None)
        slots.append((key, count, total))
    if len(slots) % 2:
        slots.append(None)
    beats = []
    for index in range(0, len(slots), 2):
        words = []
        for item in slots[index:index + 2]:
            if item is None:
                words.append(empty_slot(rng))
            else:
                words.append(input_row(rng, *item, junk=rng.random() < junk))
        gap = gaps[len(beats)] if gaps else 0
        beats.append([model.row_beat(words), 0, False, gap])
    if empty_last or not beats:
        beats.append([model.row_beat([empty_slot(rng), empty_slot(rng)]), 0, False, 0])
    return [tuple(beat) for beat in beats]


def row_items(beats):
    items = []
    for tdata, _, _, _ in beats:
        for row in model.beat_rows(tdata):
            valid, key, count, total = model.row_unpack(row)
            if valid:
                items.append((key, count, total))
    return items


def tuple_block(rng, tuples, ordered=False, note="", **options):
    beats = tuple_beats(rng, tuples, **options)
    return Block(0, beats, tuple_items(beats), ordered, note)


def row_block(rng, level, rows, ordered=False, note="", **options):
    beats = row_beats(rng, rows, **options)
    return Block(level, beats, row_items(beats), ordered, note)


def keepers_first(level, items):
    """Split items so that the first WAYS groups of each set fill it before the rest arrive."""
    groups = {}
    for key, _, _ in items:
        partition, set_index, _ = model.window(key, level)
        keys = groups.setdefault((partition, set_index), [])
        if key not in keys:
            keys.append(key)
    late = {key for keys in groups.values() for key in keys[WAYS:]}
    early_items = [item for item in items if item[0] not in late]
    late_items = [item for item in items if item[0] in late]
    return early_items, late_items


def ordered_tuple_block(rng, tuples, note=""):
    """A level-0 pass whose kept groups do not depend on arrival order."""
    early, late = keepers_first(0, [(key, 1, value) for key, value in tuples])
    early_beats = tuple_beats(rng, [(key, value) for key, _, value in early])
    late_beats = tuple_beats(rng, [(key, value) for key, _, value in late])
    beats = [beat[:2] + (False, beat[3]) for beat in early_beats]
    if not late_beats:
        beats[-1] = beats[-1][:2] + (True, beats[-1][3])
    else:
        late_beats[0] = late_beats[0][:3] + (ORDER_GAP,)
        beats += late_beats
    return Block(0, beats, tuple_items(beats), True, note)


def ordered_row_block(rng, level, rows, note=""):
    early, late = keepers_first(level, rows)

    # Two odd halves would take one beat more than the rows need, so a
    # second row of a kept group moves behind the gap, where it still hits.
    if len(early) % 2 and len(late) % 2:
        keys = [key for key, _, _ in early]
        for index in range(len(early) - 1, -1, -1):
            if keys.count(keys[index]) > 1:
                late.insert(0, early.pop(index))
                break
    beats = row_beats(rng, early)
    if late:
        late_beats = row_beats(rng, late)
        late_beats[0] = late_beats[0][:3] + (ORDER_GAP,)
        beats += late_beats
    return Block(level, beats, row_items(beats), True, note)


def one_sub_block(rng, maker, sets, sub, spilled, hold=0, note=""):
    """A level-0 pass whose late groups find their sets full and all spill to one sub-partition."""
    fillers = [maker.make(level0=(partition, set_index, None))
               for partition, set_index in sets for _ in range(WAYS)]
    late = [maker.make(level0=sets[index % len(sets)] + (sub,)) for index in range(spilled)]
    early_beats = tuple_beats(rng, [(key, random_value(rng)) for key in fillers])
    late_beats = tuple_beats(rng, [(key, random_value(rng)) for key in late])
    beats = [beat[:2] + (False, beat[3]) for beat in early_beats]
    late_beats[0] = late_beats[0][:3] + (ORDER_GAP,)
    beats += late_beats
    if hold:
        beats[-1] = beats[-1][:2] + (False, beats[-1][3])
        beats.append((rng.getrandbits(256), 0, True, hold))
    block = Block(0, beats, tuple_items(beats), True, note, early_burst=hold > 0)
    if block.run.spill_count != spilled or block.run.sub_counts[sub] != spilled:
        raise AssertionError(f"'{note}' spills {block.run.spill_count} rows, not {spilled} to sub-partition {sub}")
    return block


def spread_tuples(rng, keys, count, wide=False):
    """count tuples over keys: every key once, the rest drawn at random, shuffled."""
    chosen = list(keys) + [rng.choice(keys) for _ in range(count - len(keys))]
    rng.shuffle(chosen)
    return [(key, random_value(rng, wide)) for key in chosen]


def crowded_keys(maker, rng, sets, per_set, level=0):
    """Keys that crowd the given (partition, set) pairs beyond their ways."""
    keys = []
    for partition, set_index in sets:
        fields = {f"level{level}": (partition, set_index, None)}
        keys += [maker.make(**fields) for _ in range(per_set)]
    return keys


def random_sets(rng, count):
    return rng.sample([(partition, set_index) for partition in range(4) for set_index in range(256)], count)


# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

def case_workload():
    rng = random.Random(1)
    maker = KeyMaker(rng)
    partitions = range(4)

    # Fill of every set of every partition, one tuple for each partition a
    # beat, offered as fast as the unit takes them
    orders = [rng.sample(range(256), 256) for _ in partitions]
    beats = [[maker.make(level0=(partition, orders[partition][index], None)) for partition in partitions]
             for _ in range(WAYS) for index in range(256)]
    gaps = [0] * len(beats)

    # Every later tuple finds its set full and spills, at one beat every
    # two cycles. Each beat holds one tuple for each partition and one for
    # each sub-partition. The first round of sets follows the fill order, so
    # every set was filled at least 256 beats before its first spill.
    # The power window opens once the staging rings burst back to back and
    # closes before the input ends.
    lead = 128
    window = 768
    tail = 32
    spill_beats = lead + window + tail
    for index in range(spill_beats):
        if index % 256 == 0 and index > 0:
            orders = [rng.sample(range(256), 256) for _ in partitions]
        subs = rng.sample(range(4), 4)
        beats.append([maker.make(level0=(partition, orders[partition][index % 256], subs[partition]))
                      for partition in partitions])
        gaps.append(1)

    for lanes in beats:
        rng.shuffle(lanes)
    tuples = [(key, random_value(rng)) for lanes in beats for key in lanes]
    beats = tuple_beats(rng, tuples, gaps=gaps)
    fill_beats = len(beats) - spill_beats
    first = Block(0, beats, tuple_items(beats), True,
                  f"level 0, {fill_beats} beats to fill the tables and {spill_beats} that spill")
    first.window = (fill_beats + lead, fill_beats + lead + window)
    if first.run.spill_count != 4 * spill_beats or len(set(first.run.sub_counts)) != 1:
        raise AssertionError(f"workload spills {first.run.sub_counts} rows, "
                             f"not {spill_beats} to each sub-partition")

    # Read-back of the largest sub-partition at full rate
    sub = max(range(4), key=lambda index: len(first.spills_of(index)))
    second = row_block(rng, 1, first.spills_of(sub), note=f"level 1, sub-partition {sub}")
    return [first, second]


def case_spill():
    rng = random.Random(2)
    maker = KeyMaker(rng)
    deep = 2 * WAYS + 3

    # Per level-0 sub-partition, keys that meet again at level 1 and at level 2
    clusters = []
    for sub in range(4):
        level1 = (rng.randrange(4), rng.randrange(256), rng.randrange(4))
        level2 = (rng.randrange(4), rng.randrange(256), None)
        clusters.append([maker.make(level0=(None, None, sub), level1=level1, level2=level2)
                         for _ in range(deep)])

    # Fillers arrive first and hold every set that a cluster key falls in.
    fillers = []
    for cluster in clusters:
        for key in cluster:
            partition, set_index, _ = model.window(key, 0)
            fillers += [maker.make(level0=(partition, set_index, None)) for _ in range(WAYS)]
    crowd = crowded_keys(maker, rng, random_sets(rng, 16), 12)

    tuples = [(key, random_value(rng)) for key in fillers for _ in range(rng.randint(1, 2))]
    tuples += [(key, random_value(rng)) for key in crowd for _ in range(rng.randint(1, 2))]
    rng.shuffle(tuples)
    late = [(key, random_value(rng)) for cluster in clusters for key in cluster
            for _ in range(rng.randint(1, 3))]
    rng.shuffle(late)
    level0 = ordered_tuple_block(rng, tuples + late, "level 0 with spills in every sub-partition")
    blocks = [level0]

    # Level 1: every sub-partition, the first WAYS cluster keys kept
    level1 = []
    for sub in range(4):
        rows = level0.spills_of(sub)
        rank = {key: index for index, key in enumerate(clusters[sub])}
        rows.sort(key=lambda row: rank.get(row[0], -1))
        level1.append(ordered_row_block(rng, 1, rows, f"level 1, sub-partition {sub}"))
        level1[-1].source = (level0, sub)
    blocks += level1

    # Level 2: one overflowing pass and one that fits
    over = level1[0]
    sub = model.window(clusters[0][-1], 1)[2]
    rows = over.spills_of(sub)
    rank = {key: index for index, key in enumerate(clusters[0])}
    rows.sort(key=lambda row: rank.get(row[0], -1))
    blocks.append(ordered_row_block(rng, 2, rows, "level 2 with overflow"))
    blocks[-1].source = (over, sub)
    fits = level1[1]
    sub = model.window(clusters[1][-1], 1)[2]
    rows = fits.spills_of(sub)
    first_keys = list(dict.fromkeys(key for key, _, _ in rows))[:WAYS]
    rows = [row for row in rows if row[0] in first_keys]
    blocks.append(ordered_row_block(rng, 2, rows, "level 2 that fits"))

    if not blocks[5].run.overflow or blocks[6].run.overflow:
        raise AssertionError("spill case lost its overflow pattern")
    for block in level1:
        if not block.run.spills:
            raise AssertionError("a level-1 pass of the spill case does not spill")

    # 16 staged words of one sub-partition, then the input holds
    blocks.append(one_sub_block(rng, maker, random_sets(rng, 8), 2, 2 * model.BURST_BEATS, BURST_HOLD,
                                "level 0, one burst before the end of the input"))

    # Per sub-partition, 15 words left in its ring alone at the flush, and
    # results in set 0 of every partition to start the drain early
    others = [(partition, set_index) for partition in range(4) for set_index in range(1, 256)]
    for sub in range(4):
        sets = [(partition, 0) for partition in range(4)] + rng.sample(others, 4)
        blocks.append(one_sub_block(rng, maker, sets, sub, 2 * model.BURST_BEATS - 2,
                                    note=f"level 0, a part burst of sub-partition {sub} at the flush"))

    # A sub-partition of three bursts read back in one pass, an empty one
    # read back with READ_BEATS at 0, and a small one. Each read-back has the
    # beats of the next queued behind its budget.
    several = several_bursts_block(rng, maker)
    blocks.append(several)
    blocks.append(read_back_block(several, 3, "level 1, empty sub-partition 3", follow=True))
    blocks.append(read_back_block(several, 1, "level 1, sub-partition 1 of three bursts, "
                                  "one group in the first and the last", follow=True))
    blocks.append(read_back_block(several, 2, "level 1, sub-partition 2"))
    if not blocks[-2].expected.exact:
        raise AssertionError("the read-back of three bursts is not exact")
    return blocks


def several_bursts_block(rng, maker, sub=1, small=2, rows=80):
    """A level-0 pass that spills 80 rows to one sub-partition (three bursts),
    a few to another and none to the rest. One group has rows in the first
    and the last burst."""
    sets = random_sets(rng, 8)
    fillers = [maker.make(level0=(partition, set_index, None))
               for partition, set_index in sets for _ in range(WAYS)]
    level1 = rng.sample([(partition, set_index) for partition in range(4) for set_index in range(256)], 48)

    def spiller(index, target):
        return maker.make(level0=sets[index % len(sets)] + (target,), level1=level1[index] + (None,))

    split = spiller(0, sub)
    others = [spiller(1 + index, sub) for index in range((rows - 6) // 2)]
    few = [spiller(40 + index, small) for index in range(3)]
    middle = others * 2 + few * 2
    rng.shuffle(middle)
    late = [split] * 3 + middle + [split] * 3

    early_beats = tuple_beats(rng, [(key, random_value(rng)) for key in fillers])
    late_beats = tuple_beats(rng, [(key, random_value(rng)) for key in late])
    beats = [beat[:2] + (False, beat[3]) for beat in early_beats]
    late_beats[0] = late_beats[0][:3] + (ORDER_GAP,)
    beats += late_beats
    block = Block(0, beats, tuple_items(beats), True, "level 0, three bursts of sub-partition 1")

    bursts = [burst for tdest, _, burst in block.run.bursts if tdest == sub]
    if block.run.sub_beats[sub] != rows // 2 or block.run.sub_counts[3] or len(bursts) != 3:
        raise AssertionError(f"three-burst pass spills {block.run.sub_counts} rows")
    if split not in [key for key, _, _ in bursts[0]] or split not in [key for key, _, _ in bursts[-1]]:
        raise AssertionError("the split group is not in the first and the last burst")
    return block


def read_back_block(source, sub, note, follow=False):
    """The read-back pass of one sub-partition, its beats as m_spill emitted them."""
    level, _, beats = source.run.read_back(sub)
    beats = [(tdata, 0, False, 0) for tdata, _, _ in beats]
    block = Block(level, beats, row_items(beats), True, note, follow=follow)
    block.source = (source, sub)
    return block


def case_backpressure():
    rng = random.Random(3)
    maker = KeyMaker(rng)

    # Spread keys with a few crowded sets
    keys = [maker.make() for _ in range(1200)] + crowded_keys(maker, rng, random_sets(rng, 8), 10)
    first = tuple_block(rng, spread_tuples(rng, keys, 1600), holes=0.05,
                        note="level 0, random holes")

    # More spills than staging holds while m_spill is stopped
    keys = crowded_keys(maker, rng, [(partition, set_index) for partition in range(4)
                                     for set_index in rng.sample(range(256), 16)], 41)
    second = tuple_block(rng, spread_tuples(rng, keys, len(keys)), note="level 0, staging overrun")

    # Read-back with empty slots
    sub = max(range(4), key=lambda index: len(first.spills_of(index)))
    rows = first.spills_of(sub)
    rows += [(maker.make(), 1, random_value(rng)) for _ in range(300)]
    rng.shuffle(rows)
    third = row_block(rng, 1, rows, holes=0.1, empty_last=True, junk=0.3,
                      note="level 1, empty slots and an empty last beat")

    # Staging of sub-partition 0 overrun, for a core reset to cut
    fourth = one_sub_block(rng, maker, random_sets(rng, 64), 0, 1024,
                           note="level 0, staging of sub-partition 0 overrun")

    # Clean pass after that reset, with every spilled row counted
    keys = crowded_keys(maker, rng, random_sets(rng, 16), WAYS + 3)
    fifth = ordered_tuple_block(rng, [(key, random_value(rng)) for key in keys],
                                "level 0 after a core reset with staging full")

    # Partition 1 alone stalled behind a full ring, so that its crossbar
    # queue is full when a minimum core reset cuts the pass
    sets = [(1, set_index) for set_index in rng.sample(range(256), 64)]
    sixth = one_sub_block(rng, maker, sets, 0, 1024,
                          note="level 0, partition 1 stalled behind the staging of sub-partition 0")
    keys = crowded_keys(maker, rng, random_sets(rng, 16), WAYS + 3)
    seventh = ordered_tuple_block(rng, [(key, random_value(rng)) for key in keys],
                                  "level 0 after a core reset with a crossbar queue full")
    return [first, second, third, fourth, fifth, sixth, seventh]


def case_group_gaps():
    rng = random.Random(4)
    maker = KeyMaker(rng)
    blocks = []

    # One group and its set-mates against dense traffic to the same partition
    partition = rng.randrange(4)
    home = rng.randrange(256)
    group = maker.make(level0=(partition, home, None))
    mates = [maker.make(level0=(partition, home, None)) for _ in range(WAYS - 1)]
    others = [set_index for set_index in range(256) if set_index != home]
    background = [maker.make(level0=(partition, set_index, None))
                  for set_index in rng.sample(others, 120)]

    def value():
        return random_value(rng)

    slots = []
    gaps = []

    def beat(lanes, gap=0):
        slots.extend(lanes)
        gaps.append(gap)

    # back to back in one beat
    for _ in range(4):
        beat([(group, value())] * 4)

    # one lane of four, others to the same partition
    for _ in range(24):
        lanes = [(rng.choice(background), value()) for _ in range(4)]
        lanes[rng.randrange(4)] = (group, value())
        beat(lanes)

    # every spacing from 1 to 4 lookups in a dense stream
    for spacing in (1, 2, 3, 4, 1, 2, 3, 4):
        stream = [(rng.choice(background), value()) for _ in range(8)]
        stream[0] = (group, value())
        stream[spacing] = (group, value())
        for index in range(0, 8, 4):
            beat(stream[index:index + 4])

    # alone, with idle cycles between
    for gap in (0, 1, 2, 3, 4, 5, 7, 9, 12, 20, 1, 0, 3, 2):
        beat([(group, value()), None, None, None], gap)

    # set-mates inserted close together
    for index, mate in enumerate(mates):
        beat([(mate, value()), (group, value()), None, (mate, value())], index % 3)

    # drains forced by a full write buffer, then a hit right after
    for _ in range(16):
        beat([(rng.choice(background), value()) for _ in range(4)])
    for spacing in range(4):
        lanes = [(rng.choice(background), value()) for _ in range(4)]
        lanes[spacing] = (group, value())
        beat(lanes, spacing)

    beats = tuple_beats(rng, slots, gaps=gaps)
    blocks.append(Block(0, beats, tuple_items(beats), False, "one group at every spacing"))

    # New groups of one set inserted one to four cycles apart
    slots = []
    gaps = []
    sets = rng.sample(range(256), 24)
    for number, set_index in enumerate(sets):
        fresh = [maker.make(level0=(partition, set_index, None)) for _ in range(WAYS)]
        spacing = number % 4
        for key in fresh:
            lanes = [None] * 4
            lanes[0] = (key, value())
            beat(lanes, spacing)
        beat([(key, value()) for key in fresh[:4]] + [None] * (4 - min(4, len(fresh))), 0)
    beats = tuple_beats(rng, slots, gaps=gaps)
    blocks.append(Block(0, beats, tuple_items(beats), False, "new groups of one set close together"))

    # Read-back rows of one group back to back, with counts and sums that wrap
    keys = [maker.make() for _ in range(6)]
    rows = [
        (keys[0], 0xFFFFFFFF, 5), (keys[0], 2, -7),
        (keys[1], 1, (1 << 47) - 1), (keys[1], 1, 1),
        (keys[2], 1, -(1 << 47)), (keys[2], 3, -1),
        (keys[3], 0x80000000, 1 << 40), (keys[3], 0x80000000, 1 << 40),
    ]
    for _ in range(40):
        rows.append((rng.choice(keys[4:]), 1, random_value(rng, wide=True)))
    rows += [(maker.make(), 1, random_value(rng)) for _ in range(200)]
    gaps = [rng.choice([0, 0, 0, 1, 2, 3]) for _ in range(len(rows))]
    blocks.append(row_block(rng, 1, rows, gaps=gaps, junk=0.5,
                            note="level 1, wrapping counts and sums"))

    # A few groups hit at full rate with wide values
    hot = [maker.make() for _ in range(8)]
    tuples = [(rng.choice(hot), random_value(rng, wide=True)) for _ in range(480)]
    blocks.append(tuple_block(rng, tuples, note="level 0, eight hot groups"))

    blocks.append(queued_way_block(rng, maker))

    for block in blocks:
        if not block.expected.exact:
            raise AssertionError(f"group_gaps block '{block.note}' is not exact")
    return blocks


def queued_way_block(rng, maker, partition=0, way=3):
    """Hits on one way of a partition, dense enough to fill its write buffer,
    with a second group of the same set close behind many of them."""
    sets = rng.sample(range(256), 16)
    home = {set_index: maker.make(level0=(partition, set_index, way)) for set_index in sets}
    mate = {set_index: maker.make(level0=(partition, set_index, (way + 1) % 4)) for set_index in sets}

    def fresh(order):
        recent = [set_index for _, set_index in order[-4:]]
        return rng.choice([set_index for set_index in sets if set_index not in recent])

    # Each home key starts from the way and finds it free, each mate starts
    # from the next way, so placement does not depend on arrival order.
    order = [(home, set_index) for set_index in sets] + [(mate, set_index) for set_index in sets]

    # Five hits and the mate of the fifth, a period that meets a full buffer
    for _ in range(100):
        for _ in range(5):
            order.append((home, fresh(order)))
        order.append((mate, order[-1][1]))

    # Mates one to three lookups behind, at random
    while len(order) < 1400:
        back = rng.choice([1, 2, 3])
        if rng.random() < 0.3 and all(kind is home for kind, _ in order[-back:]):
            order.append((mate, order[-back][1]))
        else:
            order.append((home, fresh(order)))

    beats = tuple_beats(rng, [(kind[set_index], random_value(rng)) for kind, set_index in order])
    return Block(0, beats, tuple_items(beats), False,
                 f"way {way} of partition {partition} buffered, a second group of its set behind")


def case_power():
    rng = random.Random(5)
    maker = KeyMaker(rng)
    blocks = []
    for size, crowded in ((800, 4), (300, 2), (200, 1)):
        keys = [maker.make() for _ in range(size * 3 // 4)]
        keys += crowded_keys(maker, rng, random_sets(rng, crowded), WAYS + 3)
        blocks.append(tuple_block(rng, spread_tuples(rng, keys, size + len(keys) // 4),
                                  note=f"level 0, {size} tuples"))

    # Enough groups in every partition to fill its output queue in a held
    # drain, and a clean pass after the core reset that cuts it
    keys = [maker.make() for _ in range(240)]
    blocks.append(tuple_block(rng, spread_tuples(rng, keys, 320), note="level 0, drain held"))
    keys = [maker.make() for _ in range(120)]
    blocks.append(tuple_block(rng, spread_tuples(rng, keys, 160), note="level 0 after the reset"))
    return blocks


def case_reset_core():
    rng = random.Random(6)
    maker = KeyMaker(rng)
    blocks = []
    for size in (1200, 400, 800):
        keys = [maker.make() for _ in range(size * 3 // 4)]
        keys += crowded_keys(maker, rng, random_sets(rng, 4), WAYS + 4)
        blocks.append(tuple_block(rng, spread_tuples(rng, keys, size), note=f"level 0, {size} tuples"))
    rows = [(maker.make(), 1, random_value(rng)) for _ in range(160)]
    rows += [(key, 1, random_value(rng)) for key in crowded_keys(maker, rng, random_sets(rng, 2), WAYS + 2, 1)]
    rng.shuffle(rows)
    blocks.append(row_block(rng, 1, rows, note="level 1 after both resets"))
    return blocks


def case_reset_min():
    rng = random.Random(7)
    maker = KeyMaker(rng)
    blocks = []

    def short():
        keys = [maker.make() for _ in range(48)]
        return tuple_block(rng, spread_tuples(rng, keys, 64), note="short level-0 pass")

    blocks.append(short())
    for _ in range(6):
        keys = [maker.make() for _ in range(240)] + crowded_keys(maker, rng, random_sets(rng, 2), WAYS + 2)
        blocks.append(tuple_block(rng, spread_tuples(rng, keys, 320), holes=0.05,
                                  note="pass under a reset"))
        blocks.append(short())
    return blocks


def case_regs():
    rng = random.Random(8)
    maker = KeyMaker(rng)
    blocks = []

    keys = [maker.make() for _ in range(48)]
    blocks.append(tuple_block(rng, spread_tuples(rng, keys, 64), note="level 0, counters"))

    keys = [maker.make() for _ in range(500)] + crowded_keys(maker, rng, random_sets(rng, 3), WAYS + 2)
    blocks.append(tuple_block(rng, spread_tuples(rng, keys, 700), note="level 0, START while busy"))

    # A level-2 set with two groups too many
    target = (rng.randrange(4), rng.randrange(256), None)
    crowd = [maker.make(level2=target) for _ in range(WAYS + 2)]
    rows = [(key, 1, random_value(rng)) for key in crowd for _ in range(2)]
    rows += [(maker.make(), 1, random_value(rng)) for _ in range(40)]
    rng.shuffle(rows)
    blocks.append(row_block(rng, 2, rows, note="level 2 with overflow"))

    rows = [(maker.make(), 1, random_value(rng)) for _ in range(30)]
    blocks.append(row_block(rng, 1, rows, holes=0.2, note="level 1, LEVEL read-back"))

    keys = [maker.make() for _ in range(20)]
    blocks.append(tuple_block(rng, spread_tuples(rng, keys, 30), holes=0.3, empty_last=True,
                              note="level 0, empty last beat"))

    rows = [(maker.make(), 1, random_value(rng)) for _ in range(25)]
    blocks.append(row_block(rng, 1, rows, holes=0.3, empty_last=True, junk=1.0,
                            note="level 1, empty last beat"))
    return blocks


def case_random(seed):
    rng = random.Random(100 + seed)
    maker = KeyMaker(rng)
    blocks = []
    for _ in range(8):
        level = rng.choice([0, 0, 0, 1, 1, 2])
        size = rng.randint(40, 700)
        crowd = crowded_keys(maker, rng, random_sets(rng, rng.randint(0, 6)),
                             WAYS + rng.randint(1, 6), level)
        keys = [maker.make() for _ in range(max(1, size * rng.randint(3, 10) // 10))] + crowd
        holes = rng.choice([0.0, 0.0, 0.05, 0.2])
        empty_last = rng.random() < 0.2
        if level == 0:
            tuples = spread_tuples(rng, keys, max(size, len(keys)), wide=rng.random() < 0.2)
            blocks.append(tuple_block(rng, tuples, holes=holes, empty_last=empty_last,
                                      note=f"random level 0, {len(tuples)} tuples"))
        else:
            rows = [(key, 1, random_value(rng)) for key in keys]
            rows += [(rng.choice(keys), 1, random_value(rng)) for _ in range(max(0, size - len(keys)))]
            rng.shuffle(rows)
            blocks.append(row_block(rng, level, rows, holes=holes, empty_last=empty_last,
                                    junk=rng.random() * 0.5,
                                    note=f"random level {level}, {len(rows)} rows"))
    return blocks


CASES = {
    "workload":     case_workload,
    "spill":        case_spill,
    "backpressure": case_backpressure,
    "group_gaps":   case_group_gaps,
    "power":        case_power,
    "reset_core":   case_reset_core,
    "reset_min":    case_reset_min,
    "regs":         case_regs,
    "random_1":     lambda: case_random(1),
    "random_2":     lambda: case_random(2),
}


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

def write_case(folder, name, blocks):
    body = []
    offsets = []
    start = 1 + len(blocks)
    numbers = {id(block): number for number, block in enumerate(blocks)}
    for block in blocks:
        offsets.append(start + len(body))
        body += block.words(numbers)
    total = start + len(body)
    lines = [
        f"// {name}.hex: generated by tests/gen_cases.py from the reference model, do not edit",
        f"// WAYS {WAYS}, {len(blocks)} passes",
    ]
    for number, block in enumerate(blocks):
        lines.append(f"// pass {number}: {block.note}, {len(block.items)} items, "
                     f"{len(block.run.spills)} spilled, {block.run.result_count} results")
    lines.append(word(TAG_FILE, WAYS | (len(blocks) << 8) | (total << 32)))
    lines += [word(TAG_DIR | number, offset) for number, offset in enumerate(offsets)]
    lines += body
    with open(os.path.join(folder, f"{name}.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return total


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        blocks = CASES[name]()
        total = write_case(args.out, name, blocks)
        print(f"{name}: {len(blocks)} passes, {total} words")


if __name__ == "__main__":
    main()
