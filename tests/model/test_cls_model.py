import random
import sys
from itertools import combinations
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import cls_model as m  # noqa: E402


# CRC
def polynomial_mod(value, poly):
    degree = poly.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= poly << (value.bit_length() - 1 - degree)
    return value


# CRC-32C (Castagnoli) generator and the specification's initial register, typed in here
# so that the reference is independent of the model's constants.
CASTAGNOLI = 0x1_1EDC_6F41
INITIAL = 0xFFFF_FFFF


def crc_by_division(message, length):
    # Unreflected CRC with an initial register: (M(x) x^32 + I(x) x^n) mod P(x).
    return polynomial_mod((message << 32) ^ (INITIAL << length), CASTAGNOLI)


def test_crc_matches_polynomial_division():
    rng = random.Random(1)
    keys = [0, m.KEY_MASK, 1, 1 << 127] + [rng.getrandbits(128) for _ in range(200)]
    for key in keys:
        assert m.crc32c(key) == crc_by_division(key, 128)


def test_crc_single_bit_keys_differ():
    values = {m.crc32c(1 << i) for i in range(128)}
    assert len(values) == 128


# SEC-DED
@pytest.mark.parametrize("code", [m.NODE_CODE, m.WAY_CODE], ids=["node", "way"])
def test_columns_are_odd_and_distinct(code):
    checks = {1 << j for j in range(code.check_w)}
    assert all(m.weight(c) % 2 == 1 and m.weight(c) >= 3 for c in code.columns)
    assert len(set(code.columns)) == code.data_w
    assert not checks & set(code.columns)


def test_column_order():
    assert m.NODE_CODE.columns[:4] == [0x07, 0x0B, 0x0D, 0x0E]
    assert m.NODE_CODE.columns[-1] == 0xE0
    assert m.WAY_CODE.columns[83] == 0x1C0
    assert m.WAY_CODE.columns[84] == 0x01F
    assert all(m.weight(c) == 5 for c in m.WAY_CODE.columns[84:])


@pytest.mark.parametrize("code", [m.NODE_CODE, m.WAY_CODE], ids=["node", "way"])
def test_every_single_flip_is_corrected(code):
    rng = random.Random(2)
    width = code.data_w + code.check_w
    for data in [0, (1 << code.data_w) - 1, rng.getrandbits(code.data_w)]:
        word = code.word(data)
        assert code.read(word) == (m.CLEAN, data)
        for i in range(width):
            assert code.read(word ^ (1 << i)) == (m.CORRECTED, data), i


@pytest.mark.parametrize("code", [m.NODE_CODE, m.WAY_CODE], ids=["node", "way"])
def test_every_double_flip_is_flagged(code):
    rng = random.Random(3)
    width = code.data_w + code.check_w
    word = code.word(rng.getrandbits(code.data_w))
    for i, j in combinations(range(width), 2):
        status, _ = code.read(word ^ (1 << i) ^ (1 << j))
        assert status == m.UNCORRECTABLE, (i, j)


def test_zero_way_is_clean_and_empty():
    assert m.WAY_CODE.encode(0) == 0
    assert m.WAY_CODE.read(0) == (m.CLEAN, 0)


# WALK EXAMPLES
KEY_HIGH = 0xAB << 120


def small_tables(best_second=50, second_rule=None):
    """Root cuts key[1:0] to nodes 4..7; node 5 is a leaf of subtables 3 then 7.

    Both subtables have one bucket, so the row does not depend on the CRC: subtable 3
    uses row 8 (bank 0, index 2) and subtable 7 row 13 (bank 1, index 3).
    """
    t = m.Tables()
    t.write_root(m.node_internal(0, 2, 4))
    t.write_node(5, m.NODE_CODE.word(m.node_leaf([3, 7])))
    mask = 0xFF << 120
    t.write_desc(3, m.descriptor(mask, 8, 0, 40))
    t.write_desc(7, m.descriptor(mask, 13, 0, best_second))
    t.write_row(8, m.row([m.WAY_CODE.word(m.way(0x11 << 120, 3, 90)),
                          m.WAY_CODE.word(m.way(KEY_HIGH, 3, 40))]))
    ways = [m.WAY_CODE.word(m.way(KEY_HIGH, 7, second_rule))] if second_rule is not None else []
    t.write_row(13, m.row(ways))
    return t


def test_hit_then_early_stop():
    walk = small_tables().walk(KEY_HIGH | 0x1)
    assert (walk.hit, walk.rule) == (1, 40)
    assert [(a.bank, a.node, a.index) for a in walk.accesses] == [(1, True, 1), (0, False, 2)]


def test_no_stop_when_a_later_subtable_can_win():
    walk = small_tables(best_second=30, second_rule=35).walk(KEY_HIGH | 0x1)
    assert (walk.hit, walk.rule, walk.fetches, walk.probes) == (1, 35, 1, 2)
    walk = small_tables(best_second=30, second_rule=None).walk(KEY_HIGH | 0x1)
    assert (walk.hit, walk.rule, walk.probes) == (1, 40, 2)


def test_miss_probes_every_subtable():
    walk = small_tables().walk((0x12 << 120) | 0x1)
    assert (walk.hit, walk.rule, walk.probes) == (0, 0, 2)


def test_empty_root_misses_without_access():
    walk = m.Tables().walk(KEY_HIGH)
    assert (walk.hit, walk.rule, walk.accesses) == (0, 0, [])


def test_loop_ends_at_max_depth():
    t = m.Tables()
    t.write_root(m.node_internal(0, 1, 10))
    t.write_node(10, m.NODE_CODE.word(m.node_internal(0, 1, 10)))
    t.write_node(11, m.NODE_CODE.word(m.node_internal(0, 1, 10)))
    walk = t.walk(0x1)
    assert (walk.hit, walk.rule, walk.error, walk.fetches) == (0, 0xFFFF, "depth", 8)


def test_double_errors_give_the_error_result():
    t = small_tables()
    t.write_node(5, m.NODE_CODE.word(m.node_leaf([3, 7])) ^ 0b11)
    walk = t.walk(KEY_HIGH | 0x1)
    assert (walk.hit, walk.rule, walk.error) == (0, 0xFFFF, "node")
    assert walk.accesses[0].uncorrectable == 1

    t = small_tables()
    t.rows[8] ^= (1 << 200) | (1 << 201)
    walk = t.walk(KEY_HIGH | 0x1)
    assert (walk.hit, walk.rule, walk.error) == (0, 0xFFFF, "row")


def test_counts_follow_merges_and_stops():
    t = small_tables(best_second=30, second_rule=None)
    t.rows[8] ^= 1 << 3          # way 0 of row 8, corrected on every probe
    t.rows[13] ^= 1 << 190       # check bit of way 0 of row 13
    c = m.Classifier(t)
    a = KEY_HIGH | 0x1
    b = (0x33 << 120) | 0x1
    results = [c.lookup(key, n) for n, key in enumerate([a, b, a, a, b])]
    assert [r.merged for r in results] == [False, False, True, True, True]
    assert [(r.hit, r.rule) for r in results] == [(1, 40), (0, 0), (1, 40), (1, 40), (0, 0)]
    assert c.counts[0][m.ROW_CE] == 2
    assert c.counts[1][m.ROW_CE] == 2
    assert c.first_fail_word(0) == (1 << 31) | 2
    assert c.first_fail_word(1) == (1 << 31) | 3


def test_merge_window_is_four_keys_and_cleared_by_commit():
    c = m.Classifier(small_tables())
    keys = [(n << 120) | 0x1 for n in (0xAB, 2, 3, 4, 6, 0xAB)]
    assert [c.lookup(k, 0).merged for k in keys] == [False] * 6
    c.lookup(keys[1], 0)
    c.commit()
    assert not c.lookup(keys[1], 0).merged
    assert c.lookup(keys[1], 0).merged
    c.core_reset()
    assert c.tables.root == m.EMPTY_ROOT
    assert not c.lookup(keys[1], 0).merged


# STASH (FINAL REVISION)
def final_tables(stash=()):
    """small_tables in the final revision; stash lists (bank, entry, way data), others empty."""
    t = small_tables()
    final = m.Tables(m.FINAL)
    final.nodes, final.rows, final.descs, final.best, final.root = t.nodes, t.rows, t.descs, t.best, t.root
    for bank in range(m.BANKS):
        for entry in range(m.STASH_ENTRIES):
            assert final.write_stash(bank, entry, 0)
    for bank, entry, data in stash:
        assert final.write_stash(bank, entry, m.WAY_CODE.word(data))
    return final


def test_base_revision_refuses_the_stash():
    t = small_tables()
    assert not t.write_stash(0, 0, m.WAY_CODE.word(m.way(KEY_HIGH, 3, 1)))
    assert (t.walk(KEY_HIGH | 0x1).hit, t.walk(KEY_HIGH | 0x1).rule) == (1, 40)


def test_unwritten_stash_is_an_error():
    t = small_tables()
    final = m.Tables(m.FINAL)
    final.nodes, final.rows, final.descs, final.best, final.root = t.nodes, t.rows, t.descs, t.best, t.root
    with pytest.raises(KeyError):
        final.walk(KEY_HIGH | 0x1)


@pytest.mark.parametrize("entry", [0, 1])
def test_stash_hit_over_and_under_a_way(entry):
    # Key KEY_HIGH probes subtable 3 in row 8 of bank 0, whose way 1 holds rule 40.
    key = KEY_HIGH | 0x1
    for rule, want in [(39, 39), (40, 40), (41, 40)]:
        walk = final_tables([(0, entry, m.way(KEY_HIGH, 3, rule))]).walk(key)
        assert (walk.hit, walk.rule) == (1, want)
    walk = final_tables([(0, entry, m.way(KEY_HIGH, 3, 41, valid=0))]).walk(key)
    assert (walk.hit, walk.rule) == (1, 40)


def test_stash_alone_and_both_entries():
    key = (0x12 << 120) | 0x1
    walk = final_tables([(0, 1, m.way(0x12 << 120, 3, 77))]).walk(key)
    assert (walk.hit, walk.rule) == (1, 77)
    walk = final_tables([(0, 0, m.way(0x12 << 120, 3, 78)), (0, 1, m.way(0x12 << 120, 3, 76))]).walk(key)
    assert (walk.hit, walk.rule) == (1, 76)
    # another subtable ID, or another bank's stash, does not hit
    walk = final_tables([(0, 0, m.way(0x12 << 120, 4, 77)), (1, 0, m.way(0x12 << 120, 3, 77))]).walk(key)
    assert (walk.hit, walk.rule, walk.probes) == (0, 0, 2)


def test_stash_hit_beside_way_errors():
    key = KEY_HIGH | 0x1
    t = final_tables([(0, 0, m.way(KEY_HIGH, 3, 10))])
    t.rows[8] ^= 1 << 3                          # way 0 corrected
    walk = t.walk(key)
    assert (walk.hit, walk.rule, walk.accesses[1].corrected) == (1, 10, 1)
    t.rows[8] ^= (1 << 200) | (1 << 201)         # way 1 uncorrectable
    walk = t.walk(key)
    assert (walk.hit, walk.rule, walk.error) == (0, 0xFFFF, "row")
    assert (walk.accesses[1].corrected, walk.accesses[1].uncorrectable) == (1, 1)


def test_stash_is_kept_across_a_core_reset():
    t = final_tables([(0, 0, m.way(0x12 << 120, 3, 77))])
    c = m.Classifier(t)
    key = (0x12 << 120) | 0x1
    c.core_reset()
    assert c.lookup(key, 0).hit == 0
    c.tables.write_root(m.node_internal(0, 2, 4))
    c.commit()
    assert (c.lookup(key, 1).hit, c.lookup(key, 2).rule) == (1, 77)
    assert c.tables.copy().stash == c.tables.stash
