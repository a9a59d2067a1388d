import copy
import os
import random
import subprocess
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
import mrl_model as model  # noqa: E402

SIZES = model.RULES_PER_SLICE_CHOICES


# HELPERS

def host(a, b, c, d):
    return a << 24 | b << 16 | c << 8 | d


def rule(number, src, src_len, grp, grp_len, iif=1, skip=False):
    return model.Rule(number, src, src_len, grp, grp_len, iif=iif, replication=number & 0xFFFF, skip_rpf=skip)


def fill(rng, value, length):
    return value | (rng.getrandbits(32 - length) if length < 32 else 0)


def loaded(rules, rules_per_slice, level_origin=0):
    rule_set = model.RuleSet(rules, rules_per_slice)
    tables = model.build_tables(rule_set, rules_per_slice, level_origin)
    hardware = model.HardwareModel(rules_per_slice)
    hardware.load(tables)
    return rule_set, tables, hardware


def random_rules(rng, rules_per_slice, per_slice, slices=range(model.SLICES), specific_first=False):
    sources = [(0, 0)]
    groups = [(0xE0000000, 4)]
    for _ in range(40):
        value, length = rng.choice(sources)
        new_length = rng.randint(length + 1, 32) if length < 32 else 32
        sources.append((fill(rng, value, length) & model.prefix_mask(new_length), new_length))
        value, length = rng.choice(groups)
        new_length = rng.randint(length + 1, 32) if length < 32 else 32
        groups.append((fill(rng, value, length) & model.prefix_mask(new_length), new_length))
    rules = []
    for slice_id in slices:
        pairs = []
        while len(pairs) < per_slice:
            pair = (rng.choice(sources), rng.choice(groups))
            if pair[0][1] + pair[1][1] > 4:
                pairs.append(pair)
        if specific_first:
            pairs.sort(key=lambda pair: -(pair[0][1] + pair[1][1]))
        for index, (source, group) in zip(sorted(rng.sample(range(rules_per_slice), per_slice)), pairs):
            rules.append(model.Rule(slice_id * rules_per_slice + index, source[0], source[1], group[0], group[1],
                                    iif=rng.getrandbits(12), replication=rng.getrandbits(16),
                                    skip_rpf=rng.random() < 0.2, flags=rng.getrandbits(3)))
    return rules, sources, groups


def requests_for(rng, rules, sources, groups, count):
    requests = []
    for _ in range(count):
        roll = rng.random()
        if roll < 0.6:
            chosen = rng.choice(rules)
            src = fill(rng, chosen.src, chosen.src_len)
            grp = fill(rng, chosen.grp, chosen.grp_len)
        elif roll < 0.9:
            src = fill(rng, *rng.choice(sources))
            grp = fill(rng, *rng.choice(groups))
        else:
            src = rng.getrandbits(32)
            grp = rng.getrandbits(32)
        requests.append((src, grp, rng.getrandbits(12), rng.getrandbits(8)))
    return requests


# BUILDER AGAINST THE RULE-LEVEL REFERENCE

@pytest.mark.parametrize("level_origin", [0, 100])
@pytest.mark.parametrize("rules_per_slice", SIZES)
def test_builder_matches_reference(rules_per_slice, level_origin):
    rng = random.Random(rules_per_slice * 7 + level_origin)
    rules, sources, groups = random_rules(rng, rules_per_slice, 48)
    rule_set, _, hardware = loaded(rules, rules_per_slice, level_origin)
    hits = 0
    for src, grp, iif, tag in requests_for(rng, rules, sources, groups, 1500):
        expected = rule_set.result(src, grp, iif, tag)
        assert hardware.lookup(src, grp, iif, tag) == expected, f"src {src:08x} grp {grp:08x}"
        hits += expected >> 47 & 1
    assert 600 < hits < 1500


@pytest.mark.parametrize("rules_per_slice", SIZES)
def test_full_slice_matches_reference(rules_per_slice):
    rng = random.Random(rules_per_slice)
    rules, sources, groups = random_rules(rng, rules_per_slice, rules_per_slice, slices=[6], specific_first=True)
    rule_set, tables, hardware = loaded(rules, rules_per_slice)
    winners = set()
    for src, grp, iif, tag in requests_for(rng, rules, sources, groups, 2000):
        expected = rule_set.result(src, grp, iif, tag)
        assert hardware.lookup(src, grp, iif, tag) == expected, f"src {src:08x} grp {grp:08x}"
        if expected >> 47 & 1:
            winners.add(((expected >> 32) & 0xFFF) % rules_per_slice // 128)
    assert winners == set(range(model.vector_count(rules_per_slice)))


def test_reference_ignores_group_top_bits():
    rules = [rule(0, host(10, 1, 1, 1), 32, host(239, 1, 2, 3), 32), rule(1, 0, 0, 0xE0000000, 3)]
    rule_set, _, hardware = loaded(rules, 384)
    for top in range(16):
        grp = top << 28 | host(239, 1, 2, 3) & model.GROUP_KEY_MASK
        assert rule_set.lookup(host(10, 1, 1, 1), grp).number == 0
        assert hardware.examine(host(10, 1, 1, 1), grp).rule_number == 0
        assert hardware.examine(host(10, 1, 1, 2), grp).rule_number == 1


def test_result_fields_and_counters():
    rules = [rule(0, host(10, 0, 0, 1), 32, host(239, 0, 0, 1), 32, iif=7),
             rule(384 * 5 + 3, 0, 0, host(239, 0, 0, 2), 32, iif=9, skip=True)]
    _, _, hardware = loaded(rules, 384)
    passed = hardware.lookup(host(10, 0, 0, 1), host(239, 0, 0, 1), 7, 0x11)
    failed = hardware.lookup(host(10, 0, 0, 1), host(239, 0, 0, 1), 8, 0x12)
    skipped = hardware.lookup(host(1, 2, 3, 4), host(239, 0, 0, 2), 8, 0x13)
    missed = hardware.lookup(host(1, 2, 3, 4), host(239, 0, 0, 3), 8, 0x14)
    assert passed == 0x11 << 48 | 0b1101 << 44 | rules[0].word
    assert failed == 0x12 << 48 | 0b1110 << 44 | rules[0].word
    assert skipped == 0x13 << 48 | 0b1001 << 44 | (384 * 5 + 3) << 32 | rules[1].word
    assert missed == 0x14 << 48
    assert (hardware.hits, hardware.misses, hardware.rpf_failures) == (3, 1, 1)
    assert hardware.register_read(model.register_address(0, 31, 0)) == 3
    hardware.register_write(model.register_address(4, 31, 1), 0)
    assert hardware.register_read(model.register_address(0, 31, 1)) == 0
    assert hardware.register_read(model.register_address(0, 31, 2)) == 1


# DROP FLAG REVISION

DROP_GROUP = host(239, 0, 0, 9)


def drop_rules():
    rules = []
    for index, (flags, skip, iif) in enumerate(
            [(flags, skip, iif) for flags in range(8) for skip in (False, True) for iif in (7, 8)]):
        rules.append(model.Rule(index * 60, host(10, 0, 0, index), 32, DROP_GROUP, 32,
                                iif=iif, replication=0xA500 | index, skip_rpf=skip, flags=flags))
    return rules


def drop_lookups(hardware, rules):
    return [hardware.lookup(item.src, DROP_GROUP, 7, index) for index, item in enumerate(rules)]


def test_dropped_hit_code_and_counters():
    rules = drop_rules()
    rule_set = model.RuleSet(rules, 384)
    tables = model.build_tables(rule_set, 384)
    results = {}
    failures = {}
    for revision in ("base", "metal"):
        hardware = model.HardwareModel(384, revision=revision)
        hardware.load(tables)
        results[revision] = drop_lookups(hardware, rules)
        assert (hardware.hits, hardware.misses) == (len(rules), 0)
        failures[revision] = hardware.rpf_failures

    # eight rules fail the check, four of them with bit 29 set
    assert failures == {"base": 8, "metal": 4}
    for index, item in enumerate(rules):
        base, metal = results["base"][index], results["metal"][index]
        fields = model.unpack_result(metal)
        assert (fields["tag"], fields["rule"], fields["word"]) == (index, item.number, item.word)
        assert fields["word"] >> 29 == item.flags
        if item.flags & 1:
            assert metal == index << 48 | 0b1000 << 44 | item.number << 32 | item.word, item
            assert base >> 44 & 0xF != 0b1000
        else:
            assert metal == base, item


def test_dropped_hit_codes_by_interface_and_bit_28():
    codes = {}
    for flags in range(8):
        for skip in (False, True):
            word = model.Rule(3, 0, 0, DROP_GROUP, 32, iif=7, skip_rpf=skip, flags=flags).word
            for iif in (7, 8):
                codes[flags, skip, iif] = model.result_data(0, iif, 3, word, "metal") >> 44 & 0xF
    for flags in range(8):
        expected = [0b1000] * 4 if flags & 1 else [0b1101, 0b1110, 0b1001, 0b1001]
        assert [codes[flags, skip, iif] for skip in (False, True) for iif in (7, 8)] == expected, flags
    assert model.result_data(0, 8, None, 1 << 29, "metal") == 0
    for revision in ("base", "eco"):
        assert model.result_data(0, 8, 3, 1 << 29 | 7, revision) >> 44 & 0xF == 0b1110


@pytest.mark.parametrize("revision", model.REVISIONS)
def test_cycle_model_drops_only_in_the_drop_flag_revision(revision):
    rules = drop_rules()
    rule_set = model.RuleSet(rules, 512)
    tables = model.build_tables(rule_set, 512)
    requests = [(item.src, DROP_GROUP, iif, index) for index, item in enumerate(rules) for iif in (7, 8)]
    requests.append((host(11, 0, 0, 1), DROP_GROUP, 7, 0xFF))
    engine = engine_for(tables, revision)
    engine.run(requests)
    results = [engine.lookups[cycle].data for cycle in sorted(engine.lookups)]
    assert results == [rule_set.result(*request, revision) for request in requests]
    dropped = [result for result in results if result >> 44 & 0xF == 0b1000]
    failures = [result for result in results if result >> 45 & 1]
    assert len(dropped) == (2 * sum(item.flags & 1 for item in rules) if revision == "metal" else 0)
    assert engine.counters == [len(requests) - 1, 1, len(failures)]
    assert len(failures) == (8 if revision == "metal" else 16)


def test_register_write_encoding():
    assert model.encode_write(5, 21, 200, (1 << 130) - 1) == (5 << 13 | 21 << 8 | 200, (1 << 128) - 1)
    assert model.encode_write(7, 1, 255, (1 << 40) - 1) == (7 << 13 | 1 << 8 | 255, (1 << 32) - 1)
    assert model.encode_write(0, 24, 3, (1 << 70) - 1) == (24 << 8 | 3, (1 << 64) - 1)
    assert model.decode_address(5 << 13 | 21 << 8 | 200) == (5, 21, 200)


# CAPACITY LIMITS

def test_host_rules_with_distinct_sources_do_not_fit():
    rules = [rule(index, host(10, 1, index >> 8, index & 0xFF), 32, host(239, 0, 0, index & 3), 32)
             for index in range(384)]
    with pytest.raises(model.CapacityError, match="source level 6 needs 384 words, limit 128"):
        model.build_tables(rules, 384)


def test_host_sources_fit_up_to_one_level():
    def rules(count):
        return [rule(index, host(10, 1, index >> 8, index & 0xFF), 32, host(239, 0, 0, 1), 32)
                for index in range(count)]
    tables = model.build_tables(rules(128), 384)
    assert tables[0].layouts["source"].level_words[5] == 128
    with pytest.raises(model.CapacityError, match="source level 6 needs 129 words"):
        model.build_tables(rules(129), 384)


def test_level_one_counts_headers():
    def rules(count):
        return [rule(index, index << 24, 8, host(239, 0, 0, 1), 32) for index in range(count)]
    tables = model.build_tables(rules(128), 384)
    assert tables[0].layouts["source"].headers == 128
    with pytest.raises(model.CapacityError, match=r"source level 1 needs 129 words, limit 128 \(headers included\)"):
        model.build_tables(rules(129), 384)


def test_distinct_vector_limit():
    def rules(extra):
        result = [rule(index, host(10, index, 0, 0), 16, 0xE0000000, 4) for index in range(120)]
        result += [rule(120 + index, host(11, 0, index, 0), 24, 0xE0000000, 4) for index in range(120)]
        result += [rule(240 + index, host(12, 0, 0, index), 32, 0xE0000000, 4) for index in range(16 + extra)]
        return result
    tables = model.build_tables(rules(0), 512)
    assert tables[0].layouts["source"].vectors == 256
    with pytest.raises(model.CapacityError, match="more than 256 distinct rule vectors"):
        model.build_tables(rules(1), 512)


def test_rules_per_slice_limit():
    slots = [rule(index, host(10, 0, 0, 0), 24, 0xE0000000, 4) for index in range(257)]
    model.build_slice(slots[:256], 256)
    with pytest.raises(model.CapacityError, match="257 rules in one slice, limit 256"):
        model.build_slice(slots, 256)
    with pytest.raises(model.CapacityError, match="beyond the 2048 rules"):
        model.RuleSet([rule(2048, 0, 0, 0xE0000000, 4)], 256)


# MARKED ROOTS AND THE FALLBACK RULES

def paths(hardware, slice_id, src, grp):
    answer = hardware.examine(src, grp).slices[slice_id]
    return answer.group, answer.source


def test_star_g_fallback_under_host_source():
    source = host(10, 1, 2, 3)
    group = host(239, 1, 1, 1)
    rules = [rule(0, source, 32, group, 32), rule(1, 0, 0, group, 32), rule(2, host(10, 1, 0, 0), 16, group, 32)]
    rule_set, tables, hardware = loaded(rules, 384)
    assert hardware.examine(source, group).rule_number == 0

    # Path ends at the marked root entry and reads its header
    _, path = paths(hardware, 0, host(10, 0x90, 0, 1), group)
    assert path.marked_root and path.header and path.kept_level == 1
    assert hardware.examine(host(10, 0x90, 0, 1), group).rule_number == 1

    # Path passes the marked root into a marked level-1 child and stops below it
    _, path = paths(hardware, 0, host(10, 2, 0, 1), group)
    assert path.marked_root and not path.header and path.depth == 1 and path.kept_level == 1
    assert hardware.examine(host(10, 2, 0, 1), group).rule_number == 1
    _, path = paths(hardware, 0, host(10, 1, 2, 4), group)
    assert path.depth == 5 and path.kept_level == 2
    assert hardware.examine(host(10, 1, 2, 4), group).rule_number == 1
    assert hardware.examine(host(10, 1, 2, 4), host(239, 1, 1, 2)) .rule_number is None

    # Root with no children reads a header alone
    _, path = paths(hardware, 0, host(192, 0, 2, 1), group)
    assert path.header and path.depth == 1
    assert hardware.examine(host(192, 0, 2, 1), group).rule_number == 1

    # Level-1 children of the marked root are written marked with its pointer
    root = tables[0].word(1, 10)
    assert root >> 23 & 1
    base = root >> 16 & 0x7F
    header = tables[0].word(7, base)
    child = tables[0].word(7, base + 1)
    assert header >> 23 & 1 and child >> 23 & 1 and child >> 24 & 0xFF == header >> 24 & 0xFF == root >> 24

    for src in (source, host(10, 0x90, 0, 1), host(10, 2, 0, 1), host(10, 1, 2, 4), host(192, 0, 2, 1)):
        assert hardware.examine(src, group).data == rule_set.result(src, group, 0, 0)


def test_short_group_rules_under_host_group():
    source = host(10, 1, 2, 3)
    group = host(239, 1, 1, 1)
    rules = [rule(0, source, 32, group, 32), rule(1, source, 32, host(239, 0, 0, 0), 8),
             rule(2, source, 32, 0xE0000000, 4)]
    rule_set, _, hardware = loaded(rules, 256)
    cases = [
        (group, 0, False, 5),
        (host(239, 1, 200, 1), 1, False, 1),
        (host(239, 5, 0, 1), 1, True, 1),
        (host(239, 64, 0, 1), 1, True, 1),
        (host(226, 9, 9, 9), 2, True, 1),
    ]
    for grp, number, header, depth in cases:
        path, _ = paths(hardware, 0, source, grp)
        assert path.marked_root and path.header == header and path.depth == depth, hex(grp)
        assert hardware.examine(source, grp).rule_number == number
        assert hardware.examine(source, grp).data == rule_set.result(source, grp, 0, 0)


# HEADER SHARING

def test_header_sharing():
    rules = [rule(0, host(10, 1, 0, 0), 16, host(239, 0, 0, 1), 32), rule(1, host(10, 0, 0, 0), 7, 0xE0000000, 4),
             rule(2, host(20, 0, 0, 0), 6, 0xE0000000, 4), rule(3, 0, 0, host(239, 0, 0, 9), 32)]
    _, tables, hardware = loaded(rules, 384)
    table = tables[0]

    # Roots 10 and 11 share a vector, root 10 has children, so root 11 takes root 10's block header
    root10 = table.word(1, 10)
    root11 = table.word(1, 11)
    assert root10 & 0xFFFF and not root11 & 0xFFFF
    assert root10 >> 16 & 0x7F == root11 >> 16 & 0x7F

    # Roots 20 to 23 share one header, and the other childless roots share another
    bases = {table.word(1, root) >> 16 & 0x7F for root in range(20, 24)}
    assert len(bases) == 1
    others = {table.word(1, root) >> 16 & 0x7F for root in range(256) if root not in (10, 11, 20, 21, 22, 23)}
    assert len(others) == 1 and not others & bases
    layout = table.layouts["source"]
    assert layout.marked_roots == 256 and layout.headers == 3
    assert layout.level_words[0] == 4

    for src in (host(11, 9, 9, 9), host(22, 0, 0, 1), host(99, 0, 0, 1), host(10, 1, 0, 1)):
        for grp in (host(239, 0, 0, 1), host(239, 0, 0, 9), host(239, 7, 7, 7)):
            assert hardware.examine(src, grp).data == model.RuleSet(rules, 384).result(src, grp, 0, 0)


# READ GATING

def test_false_summary_loses_the_hit():
    rules = [rule(300, host(10, 0, 0, 1), 32, host(239, 0, 0, 1), 32), rule(7 * 384, host(10, 0, 0, 0), 24,
                                                                         host(239, 0, 0, 1), 32)]
    _, tables, hardware = loaded(rules, 384)
    outcome = hardware.examine(host(10, 0, 0, 1), host(239, 0, 0, 1))
    assert outcome.rule_number == 300 and outcome.slices[0].vectors_read == [2]
    code, row = outcome.slices[0].source.reads[-1]
    hardware.slices[0].words[(code, row)] &= ~(1 << (32 + 300 // 32))
    outcome = hardware.examine(host(10, 0, 0, 1), host(239, 0, 0, 1))
    assert outcome.slices[0].vectors_read == [] and outcome.rule_number == 7 * 384


# ABSENT MEMORIES AND ROWS

@pytest.mark.parametrize("rules_per_slice", SIZES)
def test_absent_writes_change_nothing(rules_per_slice):
    rng = random.Random(rules_per_slice + 1)
    rules, sources, groups = random_rules(rng, rules_per_slice, 30)
    _, _, hardware = loaded(rules, rules_per_slice)
    requests = requests_for(rng, rules, sources, groups, 300)
    before = [hardware.examine(src, grp, iif, tag).data for src, grp, iif, tag in requests]
    snapshot = [dict(memory.words) for memory in hardware.slices]
    vectors = model.vector_count(rules_per_slice)
    codes = [13, 14, 15] + list(range(25, 31)) + [16 + k for k in range(vectors, 4)] + [20 + k for k in range(vectors, 4)]
    for slice_id in range(model.SLICES):
        for code in codes:
            for row in range(256):
                assert not hardware.register_write(model.register_address(slice_id, code, row), (1 << 128) - 1)
        for code in range(2, 13):
            for row in range(128, 256):
                assert not hardware.register_write(model.register_address(slice_id, code, row), rng.getrandbits(64))
    assert [memory.words for memory in hardware.slices] == snapshot
    assert [hardware.examine(src, grp, iif, tag).data for src, grp, iif, tag in requests] == before


def test_present_writes_change_the_word():
    hardware = model.HardwareModel(384)
    for code, row in [(0, 255), (1, 0), (2, 127), (12, 5), (16, 255), (22, 1), (24, 200)]:
        assert hardware.register_write(model.register_address(3, code, row), (1 << 128) - 1)
        assert hardware.slices[3].words[(code, row)] == (1 << model.memory_width(code)) - 1


# CASE FILES

def test_case_files_are_current(tmp_path):
    committed = os.path.join(REPOSITORY, "tests", "cases")
    names = sorted(name for name in os.listdir(committed) if name.endswith(".hex"))
    assert len(names) == 8
    subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "gen_cases.py"), "--out-dir", str(tmp_path)],
                   check=True, capture_output=True)
    for name in names:
        with open(os.path.join(committed, name), "rb") as handle, open(tmp_path / name, "rb") as fresh:
            assert handle.read() == fresh.read(), f"{name} differs from a fresh run of model/gen_cases.py"


# the size that the committed cases are generated for
CASE_RULES_PER_SLICE = 512


def case_records(name):
    with open(os.path.join(REPOSITORY, "tests", "cases", name + ".hex")) as handle:
        lines = handle.read().splitlines()
    header = [line for line in lines if line.startswith("//")]
    records = [line for line in lines if not line.startswith("//")]
    assert lines[:len(header)] == header and header[0].startswith("// Generated by model/gen_cases.py")
    assert all(len(record) == 64 for record in records)
    return header, [int(record, 16) for record in records]


CASE_NAMES = ["lookup", "fallback", "gating", "root_write", "absent", "workload", "reset", "dense"]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_format(name):
    header, records = case_records(name)
    assert any(f"RULES_PER_SLICE = {CASE_RULES_PER_SLICE}" in line for line in header)
    assert records[-1] == 0 and all(record >> 252 for record in records[:-1])
    assert len(records) <= 16384
    for record in records:
        op = record >> 252
        assert op <= 8
        if op in (1, 3, 5, 8):
            address = (record >> 128) & 0xFFFF
            width = model.memory_width((address >> 8) & 31)
            assert record & ~(0xF << 252 | 0xFFFF << 128 | (1 << width) - 1) == 0
        elif op in (2, 7):
            assert record >> 48 & 0xFF == record >> 56 & 0xFF
            assert record & ~(0xF << 252 | (1 << 140) - 1) == 0
        elif op == 4:
            before = record >> 196 & ((1 << 56) - 1)
            assert before >> 48 == record >> 56 & 0xFF == record >> 48 & 0xFF
            assert before != record & ((1 << 56) - 1)
            assert record & ~(0xF << 252 | (1 << 252) - (1 << 196) | (1 << 140) - 1) == 0
        elif op == 6:
            assert record & ~(0xF << 252 | 0xFF) == 0


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_replays(name):
    _, records = case_records(name)
    hardware = model.HardwareModel(CASE_RULES_PER_SLICE)
    before = None
    checked = 0
    for record in records:
        op = record >> 252
        address = (record >> 128) & 0xFFFF
        data = record & ((1 << 128) - 1)
        request = (record >> 56) & ((1 << 84) - 1)
        src, grp, iif, tag = request >> 52, (request >> 20) & 0xFFFFFFFF, (request >> 8) & 0xFFF, request & 0xFF
        if op == 1:
            hardware.register_write(address, data)
        elif op == 3:
            before = copy.deepcopy(hardware)
            hardware.register_write(address, data)
        elif op == 5:
            snapshot = dict(hardware.slices[address >> 13].words)
            hardware.register_write(address, data)
            assert hardware.slices[address >> 13].words == snapshot
        elif op == 8:
            assert not hardware.register_write(address, data)
        elif op == 2:
            assert hardware.examine(src, grp, iif, tag).data == record & ((1 << 56) - 1)
            checked += 1
        elif op == 7:
            assert before.examine(src, grp, iif, tag).data == record & ((1 << 56) - 1)
            assert hardware.examine(src, grp, iif, tag).data == record & ((1 << 56) - 1)
            checked += 1
        elif op == 4:
            assert before.examine(src, grp, iif, tag).data == record >> 196 & ((1 << 56) - 1)
            assert hardware.examine(src, grp, iif, tag).data == record & ((1 << 56) - 1)
            checked += 1
    assert checked >= 80


def dropped_code(result):
    if result >> 47 & 1 and result >> 29 & 1:
        return result & ~(0xF << 44) | 0b1000 << 44
    return result


@pytest.mark.parametrize("name", ["lookup", "root_write"])
def test_drop_flag_cases_differ_only_in_dropped_codes(name):
    import gen_cases
    case = next(build for build in gen_cases.CASES if build.__name__ == "case_" + name)(CASE_RULES_PER_SLICE)
    base, _, _ = gen_cases.emit(case, CASE_RULES_PER_SLICE)
    case = next(build for build in gen_cases.CASES if build.__name__ == "case_" + name)(CASE_RULES_PER_SLICE)
    metal, tally, _ = gen_cases.emit(case, CASE_RULES_PER_SLICE, "metal")
    result_mask = (1 << 56) - 1
    assert len(base) == len(metal) and tally.counts["dropped"] > 20
    for old, new in zip(base, metal):
        op = old >> 252
        if op in (2, 4, 7):
            expected = old & ~result_mask | dropped_code(old & result_mask)
            if op == 4:
                before = old >> 196 & result_mask
                expected = expected & ~(result_mask << 196) | dropped_code(before) << 196
            assert new == expected
        else:
            assert new == old


# FAULT MODELS OF THE CASE GENERATOR

def test_fault_free_address_and_first_set_bit_match_the_model():
    sys.path.insert(0, os.path.join(REPOSITORY, "model"))
    import gen_cases
    rng = random.Random(5)
    memory = model.SliceMemory(512)
    for _ in range(4000):
        parent = rng.getrandbits(24)
        nibble = rng.randrange(16)
        level = rng.choice((1, 2, 5))
        shape = rng.choice(model.TRIES)
        assert gen_cases.faulty_row(None, level == 1, parent, nibble) == memory.level_row(shape, level, parent, nibble)
    for _ in range(500):
        word = rng.getrandbits(128) & rng.getrandbits(128) & rng.getrandbits(128) & rng.getrandbits(128)
        found, index = gen_cases.first_set_tree(word)
        assert found[6][0] == bool(word)
        assert not word or index[6][0] == memory.first_set(0, word)
        assert gen_cases.first_set_faulty((found, index), (6, 0, "index", 0, index[6][0] & 1)) == (found[6][0], index[6][0])


def test_header_read_with_the_child_test_stuck_at_one():
    sys.path.insert(0, os.path.join(REPOSITORY, "model"))
    import gen_cases
    memory = model.SliceMemory(512)
    root = model.root_word(bitmap=1 << 2 | 1 << 5 | 1 << 12, base=40, marked=True)

    # Rows by nibble with the test stuck for nibbles 0-3, 4-7, 8-11 and 12-15; nibble 5 has a child
    rows = {0: (40, 40, 40, 40), 3: (41, 40, 40, 40), 9: (41, 41, 40, 40), 14: (41, 41, 40, 41), 5: (42, 42, 42, 42)}
    for nibble, faulty in rows.items():
        header = 42 if nibble == 5 else 40
        assert memory.level_row(model.GROUP_TRIE, 1, root, nibble) == header
        assert gen_cases.faulty_row(None, True, root, nibble) == header
        assert tuple(gen_cases.faulty_row(fault, True, root, nibble) for fault in gen_cases.HEADER_CHILD_FAULTS) == faulty


# CYCLE MODEL AND THE ECO REVISION

ECO_SLICE = 2
ECO_COLUMN = ECO_SLICE % 4
ECO_GROUP = host(239, 1, 1, 1)
NEAR = (host(10, 0, 0, 1), ECO_GROUP)      # rule 5 of the slice: vector pairs 0 and 2, result SRAM
FAR = (host(10, 0, 0, 2), ECO_GROUP)       # rule 300: vector pair 2, result SRAM
MISS = (host(11, 0, 0, 1), ECO_GROUP)      # no vector or result SRAM of the slice


def eco_setup(rules_per_slice=512):
    base = ECO_SLICE * rules_per_slice
    rules = [rule(base + 5, NEAR[0], 32, ECO_GROUP, 32, iif=5),
             rule(base + 300, host(10, 0, 0, 0), 24, ECO_GROUP, 32, iif=6)]
    rule_set, tables, hardware = loaded(rules, rules_per_slice)
    return rules, tables, hardware


def offered(pairs):
    return [None if pair is None else (pair[0], pair[1], 5, index & 0xFF) for index, pair in enumerate(pairs)]


def engine_for(tables, revision, rules_per_slice=512):
    engine = model.Engine(rules_per_slice, revision)
    engine.load(tables)
    return engine


def near_vector_write(tables, hardware):
    pointer = hardware.examine(*NEAR).slices[ECO_SLICE].group.kept[0]
    return model.encode_write(ECO_SLICE, 16, pointer, tables[ECO_SLICE].word(16, pointer) & ~(1 << 5))


def ready_low(engine, first, last):
    return [record.cycle for record in engine.cycles[first:last] if not record.ready]


def wr_ack_high(engine, first, last):
    return [record.cycle for record in engine.cycles[first:last] if record.wr_ack[ECO_SLICE]]


def test_engine_matches_the_functional_model():
    rng = random.Random(41)
    rules, sources, groups = random_rules(rng, 512, 48)
    _, tables, _ = loaded(rules, 512)
    requests = requests_for(rng, rules, sources, groups, 600)
    for revision in model.REVISIONS:
        hardware = model.HardwareModel(512, revision=revision)
        hardware.load(tables)
        expected = [hardware.examine(src, grp, iif, tag).data for src, grp, iif, tag in requests]
        engine = engine_for(tables, revision)
        engine.run(requests)
        assert [engine.lookups[cycle].data for cycle in sorted(engine.lookups)] == expected
        assert all(engine.lookups[cycle].output == cycle + 25 for cycle in engine.lookups)
    with pytest.raises(ValueError, match="revision must be one of"):
        model.Engine(512, "late")


@pytest.mark.parametrize("revision", model.REVISIONS)
def test_rewrites_keep_every_answer_and_the_slot_count(revision):
    rng = random.Random(43)
    rules, sources, groups = random_rules(rng, 512, 48)
    rule_set, tables, _ = loaded(rules, 512)
    requests = requests_for(rng, rules, sources, groups, 1500)
    writes = []
    for slice_id in range(model.SLICES):
        for code in (0, 1, 4, 12, 16, 19, 21, 24, 14):
            keys = [key for key in tables[slice_id].words if key[0] == code] or [(code, 0)]
            key = rng.choice(keys)
            writes.append(model.encode_write(slice_id, *key, tables[slice_id].words.get(key, 0)))
    engine = engine_for(tables, revision)
    engine.run(requests, writes, gap=2)
    assert all(write.done is not None for write in engine.writes)
    assert [engine.lookups[cycle].data for cycle in sorted(engine.lookups)] == \
        [rule_set.result(src, grp, iif, tag, revision) for src, grp, iif, tag in requests]

    # with req_valid held high every cycle is a lookup, a write's slot or a stall's slot
    last = max(engine.lookups) + 1
    window = engine.window(0, last)
    assert window["cycles"] == window["lookups"] + window["write_slots"] + window["stall_slots"]
    waiting = [write for write in engine.writes if write.waits]
    assert window["write_slots"] == sum(not write.waits and write.issued < last for write in engine.writes)
    assert window["stall_slots"] == sum(write.stall and write.stall_slot <= last for write in engine.writes)
    if revision != "eco":
        assert not waiting
    else:
        assert len(waiting) == 4 * model.SLICES
        assert any(write.stall for write in waiting) and any(not write.stall for write in waiting)


def test_eco_write_to_a_busy_sram_stalls_after_eight_waiting_cycles():
    _, tables, hardware = eco_setup()
    address, data = near_vector_write(tables, hardware)
    engine = engine_for(tables, "eco")
    issue = 40
    engine.run(offered([NEAR] * 160), [(address, data, issue)])
    write = engine.writes[0]
    command = write.command
    assert write.waits and write.issued == issue + 1 and command == issue + 2 + ECO_COLUMN

    # eight read cycles raise wr_ack; the top leaves one slot empty, which writes the SRAM at stage 14
    assert write.stall and write.stall_slot == command + 12
    assert ready_low(engine, 0, 160) == [command + 11]
    assert engine.cycles[command + 11].stall_slot
    assert write.written == write.acknowledged == command + 13 + ECO_COLUMN + 14
    assert write.waited == write.written - command - 1
    assert wr_ack_high(engine, 0, 160) == list(range(command + 8, write.written + 1))
    assert write.done == write.written + 3

    # the write's own lookups: old word before the SRAM write, new word after it
    old_rule, new_rule = ECO_SLICE * 512 + 5, ECO_SLICE * 512 + 300
    for cycle, lookup in engine.lookups.items():
        vector_edge = cycle + 2 + ECO_COLUMN + 14
        assert vector_edge != write.written
        assert lookup.rule_number == (old_rule if vector_edge < write.written else new_rule), cycle
    window = engine.window(issue, write.done + 1)
    assert window["lookups"] == window["cycles"] - 1 and window["stall_slots"] == 1


@pytest.mark.parametrize("free_edge, stall", [(8, False), (9, True)])
def test_eco_stall_counts_exactly_eight_waiting_cycles(free_edge, stall):
    _, tables, hardware = eco_setup()
    address, data = near_vector_write(tables, hardware)
    issue = 40
    command = issue + 2 + ECO_COLUMN
    pairs = [NEAR] * 160
    pairs[command + free_edge - 16 - ECO_COLUMN] = None
    engine = engine_for(tables, "eco")
    engine.run(offered(pairs), [(address, data, issue)])
    write = engine.writes[0]
    assert write.written == command + free_edge and write.waited == free_edge - 1
    assert write.stall == stall
    if stall:
        # raised at the eighth waiting cycle and written in the next: two cycles high, and the slot is still given
        assert wr_ack_high(engine, 0, 160) == [command + 8, command + 9]
        assert ready_low(engine, 0, 160) == [command + 11]
    else:
        assert wr_ack_high(engine, 0, 160) == [command + 8]
        assert ready_low(engine, 0, 160) == []
    assert write.done == write.written + 3


def test_eco_write_to_an_unread_sram_is_done_at_once_without_a_slot():
    _, tables, _ = eco_setup()
    cases = [
        ([NEAR] * 120, model.encode_write(ECO_SLICE, 17, 0, 1 << 127)),
        ([NEAR] * 120, model.encode_write(ECO_SLICE, 21, 3, 1 << 64)),
        ([MISS] * 120, model.encode_write(ECO_SLICE, model.RESULT_CODE, 2, 0x1234 << 32)),
    ]
    for pairs, (address, data) in cases:
        engine = engine_for(tables, "eco")
        engine.run(offered(pairs), [(address, data, 30)])
        write = engine.writes[0]
        assert write.waits and not write.stall and write.waited == 0
        assert write.written == write.acknowledged == write.command + 1
        assert write.done == write.issued + 5 + ECO_COLUMN
        assert ready_low(engine, 0, 120) == []
        assert wr_ack_high(engine, 0, 120) == [write.command + 1]
        slice_id, code, row = model.decode_address(address)
        assert engine.slices[slice_id].words[(code, row)] == data


def test_eco_write_to_an_absent_vector_pair_is_acknowledged_at_once():
    _, tables, _ = eco_setup(384)
    engine = engine_for(tables, "eco", 384)
    before = dict(engine.slices[ECO_SLICE].words)
    engine.run(offered([NEAR] * 80), [(*model.encode_write(ECO_SLICE, 19, 0, 1), 20)])
    write = engine.writes[0]
    assert write.written is None and write.acknowledged == write.command + 1 and write.done == write.command + 4
    assert ready_low(engine, 0, 80) == []
    assert engine.slices[ECO_SLICE].words == before


@pytest.mark.parametrize("revision", model.REVISIONS)
def test_root_and_level_writes_take_a_slot_in_both_revisions(revision):
    _, tables, hardware = eco_setup()
    code, row = hardware.examine(*NEAR).slices[ECO_SLICE].source.reads[-1]
    assert code == 12
    level_address, level_data = model.encode_write(ECO_SLICE, 12, row, tables[ECO_SLICE].word(12, row) & ~(1 << 23))
    root_address, root_data = model.encode_write(ECO_SLICE, 1, 10, tables[ECO_SLICE].word(1, 10))
    issue = 30
    engine = engine_for(tables, revision)
    engine.run(offered([NEAR] * 200), [(level_address, level_data, issue), (root_address, root_data, 100)], gap=0)
    level, root = engine.writes
    for write, stage in ((level, 12), (root, 0)):
        assert not write.waits and not write.stall
        assert engine.cycles[write.issued].write_slot and not engine.cycles[write.issued].ready
        assert write.written == write.command + 1 + stage
        assert write.acknowledged == write.command + 18 and write.done == write.issued + 22 + ECO_COLUMN
    assert ready_low(engine, 0, 200) == [level.issued, root.issued]

    # lookups accepted before the empty slot see the old level word, those after it the new one
    for cycle, lookup in engine.lookups.items():
        assert cycle != level.issued
        expected = ECO_SLICE * 512 + (5 if cycle < level.issued else 300)
        assert lookup.rule_number == expected, cycle


@pytest.mark.parametrize("revision", model.REVISIONS)
def test_vector_write_old_and_new_words(revision):
    _, tables, hardware = eco_setup()
    address, data = near_vector_write(tables, hardware)
    issue = 60
    pairs = ([NEAR] * 5 + [FAR]) * 30
    engine = engine_for(tables, revision)
    engine.run(offered(pairs), [(address, data, issue)])
    write = engine.writes[0]
    if revision != "eco":
        assert write.written == write.command + 15 and not write.waits
    else:
        assert write.command < write.written <= write.command + 6 and not write.stall

    near = {cycle: lookup for cycle, lookup in engine.lookups.items() if lookup.src == NEAR[0]}
    seen_old = seen_new = 0
    for cycle, lookup in near.items():
        vector_edge = cycle + 2 + ECO_COLUMN + 14
        assert vector_edge != write.written
        new = vector_edge > write.written
        assert lookup.rule_number == ECO_SLICE * 512 + (300 if new else 5), cycle
        seen_old += not new
        seen_new += new
        if revision != "eco":
            assert new == (cycle > write.issued - 1)
    assert seen_old and seen_new

    # without a slot the word reaches lookups that were accepted before the write was issued
    early = [cycle for cycle in near if cycle < issue and near[cycle].rule_number == ECO_SLICE * 512 + 300]
    assert bool(early) == (revision == "eco")


def test_eco_result_write_old_and_new_words():
    rules, tables, _ = eco_setup()
    row = 5 >> 1
    word = tables[ECO_SLICE].word(model.RESULT_CODE, row)
    new_word = (word & model.WORD_MASK) | (rules[0].word ^ 0xFFF) << 32
    address, data = model.encode_write(ECO_SLICE, model.RESULT_CODE, row, new_word)
    issue = 50
    command = issue + 2 + ECO_COLUMN
    pairs = [NEAR] * 120
    pairs[command + 10 - 19 - ECO_COLUMN] = MISS
    engine = engine_for(tables, "eco")
    engine.run(offered(pairs), [(address, data, issue)])
    write = engine.writes[0]
    assert write.waits and write.stall and write.written == command + 10
    assert wr_ack_high(engine, 0, 120) == [command + 8, command + 9, command + 10]
    assert ready_low(engine, 0, 120) == [command + 11]
    old = new = 0
    for cycle, lookup in engine.lookups.items():
        if lookup.src != NEAR[0]:
            continue
        result_edge = cycle + 2 + ECO_COLUMN + 17
        assert result_edge != write.written
        expected = rules[0].word ^ 0xFFF if result_edge > write.written else rules[0].word
        assert lookup.data & model.WORD_MASK == expected, cycle
        old += result_edge < write.written
        new += result_edge > write.written
    assert old and new


def test_collision_check_fails_on_a_write_beside_a_read():
    _, tables, hardware = eco_setup()
    address, data = near_vector_write(tables, hardware)
    engine = engine_for(tables, "eco")
    engine.read_enable = lambda slice_id, code, edge: False
    with pytest.raises(model.SramCollision, match="group vector 0 is read and written"):
        engine.run(offered([NEAR] * 80), [(address, data, 30)])


def test_one_write_in_flight():
    _, tables, _ = eco_setup()
    engine = engine_for(tables, "eco")
    engine.step(None, model.encode_write(0, 0, 0, 0))
    with pytest.raises(RuntimeError, match="while another is in flight"):
        engine.step(None, model.encode_write(0, 1, 0, 0))
