# ==========================================================================
# gj_model.py -- reference model of the groupjoin unit
# ==========================================================================

import os
import re
from dataclasses import dataclass

CONFIG_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                           os.pardir, "rtl", "gj_config.vh")


def read_ways(path=CONFIG_PATH):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*`define\s+GJ_WAYS\s+(\d+)\b", text, re.MULTILINE)
    if match is None:
        raise ValueError(f"{path}: no `define GJ_WAYS")
    return int(match.group(1))


# --------------------------------------------------------------------------
# Sizes
# --------------------------------------------------------------------------

WAYS            = read_ways()
WAYS_RANGE      = range(3, 7)
PARTITIONS      = 4
SETS            = 256
SUBS            = 4
LEVELS          = 3
BURST_BEATS     = 16
ROWS_PER_BEAT   = 2
TUPLES_PER_BEAT = 4

KEY_MASK   = (1 << 32) - 1
COUNT_MASK = (1 << 32) - 1
SUM_BITS   = 48
VALUE_BITS = 32

CONFIG_ID = 0x474A


def check_ways(ways):
    if ways is None:
        ways = WAYS
    if ways not in WAYS_RANGE:
        raise ValueError(f"WAYS = {ways} is outside 3 to 6")
    return ways


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# --------------------------------------------------------------------------
# Hash
# --------------------------------------------------------------------------

HASH_MASKS = (
    0x510C4619, 0xE02E553E, 0x7BB98F3A, 0x0183A8B5, 0xE6336D1F, 0xF989D237,
    0xBA2529D0, 0xFCFBEDBF, 0xA8C5EE39, 0xB55A53B8, 0x1A88A9EE, 0xF918A8B4,
    0x6DC588D3, 0x472F513C, 0x0C1870B8, 0x43E1465F, 0x0E78EA8A, 0x761DC0DE,
    0x0ECA9C7D, 0xF5E7493F, 0x84D44CBF, 0xA536E9DE, 0x79AFAED8, 0x02E9F4A2,
    0xB3C8F91C, 0x318EC249, 0xD13543EA, 0x504FD68E, 0xF9563BE1, 0xFB6A9A74,
    0xACAD82A6, 0x83D0D79A, 0xBD58BA6B, 0xE8A46341, 0xFD4255C7, 0x48A7297A,
)


def hash36(key):
    key &= KEY_MASK
    value = 0
    for bit, mask in enumerate(HASH_MASKS):
        value |= ((key & mask).bit_count() & 1) << bit
    return value


def window(key, level):
    """Return (partition, set, sub) of a key at pass level 0, 1 or 2."""
    if level not in range(LEVELS):
        raise ValueError(f"pass level {level} is outside 0 to 2")
    bits = (hash36(key) >> (12 * level)) & 0xFFF
    return bits & 0x3, (bits >> 2) & 0xFF, (bits >> 10) & 0x3


def start_way(sub, ways=None):
    return sub % check_ways(ways)


# --------------------------------------------------------------------------
# Tuple, row and beat formats
# --------------------------------------------------------------------------

def tuple_pack(key, value):
    return (key & KEY_MASK) | ((value & KEY_MASK) << 32)


def tuple_unpack(word):
    return word & KEY_MASK, signed(word >> 32, VALUE_BITS)


def row_pack(key, count, sum, valid=1):
    word = key & KEY_MASK
    word |= (count & COUNT_MASK) << 32
    word |= (sum & ((1 << SUM_BITS) - 1)) << 64
    word |= (valid & 1) << 127
    return word


def row_unpack(word):
    """Return (valid, key, count, sum) with the sum as a signed integer."""
    valid = (word >> 127) & 1
    key = word & KEY_MASK
    count = (word >> 32) & COUNT_MASK
    total = signed(word >> 64, SUM_BITS)
    return valid, key, count, total


def tuple_beat(tuples):
    """Pack up to four (key, value) tuples, None for an absent slot, into (tdata, tkeep)."""
    if len(tuples) > TUPLES_PER_BEAT:
        raise ValueError("more than four tuples in one beat")
    tdata = 0
    tkeep = 0
    for slot, item in enumerate(tuples):
        if item is None:
            continue
        tdata |= tuple_pack(*item) << (64 * slot)
        tkeep |= 1 << slot
    return tdata, tkeep


def row_beat(words):
    """Pack up to two 128-bit row words into 256-bit tdata, empty slots zero."""
    if len(words) > ROWS_PER_BEAT:
        raise ValueError("more than two rows in one beat")
    tdata = 0
    for slot, word in enumerate(words):
        tdata |= word << (128 * slot)
    return tdata


def beat_rows(tdata):
    mask = (1 << 128) - 1
    return tdata & mask, (tdata >> 128) & mask


def beat_items(level, tdata, tkeep=0):
    """Items (key, count, sum) of one input beat, tuples at level 0 and rows above."""
    items = []
    if level == 0:
        for slot in range(TUPLES_PER_BEAT):
            if tkeep >> slot & 1:
                key, value = tuple_unpack(tdata >> (64 * slot))
                items.append((key, 1, value))
    else:
        for word in beat_rows(tdata):
            valid, key, count, total = row_unpack(word)
            if valid:
                items.append((key, count, total))
    return items


def accepted_beats(level, beats, read_beats=None):
    """The input beats that a pass accepts, from (tdata, tkeep, tlast) beats offered.

    A level-0 pass takes beats up to and including the one with tlast. A
    read-back pass takes exactly READ_BEATS beats, whatever their tlast.
    """
    if level == 0:
        for index, (_, _, tlast) in enumerate(beats):
            if tlast:
                return list(beats[:index + 1])
        raise ValueError("a level-0 pass needs a beat with tlast")
    if read_beats is None or read_beats < 0:
        raise ValueError("a read-back pass needs READ_BEATS")
    if read_beats > len(beats):
        raise ValueError(f"READ_BEATS = {read_beats} but only {len(beats)} beats offered")
    return list(beats[:read_beats])


# --------------------------------------------------------------------------
# Partition table
# --------------------------------------------------------------------------

class Table:
    """Group table of one partition, SETS x ways rows of (key, count, sum) or None."""

    def __init__(self, ways=None, sets=SETS):
        self.ways = check_ways(ways)
        self.sets = sets
        self.rows = [[None] * self.ways for _ in range(sets)]

    def lookup(self, key, count, sum, set, way, sub=0, level=0):
        if way not in range(self.ways):
            raise ValueError(f"starting way {way} is not below {self.ways}")
        if sub not in range(SUBS) or level not in range(LEVELS):
            raise ValueError(f"sub-partition {sub} or level {level} out of range")
        key &= KEY_MASK
        ways = self.rows[set]

        # hit
        for index, row in enumerate(ways):
            if row is not None and row[0] == key:
                ways[index] = (key,
                               (row[1] + count) & COUNT_MASK,
                               signed(row[2] + sum, SUM_BITS))
                return "hit", index

        # insert from the starting way
        for step in range(self.ways):
            index = (way + step) % self.ways
            if ways[index] is None:
                ways[index] = (key, count & COUNT_MASK, signed(sum, SUM_BITS))
                return "insert", index

        return "spill", None

    def drain(self):
        rows = [row for ways in self.rows for row in ways if row is not None]
        self.rows = [[None] * self.ways for _ in range(self.sets)]
        return rows


# --------------------------------------------------------------------------
# Spill staging
# --------------------------------------------------------------------------

class Staging:
    """One ring per sub-partition, a burst leaving whenever 16 full beats are staged."""

    def __init__(self):
        self.rings = [[] for _ in range(SUBS)]
        self.bursts = []

    def push(self, sub, level, key, sum):
        ring = self.rings[sub]
        ring.append((key & KEY_MASK, sum & KEY_MASK))
        if len(ring) == BURST_BEATS * ROWS_PER_BEAT:
            self.burst(sub, level)

    def burst(self, sub, level):
        ring = self.rings[sub]
        size = min(len(ring), BURST_BEATS * ROWS_PER_BEAT)

        # A staging word keeps the key and the low 32 bits of the sum, so
        # every row leaves with count 1 and that sum sign-extended.
        rows = [(key, 1, signed(low, VALUE_BITS)) for key, low in ring[:size]]
        del ring[:size]
        self.bursts.append((sub, level + 1, rows))

    def flush(self, level):
        for sub in range(SUBS):
            while self.rings[sub]:
                self.burst(sub, level)
        bursts = self.bursts
        self.bursts = []
        return bursts


# --------------------------------------------------------------------------
# Unit
# --------------------------------------------------------------------------

@dataclass
class PassResult:
    level: int
    results: list
    spills: list
    bursts: list
    overflow: bool
    in_count: int
    spill_count: int
    result_count: int
    sub_counts: list
    sub_beats: list

    def spill_beats(self):
        """The m_spill beats as (tdest, tuser, tdata, tlast), bursts in model order."""
        beats = []
        for tdest, tuser, rows in self.bursts:
            for index in range(0, len(rows), ROWS_PER_BEAT):
                words = [row_pack(*row) for row in rows[index:index + ROWS_PER_BEAT]]
                tlast = index + ROWS_PER_BEAT >= len(rows)
                beats.append((tdest, tuser, row_beat(words), tlast))
        return beats

    def read_back(self, sub):
        """(level, READ_BEATS, beats) of the read-back pass of one sub-partition."""
        beats = [(tdata, 0, tlast) for tdest, _, tdata, tlast in self.spill_beats() if tdest == sub]
        return self.level + 1, self.sub_beats[sub], beats


class Unit:
    """Four partition tables and the spill sequencer, one pass at a time."""

    def __init__(self, ways=None):
        self.ways = check_ways(ways)
        self.tables = [Table(self.ways) for _ in range(PARTITIONS)]
        self.staging = Staging()
        self.overflow = False

    @property
    def config(self):
        return (CONFIG_ID << 16) | (PARTITIONS << 4) | self.ways

    def run_beats(self, level, beats, read_beats=None):
        """Run one pass from its offered input beats, (tdata, tkeep, tlast) each."""
        items = []
        for tdata, tkeep, _ in accepted_beats(level, beats, read_beats):
            items.extend(beat_items(level, tdata, tkeep))
        return self.run_pass(level, items)

    def run_pass(self, level, items):
        """Items are (key, count, sum) in the order they reach the compare stage."""
        if level not in range(LEVELS):
            raise ValueError(f"pass level {level} is outside 0 to 2")

        # input phase
        in_count = 0
        sub_counts = [0] * SUBS
        for key, count, total in items:
            if level == 0:
                if count != 1:
                    raise ValueError("a level-0 item is a tuple with count 1")
                total = signed(total, VALUE_BITS)
            partition, set_index, sub = window(key, level)
            outcome, _ = self.tables[partition].lookup(
                key, count, total, set_index, start_way(sub, self.ways), sub, level)
            in_count += 1
            if outcome == "spill":
                self.staging.push(sub, level, key, total)
                sub_counts[sub] += 1

        # flush
        bursts = self.staging.flush(level)
        spills = [(tdest, tuser, key, count, total)
                  for tdest, tuser, rows in bursts
                  for key, count, total in rows]

        # drain
        results = []
        for table in self.tables:
            results.extend(table.drain())

        sub_beats = [0] * SUBS
        for tdest, _, rows in bursts:
            sub_beats[tdest] += -(-len(rows) // ROWS_PER_BEAT)

        overflow = level == 2 and bool(spills)
        self.overflow = self.overflow or overflow
        return PassResult(
            level=level,
            results=results,
            spills=spills,
            bursts=bursts,
            overflow=overflow,
            in_count=in_count & COUNT_MASK,
            spill_count=len(spills) & COUNT_MASK,
            result_count=len(results) & COUNT_MASK,
            sub_counts=[value & COUNT_MASK for value in sub_counts],
            sub_beats=[value & COUNT_MASK for value in sub_beats],
        )


# --------------------------------------------------------------------------
# Order-free expectation
# --------------------------------------------------------------------------

@dataclass
class GroupTotal:
    key: int
    count: int
    sum: int
    partition: int
    set: int
    sub: int
    spill_sums: list


@dataclass
class SetGroups:
    keys: list
    over_full: bool


@dataclass
class ExpectedPass:
    level: int
    ways: int
    keys: dict
    sets: dict
    exact: bool

    @property
    def tuser(self):
        return self.level + 1


def expected_pass(level, items, ways=None):
    """Totals per key and groups per set, whatever order the items arrive in."""
    ways = check_ways(ways)
    keys = {}
    sets = {}
    for key, count, total in items:
        key &= KEY_MASK
        if level == 0:
            total = signed(total, VALUE_BITS)
        group = keys.get(key)
        if group is None:
            partition, set_index, sub = window(key, level)
            group = GroupTotal(key, 0, 0, partition, set_index, sub, [])
            keys[key] = group
            sets.setdefault((partition, set_index), SetGroups([], False)).keys.append(key)
        group.count = (group.count + count) & COUNT_MASK
        group.sum = signed(group.sum + total, SUM_BITS)
        group.spill_sums.append(signed(total, VALUE_BITS))

    for groups in sets.values():
        groups.over_full = len(groups.keys) > ways
    exact = not any(groups.over_full for groups in sets.values())
    return ExpectedPass(level, ways, keys, sets, exact)


def check_pass(expected, results, spills, overflow=None):
    """Return a list of errors of one pass's result and spill rows against the expectation."""
    errors = []

    # result rows
    kept = set()
    for key, count, total in results:
        group = expected.keys.get(key)
        if group is None:
            errors.append(f"result key {key:#010x} was never sent")
            continue
        if key in kept:
            errors.append(f"result key {key:#010x} appears twice")
        kept.add(key)
        if (count, total) != (group.count, group.sum):
            errors.append(f"result key {key:#010x}: count {count} sum {total}, "
                          f"expected {group.count} and {group.sum}")

    # spilled rows
    spilled = {}
    for tdest, tuser, key, count, total in spills:
        group = expected.keys.get(key)
        if group is None:
            errors.append(f"spilled key {key:#010x} was never sent")
            continue
        if tdest != group.sub or tuser != expected.tuser or count != 1:
            errors.append(f"spilled key {key:#010x}: tdest {tdest} tuser {tuser} count {count}, "
                          f"expected {group.sub}, {expected.tuser} and 1")
        spilled.setdefault(key, []).append(total)
    for key, sums in spilled.items():
        if key in kept:
            errors.append(f"key {key:#010x} is both kept and spilled")
        elif sorted(sums) != sorted(expected.keys[key].spill_sums):
            errors.append(f"key {key:#010x}: spilled sums differ from the items sent")

    # groups kept per set
    for (partition, set_index), groups in expected.sets.items():
        missing = [key for key in groups.keys if key not in kept and key not in spilled]
        if missing:
            errors.append(f"set {partition}.{set_index}: {len(missing)} keys neither kept nor spilled")
        held = sum(1 for key in groups.keys if key in kept)
        if held != min(expected.ways, len(groups.keys)):
            errors.append(f"set {partition}.{set_index}: {held} groups kept of {len(groups.keys)}")

    if overflow is not None and overflow != (expected.level == 2 and bool(spills)):
        errors.append(f"overflow {overflow} at level {expected.level} with {len(spills)} spills")
    return errors
