# ==========================================================================
# test_gj_model.py -- self-tests of the reference model
# ==========================================================================

import os
import random
import re
import tempfile

if __package__:
    from . import gj_cycles as cycles
    from . import gj_model as gj
else:
    import gj_cycles as cycles
    import gj_model as gj

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)


def keys_in_set(level, count, sub=None):
    found = []
    key = 0
    while len(found) < count:
        part, index, key_sub = gj.window(key, level)
        if part == 0 and index == 0 and sub in (None, key_sub):
            found.append(key)
        key += 1
    return found


# --------------------------------------------------------------------------
# Configuration and hash
# --------------------------------------------------------------------------

def test_ways_from_config():
    assert gj.WAYS in gj.WAYS_RANGE
    with tempfile.NamedTemporaryFile("w", suffix=".vh", delete=False) as handle:
        handle.write("`define GJ_PARTS 4\n")
    try:
        gj.read_ways(handle.name)
    except ValueError:
        pass
    else:
        raise AssertionError("a header without GJ_WAYS was accepted")
    finally:
        os.unlink(handle.name)


def test_masks_match_interface():
    with open(os.path.join(ROOT, "doc", "interface.rst")) as handle:
        text = handle.read()
    masks = {}
    for line in text.splitlines():
        cells = line.split()
        if len(cells) == 6 and all(re.fullmatch(r"\d+", cell) for cell in cells[0::2]):
            for index, mask in zip(cells[0::2], cells[1::2]):
                masks[int(index)] = int(mask, 16)
    assert sorted(masks) == list(range(36))
    assert tuple(masks[index] for index in range(36)) == gj.HASH_MASKS


def test_hash_known_answer():
    # Key 1 selects bit 0 of every mask, read off the mask table by hand.
    bits = "100111011000100100111000010010001110"
    assert gj.hash36(1) == int(bits[::-1], 2)
    assert gj.hash36(0) == 0
    assert gj.hash36(0xFFFFFFFF) == sum(
        (bin(mask).count("1") & 1) << index for index, mask in enumerate(gj.HASH_MASKS))


def test_hash_linear():
    generator = random.Random(3)
    for _ in range(200):
        first = generator.getrandbits(32)
        second = generator.getrandbits(32)
        assert gj.hash36(first ^ second) == gj.hash36(first) ^ gj.hash36(second)


def test_window_fields():
    key = 0x12345678
    value = gj.hash36(key)
    for level in range(3):
        bits = (value >> (12 * level)) & 0xFFF
        assert gj.window(key, level) == (bits & 3, (bits >> 2) & 255, bits >> 10)
    try:
        gj.window(key, 3)
    except ValueError:
        pass
    else:
        raise AssertionError("level 3 was accepted")
    assert [gj.start_way(sub, 3) for sub in range(4)] == [0, 1, 2, 0]


# --------------------------------------------------------------------------
# Formats
# --------------------------------------------------------------------------

def test_row_format():
    word = gj.row_pack(0xDEADBEEF, 7, -5)
    assert word & 0xFFFFFFFF == 0xDEADBEEF
    assert (word >> 32) & 0xFFFFFFFF == 7
    assert (word >> 64) & ((1 << 48) - 1) == (1 << 48) - 5
    assert (word >> 112) & 0x7FFF == 0
    assert word >> 127 == 1
    assert gj.row_unpack(word) == (1, 0xDEADBEEF, 7, -5)
    assert gj.row_unpack(gj.row_pack(1, 2, (1 << 47) - 1)) == (1, 1, 2, (1 << 47) - 1)
    assert gj.row_unpack(gj.row_pack(1, 2, 1 << 47)) == (1, 1, 2, -(1 << 47))
    assert gj.row_unpack(gj.row_pack(9, 1, 3, valid=0))[0] == 0


def test_tuple_and_beats():
    assert gj.tuple_pack(0x11, -1) == (0xFFFFFFFF << 32) | 0x11
    assert gj.tuple_unpack(gj.tuple_pack(0x11, -2)) == (0x11, -2)
    tdata, tkeep = gj.tuple_beat([(1, 2), None, (3, -4)])
    assert tkeep == 0b101
    assert (tdata >> 128) & ((1 << 64) - 1) == gj.tuple_pack(3, -4)
    assert (tdata >> 64) & ((1 << 64) - 1) == 0
    first = gj.row_pack(5, 1, 6)
    assert gj.beat_rows(gj.row_beat([first])) == (first, 0)


# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

def test_table_insert_order():
    for ways in (3, 4, 6):
        table = gj.Table(ways)
        outcomes = [table.lookup(key, 1, key, 5, ways - 1) for key in range(10, 10 + ways + 1)]
        expected = [("insert", (ways - 1 + step) % ways) for step in range(ways)]
        assert outcomes == expected + [("spill", None)]
        assert table.lookup(10 + ways - 1, 1, 1, 5, 0) == ("hit", ways - 2)


def test_table_wraps():
    table = gj.Table(4)
    table.lookup(1, 0xFFFFFFFF, (1 << 47) - 1, 0, 0)
    assert table.lookup(1, 2, 1, 0, 3) == ("hit", 0)
    assert table.rows[0][0] == (1, 1, -(1 << 47))
    assert table.drain() == [(1, 1, -(1 << 47))]
    assert table.drain() == []


# --------------------------------------------------------------------------
# Unit passes
# --------------------------------------------------------------------------

def test_full_set_spills():
    ways = gj.WAYS
    keys = keys_in_set(0, ways + 2)
    items = [(key, 1, index - 3) for index, key in enumerate(keys)] + [(keys[0], 1, 100)]
    unit = gj.Unit(ways)
    result = unit.run_pass(0, items)
    assert sorted(result.results) == sorted(
        [(keys[0], 2, 97)] + [(key, 1, index - 3) for index, key in enumerate(keys[1:ways], 1)])
    subs = [gj.window(key, 0)[2] for key in keys[ways:]]
    assert result.spills == sorted(
        [(sub, 1, key, 1, index - 3) for index, (sub, key) in enumerate(zip(subs, keys[ways:]), ways)])
    assert not result.overflow
    assert (result.in_count, result.spill_count, result.result_count) == (ways + 3, 2, ways)
    assert sum(result.sub_counts) == 2


def test_readback_spill_keeps_low_sum():
    keys = keys_in_set(1, gj.WAYS + 1)
    items = [(key, 1, 0) for key in keys[:-1]] + [(keys[-1], 3, (5 << 32) - 7)]
    result = gj.Unit().run_pass(1, items)
    sub = gj.window(keys[-1], 1)[2]
    assert result.spills == [(sub, 2, keys[-1], 1, -7)]


def test_level2_overflow():
    keys = keys_in_set(2, gj.WAYS + 1)
    unit = gj.Unit()
    result = unit.run_pass(2, [(key, 1, 1) for key in keys])
    assert result.overflow and unit.overflow
    assert result.spills[0][:2] == (gj.window(keys[-1], 2)[2], 3)
    assert not unit.run_pass(2, [(keys[0], 1, 1)]).overflow
    assert unit.overflow


def test_bursts():
    sub = 2
    keys = keys_in_set(0, gj.WAYS + 33, sub)
    result = gj.Unit().run_pass(0, [(key, 1, 0) for key in keys])
    assert [(tdest, len(rows)) for tdest, _, rows in result.bursts] == [(sub, 32), (sub, 1)]
    expected_beats = [0] * gj.SUBS
    expected_beats[sub] = 17
    assert result.sub_beats == expected_beats
    beats = result.spill_beats()
    assert len(beats) == 17
    assert [tlast for _, _, _, tlast in beats].count(True) == 2
    assert beats[-1][2] >> 128 == 0


def test_passes_leave_tables_empty():
    unit = gj.Unit()
    unit.run_pass(0, [(7, 1, 1)])
    assert unit.run_pass(0, [(7, 1, 1)]).results == [(7, 1, 1)]
    assert unit.config == 0x474A0040 | unit.ways


# --------------------------------------------------------------------------
# Pass end
# --------------------------------------------------------------------------

def test_level0_ends_on_tlast():
    first = gj.tuple_beat([(1, 5), (2, 6)])
    last = gj.tuple_beat([])
    after = gj.tuple_beat([(3, 7)])
    beats = [(*first, False), (*last, True), (*after, False)]
    result = gj.Unit().run_beats(0, beats)
    assert sorted(result.results) == [(1, 1, 5), (2, 1, 6)]
    assert result.in_count == 2
    try:
        gj.Unit().run_beats(0, beats[:1])
    except ValueError:
        pass
    else:
        raise AssertionError("a level-0 pass without tlast was accepted")


def test_read_back_by_beats():
    generator = random.Random(7)
    keys = [generator.getrandbits(32) for _ in range(6000)]
    first = gj.Unit().run_pass(0, [(key, 1, generator.randrange(-50, 50)) for key in keys])
    for sub in range(gj.SUBS):
        level, read_beats, beats = first.read_back(sub)
        rows = [(key, count, total) for tdest, _, key, count, total in first.spills if tdest == sub]
        assert level == 1 and read_beats == len(beats) == -(-len(rows) // 2)
        assert read_beats > 16, "every burst tlast but the last must be passed over"

        # A beat offered past READ_BEATS is never taken
        extra = (gj.row_beat([gj.row_pack(0x5A5A5A5A, 1, 1)]), 0, True)
        second = gj.Unit().run_beats(level, beats + [extra], read_beats)
        assert second.in_count == len(rows)
        expected = gj.expected_pass(level, rows)
        assert gj.check_pass(expected, second.results, second.spills, second.overflow) == []

        # A bad input for the checker: one beat short loses rows
        short = gj.Unit().run_beats(level, beats, read_beats - 1)
        assert gj.check_pass(expected, short.results, short.spills, short.overflow)


def test_read_back_empty():
    beat = (gj.row_beat([gj.row_pack(9, 1, 1)]), 0, True)
    result = gj.Unit().run_beats(2, [beat], 0)
    assert (result.in_count, result.results, result.spills) == (0, [], [])
    assert result.sub_beats == [0] * gj.SUBS
    for read_beats in (None, 2):
        try:
            gj.Unit().run_beats(1, [beat], read_beats)
        except ValueError:
            pass
        else:
            raise AssertionError(f"READ_BEATS {read_beats} with one beat offered was accepted")


# --------------------------------------------------------------------------
# Order-free expectation
# --------------------------------------------------------------------------

def test_expected_matches_any_order():
    generator = random.Random(11)
    keys = [generator.getrandbits(32) for _ in range(1500)]
    items = [(generator.choice(keys), 1, generator.randrange(-2**31, 2**31)) for _ in range(6000)]
    expected = gj.expected_pass(0, items)
    assert not expected.exact
    for _ in range(3):
        generator.shuffle(items)
        result = gj.Unit().run_pass(0, items)
        assert gj.check_pass(expected, result.results, result.spills, result.overflow) == []


def test_exact_pass():
    generator = random.Random(5)
    items = [(generator.getrandbits(32) & 0x3FF, 1, generator.randrange(-9, 9)) for _ in range(800)]
    expected = gj.expected_pass(0, items)
    assert expected.exact
    result = gj.Unit().run_pass(0, items)
    assert result.spills == []
    assert sorted(result.results) == sorted(
        (group.key, group.count, group.sum) for group in expected.keys.values())


def test_check_rejects_bad_runs():
    keys = keys_in_set(0, gj.WAYS + 1)
    items = [(key, 1, 4) for key in keys] + [(keys[0], 1, 4)]
    expected = gj.expected_pass(0, items)
    result = gj.Unit().run_pass(0, items)
    assert gj.check_pass(expected, result.results, result.spills, result.overflow) == []

    wrong_sum = [(key, count, total + 1) for key, count, total in result.results]
    assert gj.check_pass(expected, wrong_sum, result.spills)
    assert gj.check_pass(expected, result.results, [])
    assert gj.check_pass(expected, result.results + result.results, result.spills)
    wrong_tag = [(tdest, 2, key, count, total) for tdest, _, key, count, total in result.spills]
    assert gj.check_pass(expected, result.results, wrong_tag)
    assert gj.check_pass(expected, result.results, result.spills, overflow=True)


# --------------------------------------------------------------------------
# Cycle model of the partition issue rule
# --------------------------------------------------------------------------

def accept_cycles(ways, count):
    part = cycles.Partition(4)
    part.queue.extend(ways[index % len(ways)] for index in range(count))
    accepted = []
    cycle = 0
    while part.busy():
        before = part.lookups
        part.step(cycle)
        if part.lookups > before:
            accepted.append(cycle)
        cycle += 1
    return accepted, part.latency


def test_issue_rule_trace():
    # Traced by hand: a read in the P5 cycle parks the write, and the cycle
    # before a deadline accepts nothing.
    accepted, latency = accept_cycles([0, 1, 2, 3], 16)
    assert accepted == [0, 1, 2, 3, 4, 5, 7, 8, 10, 11, 12, 14, 15, 17, 18, 19]
    assert latency == 7


def test_issue_rule_one_way():
    accepted, latency = accept_cycles([2], 200)
    assert len(accepted) / (accepted[-1] - accepted[0] + 1) > 0.49
    assert latency <= 7


def test_issue_rule_needs_ready():
    original = cycles.Partition.ready
    cycles.Partition.ready = lambda part, cycle: True
    try:
        accept_cycles([0], 20)
    except RuntimeError:
        pass
    else:
        raise AssertionError("a partition without the deadline rule kept its deadlines")
    finally:
        cycles.Partition.ready = original


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    for name, test in tests:
        test()
        print(f"PASS {name}")
    print(f"{len(tests)} tests passed, WAYS = {gj.WAYS}")


if __name__ == "__main__":
    main()
