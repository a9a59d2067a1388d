import argparse
import copy
import dataclasses
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mrl_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DEPTH = 16384
OP_END, OP_WRITE, OP_LOOKUP, OP_LIVE_WRITE, OP_LOOKUP2, OP_REFRESH, OP_MARK, OP_BESIDE, OP_RESET_WRITE = range(9)
WORD = model.WORD_MASK
LIVE_GROUP_LOOKUPS = 64
# Level-1 children of the marked root entries in the fallback case, at least one in each group of four nibbles
# that the rank adds, each with a rule of its own, and the nibbles between them at which lookups read the header
FALLBACK_GROUP_CHILDREN = (1, 2, 6, 9, 12, 15)
FALLBACK_SOURCE_CHILDREN = (0, 6, 9, 12, 15)
FALLBACK_GROUP_HEADERS = tuple(nibble for nibble in range(3, 15) if nibble not in FALLBACK_GROUP_CHILDREN)
FALLBACK_SOURCE_HEADERS = tuple(nibble for nibble in range(1, 15) if nibble not in FALLBACK_SOURCE_CHILDREN)
RESET_ROW_SOURCE = 77           # first octets that no other request of the case uses
RESET_ROW_GROUP = 230
RESET_WRITE_SLICE = 6
RESET_WRITE_CODE = 25           # absent


# ACTIONS

@dataclasses.dataclass
class Lookup:
    src: int
    grp: int
    iif: int
    reference: tuple
    lost: bool = False  # false summary: the hardware answer must differ


@dataclasses.dataclass
class Lookup2:
    src: int
    grp: int
    iif: int
    before: tuple
    after: tuple


@dataclasses.dataclass
class Beside:
    src: int
    grp: int
    iif: int
    reference: tuple


@dataclasses.dataclass
class Write:
    op: int
    slice_id: int
    code: int
    row: int
    data: int


@dataclasses.dataclass
class Mark:
    phase: int


@dataclasses.dataclass
class RefreshPool:
    count: int


@dataclasses.dataclass
class Case:
    name: str
    rule_count: int
    tables: dict
    actions: list
    check: object = None
    notes: list = dataclasses.field(default_factory=list)


# REFERENCE ANSWERS

def answer_of(rule):
    return None if rule is None else (rule.number, rule.word)


def reference(rule_set, src, grp, slice_winner=None):
    winner = slice_winner or rule_set.slice_winner
    for slice_id in range(model.SLICES):
        rule = winner(slice_id, src, grp)
        if rule is not None:
            return answer_of(rule)
    return None


def outcome_answer(outcome):
    return (outcome.rule_number, outcome.word) if outcome.hit else None


def choose_iif(rng, answer, fail_share=0.3):
    if answer is None:
        return rng.getrandbits(12)
    expected = answer[1] & 0xFFF
    if rng.random() < fail_share:
        return (expected + 1 + rng.randrange(4095)) % 4096
    return expected


def flatten(tables):
    words = {}
    for slice_id, table in enumerate(tables):
        for (code, row), data in table.words.items():
            words[(slice_id, code, row)] = data
    return words


def loaded_model(rules_per_slice, words, strict=True):
    hardware = model.HardwareModel(rules_per_slice, strict)
    for (slice_id, code, row), data in words.items():
        hardware.slices[slice_id].write(code, row, data)
    return hardware


# ADDRESSES AND RULES

def extend(rng, value, length, new_length):
    return (value | rng.getrandbits(new_length - length) << (32 - new_length)) & model.prefix_mask(new_length)


def fill(rng, value, length):
    return value | (rng.getrandbits(32 - length) if length < 32 else 0)


def covers(value, length, address):
    return length == 0 or not (address ^ value) >> (32 - length)


def grow_pool(rng, roots, lengths, count):
    pool = list(roots)
    while len(pool) < count:
        value, length = rng.choice(pool)
        longer = [candidate for candidate in lengths if candidate > length]
        if not longer:
            continue
        new_length = rng.choice(longer)
        child = (extend(rng, value, length, new_length), new_length)
        if child not in pool:
            pool.append(child)
    return pool


def pick_inside(rng, pool, value, length, root_end=8):
    inner = [(inner_value, inner_length) for inner_value, inner_length in pool
             if inner_length >= length and covers(value, length, inner_value)]
    inner_value, inner_length = rng.choice(inner or [(value, length)])
    address = fill(rng, inner_value, inner_length)

    # Few root keys below a short prefix, because every root entry read costs a write
    if inner_length < root_end:
        span = root_end - inner_length
        shift = 32 - root_end
        chosen = rng.choice((0, 1, (1 << span) - 1))
        address = (address & ~(((1 << span) - 1) << shift)) | chosen << shift
    return address


def make_rule(rng, number, source, group, skip_share=0.15):
    return model.Rule(number, source[0], source[1], group[0], group[1],
                      iif=rng.getrandbits(12), replication=rng.getrandbits(16),
                      skip_rpf=rng.random() < skip_share, flags=rng.getrandbits(3))


def source_pool(rng, count):
    roots = [(10 << 24, 8), (172 << 24 | 16 << 16, 12), (192 << 24 | 168 << 16, 16), (100 << 24, 6),
             (198 << 24 | 51 << 16, 16), (45 << 24, 8)]
    pool = grow_pool(rng, roots, (12, 16, 20, 24, 27, 28, 30, 32), count)
    return pool + [(0, 0)]


def group_pool(rng, count):
    roots = [(0xEF000000, 8), (0xE8000000, 8), (0xE1000000, 9), (0xEA000000, 12)]
    pool = grow_pool(rng, roots, (12, 13, 16, 20, 24, 26, 28, 32), count)
    return pool + [(0xE0000000, 4)]


MISS_SOURCES = [(11 << 24, 8), (203 << 24 | 113 << 8, 24)]
MISS_GROUPS = [(0xE77B0000, 16), (0xEE000000 | 0x2A << 16, 16)]


def mixed_rules(rng, rules_per_slice, per_slice, shared_pairs, sources, groups, slices=range(model.SLICES)):
    hot = [(rng.choice(sources), rng.choice(groups)) for _ in range(shared_pairs)]
    pairs = []
    for pair in hot:
        pairs += [pair] * rng.randrange(2, 5)
    while len(pairs) < per_slice * len(slices):
        pair = (rng.choice(sources), rng.choice(groups))
        if pair[0][1] + pair[1][1] > 4:
            pairs.append(pair)

    # Deal the more specific pairs to the lower slices, as a route table would
    pairs.sort(key=lambda pair: -(pair[0][1] + pair[1][1] + rng.randrange(24)))
    rules = []
    for position, slice_id in enumerate(slices):
        chunk = pairs[position * per_slice:(position + 1) * per_slice]
        rng.shuffle(chunk)
        indices = sorted(rng.sample(range(rules_per_slice), len(chunk)))
        for index, (source, group) in zip(indices, chunk):
            rules.append(make_rule(rng, slice_id * rules_per_slice + index, source, group))
    return rules


def mixed_request(rng, rule_set, slice_id, sources, groups, miss_share, cross_share, foreign_share):
    roll = rng.random()
    if roll < miss_share:
        src = fill(rng, *rng.choice(MISS_SOURCES))
        grp = fill(rng, *rng.choice(MISS_GROUPS)) if rng.random() < 0.7 else pick_inside(rng, groups, 0xE0000000, 4, 12)
    elif roll < miss_share + cross_share or not rule_set.slices[slice_id]:
        src = pick_inside(rng, sources, *rng.choice(sources))
        grp = pick_inside(rng, groups, *rng.choice(groups), 12)
    else:
        rule = rng.choice(rule_set.slices[slice_id])
        src = pick_inside(rng, sources, rule.src, rule.src_len)
        grp = pick_inside(rng, groups, rule.grp, rule.grp_len, 12)
    if rng.random() < foreign_share:
        grp = (grp & model.GROUP_KEY_MASK) | rng.getrandbits(4) << 28
    return src, grp


def mixed_lookups(rng, rule_set, count, sources, groups, miss_share=0.1, cross_share=0.1, foreign_share=0.05):
    actions = []
    for index in range(count):
        src, grp = mixed_request(rng, rule_set, index % model.SLICES, sources, groups,
                                 miss_share, cross_share, foreign_share)
        answer = reference(rule_set, src, grp)
        actions.append(Lookup(src, grp, choose_iif(rng, answer), answer))
    return actions


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def require_every_slice_hit(outcomes, minimum):
    hits = [0] * model.SLICES
    for action, outcome in outcomes:
        if isinstance(action, Lookup) and outcome.hit:
            hits[outcome.slice_id] += 1
    require(min(hits) >= minimum, f"hits by slice {hits}, fewer than {minimum} in some slice")


# CASE: LOOKUP

def case_lookup(rules_per_slice):
    rng = random.Random(1101)
    sources = source_pool(rng, 18)
    groups = group_pool(rng, 14)
    rules = mixed_rules(rng, rules_per_slice, 26, 10, sources, groups)
    rule_set = model.RuleSet(rules, rules_per_slice)
    actions = [Mark(1)] + mixed_lookups(rng, rule_set, 400, sources, groups)

    def check(outcomes):
        require_every_slice_hit(outcomes, 5)
        several_slices = sum(1 for _, outcome in outcomes if sum(answer.hit for answer in outcome.slices) > 1)
        both_rows = sum(1 for _, outcome in outcomes
                        if any(answer.hit for answer in outcome.slices[:4])
                        and any(answer.hit for answer in outcome.slices[4:]))
        south_wins = sum(1 for _, outcome in outcomes
                         if outcome.hit and outcome.slice_id >= 4 and sum(a.hit for a in outcome.slices[4:]) > 1)
        several_rules = 0
        for action, outcome in outcomes:
            if outcome.hit:
                matching = [rule for rule in rule_set.slices[outcome.slice_id] if rule.matches(action.src, action.grp)]
                several_rules += len(matching) > 1
        require(several_slices >= 20 and both_rows >= 10 and south_wins >= 3 and several_rules >= 20,
                "priority coverage too thin")
        return [f"matched in several slices {several_slices}, in both rows {both_rows}, "
                f"south row won over another south slice {south_wins}, several rules in the winning slice {several_rules}"]

    return Case("lookup", len(rules), flatten(model.build_tables(rule_set, rules_per_slice)), actions, check)


# CASE: FALLBACK

def fallback_rules(rng, slice_id, rules_per_slice, source_octet, group_octet):
    host_source = source_octet << 24 | 1 << 16 | 2 << 8 | 3
    other_source = source_octet << 24 | 1 << 16 | 9 << 8 | 7
    host_group = group_octet << 24 | 1 << 16 | 1 << 8 | 1
    other_group = group_octet << 24 | 2 << 16 | 2 << 8 | 2
    pairs = [
        ((host_source, 32), (host_group, 32)),
        ((0, 0), (host_group, 32)),
        ((host_source, 32), (group_octet << 24, 8)),
        ((host_source, 32), (0xE0000000, 4)),
        ((other_source, 32), (other_group, 32)),
        ((source_octet << 24 | 1 << 16, 16), (host_group, 32)),
        ((source_octet << 24, 8), (group_octet << 24 | 1 << 16 | 1 << 8, 24)),
        ((0, 0), (group_octet << 24 | 2 << 16, 16)),
    ]

    # A header read at another level-1 row then takes that child's own rule ahead of the last one
    pairs += [((0, 0), (group_octet << 24 | nibble << 16, 16)) for nibble in FALLBACK_GROUP_CHILDREN if nibble != 2]
    pairs += [((source_octet << 24 | nibble << 20, 12), (group_octet << 24, 8)) for nibble in FALLBACK_SOURCE_CHILDREN]
    pairs.append(((0, 0), (group_octet << 24, 8)))
    indices = sorted(rng.sample(range(rules_per_slice), len(pairs)))
    return [make_rule(rng, slice_id * rules_per_slice + index, source, group)
            for index, (source, group) in zip(indices, pairs)]


def fallback_requests(rng, source_octet, group_octet):
    host_source = source_octet << 24 | 1 << 16 | 2 << 8 | 3
    other_source = source_octet << 24 | 1 << 16 | 9 << 8 | 7
    host_group = group_octet << 24 | 1 << 16 | 1 << 8 | 1
    other_group = group_octet << 24 | 2 << 16 | 2 << 8 | 2
    far_source = 198 << 24 | 51 << 16 | 100 << 8
    requests = []
    for _ in range(5):
        requests += [
            (host_source, host_group),
            (source_octet << 24 | rng.randrange(0x80, 0x100) << 16 | rng.getrandbits(16), host_group),
            (far_source | rng.getrandbits(8), host_group),
            (source_octet << 24 | 2 << 16 | rng.getrandbits(16), host_group),
            (source_octet << 24 | 2 << 16 | rng.getrandbits(16), group_octet << 24 | 1 << 16 | 1 << 8 | rng.getrandbits(8)),
            (source_octet << 24 | 1 << 16 | 2 << 8 | rng.randrange(4, 256), host_group),
            (host_source, group_octet << 24 | 1 << 16 | rng.randrange(0x10, 0x100) << 8 | rng.getrandbits(8)),
            (host_source, group_octet << 24 | rng.randrange(3, 16) << 16 | rng.getrandbits(16)),
            (host_source, group_octet << 24 | rng.randrange(0x20, 0x100) << 16 | rng.getrandbits(16)),
            (host_source, 0xE2000000 | rng.getrandbits(24)),
            (other_source, host_group),
            (other_source, other_group),
            (far_source | rng.getrandbits(8), group_octet << 24 | 2 << 16 | rng.getrandbits(16)),
            (far_source | rng.getrandbits(8), group_octet << 24 | 7 << 16 | rng.getrandbits(16)),

            # Miss after a header in both tries
            (far_source | rng.getrandbits(8), 0xE2000000 | rng.getrandbits(24)),
        ]

    # Headers with level-1 children at nibbles below and above
    for nibble in FALLBACK_GROUP_HEADERS:
        requests += [
            (far_source | rng.getrandbits(8), group_octet << 24 | nibble << 16 | rng.getrandbits(16)),
            (other_source, group_octet << 24 | nibble << 16 | rng.getrandbits(16)),
        ]
    for nibble in FALLBACK_SOURCE_HEADERS:
        source = source_octet << 24 | nibble << 20 | rng.getrandbits(20)
        requests += [
            (source, group_octet << 24 | rng.randrange(0x30, 0x100) << 16 | rng.getrandbits(16)),
            (source, group_octet << 24 | rng.choice(FALLBACK_GROUP_HEADERS) << 16 | rng.getrandbits(16)),
        ]
    return requests


def path_kinds(outcome, slice_id):
    kinds = set()
    answer = outcome.slices[slice_id]
    for path in (answer.group, answer.source):
        name = "group" if path is answer.group else "source"
        if path.header:
            kinds.add(f"{name} header")
        elif path.marked_root and path.depth >= 1:
            kinds.add(f"{name} through marked root")
            if path.kept_level is not None and path.kept_level < len(path.reads) - 1:
                kinds.add(f"{name} stop below marked level")
            if path.depth == 1:
                kinds.add(f"{name} stop at level 1")
    return kinds


# Lookups whose header read moves to a child row when the level-1 child test of one group of four nibbles
# is stuck at 1, and with it the slice's answer, by slice, trie and group; the second count has children
# above the nibble too
def header_misreads(rules_per_slice, words, requests):
    hardware = loaded_model(rules_per_slice, words)
    counts = {}
    for src, grp in requests:
        outcome = hardware.examine(src, grp)
        for slice_id, expected in enumerate(outcome.slices):
            if any(answer.hit for answer in outcome.slices[:slice_id]):
                break
            for shape in model.TRIES:
                path = expected.group if shape is model.GROUP_TRIE else expected.source
                key = shape.key(src, grp)
                nibble = shape.nibble(key, 1)
                bitmap = hardware.slices[slice_id].words[path.reads[0]] & 0xFFFF
                if not path.header or not bitmap & ((1 << nibble) - 1):
                    continue
                for fault in HEADER_CHILD_FAULTS:
                    memories = [RankFaultMemory(rules_per_slice, hardware.slices[slice_id].words, fill,
                                                (shape.name, 1), fault) for fill in (0, (1 << 128) - 1)]
                    if all((answer.local_index, answer.word) != (expected.local_index, expected.word)
                           for answer in (memory.lookup(src, grp) for memory in memories)):
                        count = counts.setdefault((slice_id, shape.name, fault[1]), [0, 0])
                        count[0] += 1
                        count[1] += bool(bitmap >> nibble)
    return counts


def case_fallback(rules_per_slice):
    rng = random.Random(1102)
    designs = [(1, 10, 239), (6, 172, 232), (0, 45, 229)]
    rules = []
    requests = []
    for slice_id, source_octet, group_octet in designs:
        rules += fallback_rules(rng, slice_id, rules_per_slice, source_octet, group_octet)
        requests += fallback_requests(rng, source_octet, group_octet)
    rule_set = model.RuleSet(rules, rules_per_slice)
    rng.shuffle(requests)
    actions = [Mark(1)]
    for src, grp in requests:
        answer = reference(rule_set, src, grp)
        actions.append(Lookup(src, grp, choose_iif(rng, answer), answer))

    def check(outcomes):
        counts = {}
        for _, outcome in outcomes:
            if outcome.hit:
                for kind in path_kinds(outcome, outcome.slice_id):
                    counts[kind] = counts.get(kind, 0) + 1
        wanted = ["source header", "group header", "source through marked root", "group through marked root",
                  "source stop at level 1", "group stop at level 1", "source stop below marked level"]
        require(all(counts.get(kind, 0) >= 3 for kind in wanted), f"fallback path coverage {counts}")
        misreads = header_misreads(rules_per_slice, words, [(action.src, action.grp) for action, _ in outcomes])
        places = [(slice_id, shape.name, quad) for slice_id, _, _ in designs for shape in model.TRIES
                  for quad in range(4)]
        require(all(misreads.get(place, [0, 0])[1] >= 3 for place in places),
                f"fallback: header misreads with children on both sides {misreads}")
        return ["winning paths: " + ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)),
                "header reads that change when the level-1 child test of nibbles 0-3, 4-7, 8-11 or 12-15 is "
                "stuck at 1 (with children on both sides): "
                + ", ".join(f"slice {slice_id} {name} " + "/".join(f"{misreads[(slice_id, name, quad)][0]}"
                                                                  for quad in range(4))
                            + " (" + "/".join(f"{misreads[(slice_id, name, quad)][1]}" for quad in range(4)) + ")"
                            for slice_id, _, _ in designs for name in ("group", "source"))]

    words = flatten(model.build_tables(rule_set, rules_per_slice))
    return Case("fallback", len(rules), words, actions, check)


# CASE: GATING

def gating_rules(rng, slice_id, rules_per_slice, source_octet, group_octet):
    vectors = model.vector_count(rules_per_slice)
    base = slice_id * rules_per_slice

    def host(octet, a, b, c):
        return (octet << 24 | a << 16 | b << 8 | c, 32)

    def group_host(a, b, c):
        return (group_octet << 24 | a << 16 | b << 8 | c, 32)

    placed = []
    for index in range(vectors):
        for word in (index % 4, (index + 2) % 4):
            local = 128 * index + 32 * word + (7 * index + 3) % 32
            placed.append((local, host(source_octet, 10 + index, word, 1), group_host(10 + index, word, 1)))
    placed += [
        (127, (source_octet << 24 | 50 << 16 | 1 << 8, 24), group_host(50, 1, 1)),
        (128, host(source_octet, 50, 1, 9), group_host(50, 1, 1)),
        (129, host(source_octet, 51, 1, 9), group_host(50, 1, 1)),
        (5, host(source_octet, 60, 0, 1), group_host(60, 0, 2)),
        (10, host(source_octet, 60, 0, 2), group_host(60, 0, 1)),
        (rules_per_slice - 3, host(source_octet, 60, 0, 1), group_host(60, 0, 1)),
    ]
    rules = [make_rule(rng, base + local, source, group) for local, source, group in placed]
    return rules, [(source[0], group[0]) for _, source, group in placed]


def case_gating(rules_per_slice):
    rng = random.Random(1103)
    vectors = model.vector_count(rules_per_slice)
    rules = []
    requests = []
    for slice_id, source_octet, group_octet in [(3, 10, 239), (4, 172, 232)]:
        slice_rules, pairs = gating_rules(rng, slice_id, rules_per_slice, source_octet, group_octet)
        rules += slice_rules
        requests += pairs * 3
        requests += [(source_octet << 24 | 50 << 16 | 1 << 8 | rng.getrandbits(8),
                      group_octet << 24 | 50 << 16 | 1 << 8 | 1) for _ in range(3)]

    # False summary target in slice 3, backed by a slice 7 rule
    lost_local = 128 * (vectors - 1) + 64 + 9
    kept_local = 128 * (vectors - 1) + 64 + 20
    lost_source = 10 << 24 | 70 << 16 | 1 << 8 | 1
    lost_group = 239 << 24 | 70 << 16 | 1 << 8 | 1
    kept_source = 10 << 24 | 70 << 16 | 1 << 8 | 2
    rules.append(make_rule(rng, 3 * rules_per_slice + lost_local, (lost_source, 32), (lost_group, 32), 0))
    rules.append(make_rule(rng, 3 * rules_per_slice + kept_local, (kept_source, 32), (lost_group, 32), 0))
    rules.append(make_rule(rng, 7 * rules_per_slice + 40, (lost_source & 0xFFFFFF00, 24), (lost_group, 32), 0))
    requests += [(kept_source, lost_group)] * 3
    rule_set = model.RuleSet(rules, rules_per_slice)
    words = flatten(model.build_tables(rule_set, rules_per_slice))

    # Clear the summary bit of the lost rule's word in its source level 6 word
    probe = loaded_model(rules_per_slice, words).examine(lost_source, lost_group)
    source_path = probe.slices[3].source
    code, row = source_path.reads[source_path.kept_level]
    summary_bit = 32 + lost_local // 32
    require((words[(3, code, row)] >> summary_bit) & 1, "false summary target bit is not set")
    words[(3, code, row)] &= ~(1 << summary_bit)

    rng.shuffle(requests)
    actions = [Mark(1)]
    for src, grp in requests:
        answer = reference(rule_set, src, grp)
        actions.append(Lookup(src, grp, choose_iif(rng, answer), answer))
    for _ in range(4):
        answer = reference(rule_set, lost_source, lost_group)
        actions.append(Lookup(lost_source, lost_group, choose_iif(rng, answer), answer, lost=True))

    def check(outcomes):
        winners = set()
        gated_off = 0
        lost = 0
        for action, outcome in outcomes:
            if outcome.hit and outcome.slice_id in (3, 4):
                answer = outcome.slices[outcome.slice_id]
                winners.add((outcome.slice_id, answer.local_index // 128))
                gated_off += 0 not in answer.vectors_read
            lost += action.lost and outcome.slice_id == 7
        wanted = {(slice_id, index) for slice_id in (3, 4) for index in range(vectors)}
        require(wanted <= winners, f"winners in vector SRAMs {sorted(winners)}")
        read_zero = sum(1 for _, outcome in outcomes if outcome.hit and outcome.slice_id in (3, 4)
                        and len(outcome.slices[outcome.slice_id].vectors_read) > 1
                        and outcome.slices[outcome.slice_id].vectors_read[0] == 0
                        and outcome.slices[outcome.slice_id].local_index >= 128)
        require(read_zero >= 3 and lost == 4, "gating coverage too thin")
        return [f"hits in every vector SRAM of slices 3 and 4, {read_zero} wins after a read SRAM 0 gave zero, "
                f"{gated_off} wins with SRAM 0 gated off, {lost} hits lost to the false summary "
                f"({model.memory_name(code)} row {row} of slice 3, summary bit {summary_bit - 32})"]

    return Case("gating", len(rules), words, actions, check)


# CASE: ROOT_WRITE

def substitute(shape, src, grp, depth, new_path):
    key = shape.key(src, grp)
    shift = shape.key_width - model.ROOT_STRIDE - model.LEVEL_STRIDE * depth
    new_key = new_path << shift | (key & ((1 << shift) - 1))
    if shape is model.GROUP_TRIE:
        return src, (grp & ~model.GROUP_KEY_MASK & WORD) | new_key
    return new_key, grp


def changed_requests(rule_set, candidates, new_winner):
    chosen = []
    for src, grp in candidates:
        before = reference(rule_set, src, grp)
        after = reference(rule_set, src, grp, new_winner)
        if before != after and (src, grp, before, after) not in chosen:
            chosen.append((src, grp, before, after))
    return chosen


def live_group(rng, hardware, change, data, chosen, lookups=LIVE_GROUP_LOOKUPS, beside=()):
    slice_id, code, row = change
    old_word = hardware.slices[slice_id].words[(code, row)]
    actions = [Write(OP_LIVE_WRITE, slice_id, code, row, data)]
    actions += [Beside(src, grp, choose_iif(rng, answer), answer) for src, grp, answer in beside]
    picks = [chosen[index % len(chosen)] for index in range(lookups)]
    rng.shuffle(picks)
    for src, grp, before, after in picks:
        actions.append(Lookup2(src, grp, choose_iif(rng, after), before, after))
    actions.append(Write(OP_LIVE_WRITE, slice_id, code, row, old_word))
    actions += [Beside(src, grp, choose_iif(rng, answer), answer) for src, grp, answer in beside]
    rng.shuffle(picks)
    for src, grp, before, after in picks:
        actions.append(Lookup2(src, grp, choose_iif(rng, before), after, before))
    return actions


def ranked(items):
    counts = {}
    for item in items:
        counts[item] = counts.get(item, 0) + 1
    return sorted(counts, key=lambda item: (-counts[item], item))


def root_options(rule_set, hardware, winners, shape, slice_id, clear=False):
    roots = ranked([shape.root_key(shape.key(src, grp)) for src, grp, outcome in winners
                    if outcome.slice_id == slice_id])
    memory = hardware.slices[slice_id]
    for root in roots:
        if clear:
            def cleared(index, src, grp, root=root):
                if index == slice_id and shape.root_key(shape.key(src, grp)) == root:
                    return None
                return rule_set.slice_winner(index, src, grp)
            yield (slice_id, shape.root_code, root), 0, cleared, f"{shape.name} root {root} of slice {slice_id} cleared"
            continue
        for donor in roots:
            if donor == root or memory.words[(shape.root_code, donor)] == memory.words[(shape.root_code, root)]:
                continue

            def copied(index, src, grp, root=root, donor=donor):
                if index == slice_id and shape.root_key(shape.key(src, grp)) == root:
                    return rule_set.slice_winner(index, *substitute(shape, src, grp, 0, donor))
                return rule_set.slice_winner(index, src, grp)
            yield ((slice_id, shape.root_code, root), memory.words[(shape.root_code, donor)], copied,
                   f"{shape.name} root {root} of slice {slice_id} copied from entry {donor}")


def level_options(rule_set, hardware, winners):
    seen = set()
    for src, grp, outcome in winners:
        slice_id = outcome.slice_id
        memory = hardware.slices[slice_id]
        path = outcome.slices[slice_id].source
        for depth in range(2, path.depth + 1):
            parent = memory.words[path.reads[depth - 1]]
            nibble = model.SOURCE_TRIE.nibble(src, depth)
            code, row = path.reads[depth]
            for sibling in model.set_bits(parent & 0xFFFF):
                if sibling == nibble or (slice_id, code, row, sibling) in seen:
                    continue
                seen.add((slice_id, code, row, sibling))
                rank = model.popcount(parent & 0xFFFF & ((1 << sibling) - 1))
                sibling_row = (((parent >> 16) & 0x7F) + rank) % model.LEVEL_ROWS
                path_value = model.SOURCE_TRIE.path(src, depth)
                sibling_path = (path_value & ~0xF) | sibling

                def copied(index, src, grp, slice_id=slice_id, depth=depth, path_value=path_value,
                           sibling_path=sibling_path):
                    if index == slice_id and model.SOURCE_TRIE.path(src, depth) == path_value:
                        return rule_set.slice_winner(index, *substitute(model.SOURCE_TRIE, src, grp, depth,
                                                                        sibling_path))
                    return rule_set.slice_winner(index, src, grp)
                yield ((slice_id, code, row), memory.words[(code, sibling_row)], copied,
                       f"{model.memory_name(code)} row {row} of slice {slice_id} copied from sibling row "
                       f"{sibling_row}", (depth, path_value))


def vector_options(rule_set, hardware, winners, rules_per_slice):
    seen = set()
    for src, grp, outcome in winners:
        removed = rule_set.slice_winner(outcome.slice_id, src, grp)
        if removed.grp_len != 32 or removed.number in seen:
            continue
        seen.add(removed.number)
        slice_id = outcome.slice_id
        local = removed.number - slice_id * rules_per_slice
        pointer = outcome.slices[slice_id].group.kept[0]
        code = model.GROUP_TRIE.vector_code(local // 128)
        data = hardware.slices[slice_id].words[(code, pointer)] & ~(1 << (local % 128))

        def cleared(index, src, grp, removed=removed):
            for rule in rule_set.slices[index]:
                if rule is not removed and rule.matches(src, grp):
                    return rule
            return None
        yield ((slice_id, code, pointer), data, cleared,
               f"{model.memory_name(code)} row {pointer} of slice {slice_id} loses rule {removed.number}")


def result_options(rule_set, hardware, winners, rules_per_slice):
    for number in ranked([outcome.rule_number for _, _, outcome in winners]):
        slice_id = number // rules_per_slice
        local = number - slice_id * rules_per_slice
        rule = rule_set.rules[[r.number for r in rule_set.rules].index(number)]
        changed_rule = dataclasses.replace(rule, iif=rule.iif ^ 0x5A5, replication=rule.replication ^ 0xFFFF,
                                           skip_rpf=not rule.skip_rpf)
        row_value = hardware.slices[slice_id].words[(model.RESULT_CODE, local >> 1)]
        shift = 32 * (local & 1)
        data = (row_value & ~(WORD << shift)) | changed_rule.word << shift

        def changed(index, src, grp, rule=rule, changed_rule=changed_rule):
            winner = rule_set.slice_winner(index, src, grp)
            return changed_rule if winner is rule else winner
        yield ((slice_id, model.RESULT_CODE, local >> 1), data, changed,
               f"result row {local >> 1} of slice {slice_id} changes rule {number}")


# The first live write that changes a lookup in each kind, with its requests
def root_write_changes(rule_set, base_set, hardware, sources, groups, slices, rules_per_slice):
    pool_rng = random.Random(2104)
    candidates = [mixed_request(pool_rng, base_set, pool_rng.choice(slices), sources, groups, 0.0, 0.05, 0.0)
                  for _ in range(800)]
    winners = [(src, grp, outcome) for src, grp in candidates for outcome in [hardware.examine(src, grp)]
               if outcome.hit]

    option_lists = [
        root_options(rule_set, hardware, winners, model.SOURCE_TRIE, 2, clear=True),
        root_options(rule_set, hardware, winners, model.GROUP_TRIE, 0),
        root_options(rule_set, hardware, winners, model.SOURCE_TRIE, 5),
        level_options(rule_set, hardware, winners),
        vector_options(rule_set, hardware, winners, rules_per_slice),
        result_options(rule_set, hardware, winners, rules_per_slice),
    ]
    changes = []
    for kind, options in enumerate(option_lists, start=1):
        for change, data, new_winner, note, *extra in options:
            tried = candidates
            if extra:
                depth, path_value = extra[0]
                shift = 32 - model.ROOT_STRIDE - model.LEVEL_STRIDE * depth
                tried = candidates + [(path_value << shift | pool_rng.getrandbits(shift), grp)
                                      for _, grp, _ in winners[:200]]
            chosen = changed_requests(rule_set, tried, new_winner)
            if len(chosen) >= 8:
                break
        else:
            raise AssertionError(f"root_write: no change of kind {kind} is seen by 8 requests")
        changes.append((change, data, chosen, note))
    return changes


# A rule at each half of the result row in every slice, in address space that no other request reaches
def reset_row_rules(rules_per_slice, base_set, row):
    rng = random.Random(3104)
    taken = {rule.number for rule in base_set.rules}
    rules = []
    for slice_id in range(model.SLICES):
        for half in (0, 1):
            number = slice_id * rules_per_slice + 2 * row + half
            require(number not in taken, f"root_write: rule {number} of the reset row is taken")
            source = (RESET_ROW_SOURCE << 24 | slice_id << 16 | half << 8, 24)
            group = (RESET_ROW_GROUP << 24 | slice_id << 16, 16)
            rules.append(make_rule(rng, number, source, group))
    return rules


def case_root_write(rules_per_slice):
    rng = random.Random(1104)
    sources = source_pool(rng, 16)
    groups = group_pool(rng, 12)
    slices = (0, 2, 5, 7)
    base_rules = mixed_rules(rng, rules_per_slice, 12, 4, sources, groups, slices=slices)
    base_set = model.RuleSet(base_rules, rules_per_slice)
    base_hardware = loaded_model(rules_per_slice, flatten(model.build_tables(base_set, rules_per_slice)))
    first = root_write_changes(base_set, base_set, base_hardware, sources, groups, slices, rules_per_slice)[0]
    reset_row = first[0][2]

    # The first live write and its restore come just before the core reset run's resets, so
    # every slice gets rules at both halves of the result row that they name.
    reset_rules = reset_row_rules(rules_per_slice, base_set, reset_row)
    rule_set = model.RuleSet(base_rules + reset_rules, rules_per_slice)
    words = flatten(model.build_tables(rule_set, rules_per_slice))
    hardware = loaded_model(rules_per_slice, words)
    changes = root_write_changes(rule_set, base_set, hardware, sources, groups, slices, rules_per_slice)
    require(changes[0][0] == first[0] and changes[0][1] == first[1], "root_write: the first live write moved")

    actions = [Mark(1)] + mixed_lookups(rng, base_set, 80, sources, groups)
    reset_rng = random.Random(4104)
    for rule in reset_rules:
        src = fill(reset_rng, rule.src, rule.src_len)
        grp = fill(reset_rng, rule.grp, rule.grp_len)
        answer = reference(rule_set, src, grp)
        require(answer == (rule.number, rule.word), f"root_write: reset row rule {rule.number} does not win")
        actions.append(Lookup(src, grp, choose_iif(reset_rng, answer), answer))

    notes = []
    for phase, (change, data, chosen, note) in enumerate(changes, start=2):
        actions.append(Mark(phase))
        actions += live_group(rng, hardware, change, data, chosen)
        notes.append(f"{note} ({len(chosen)} distinct requests)")
    actions.append(Mark(len(changes) + 2))
    actions += mixed_lookups(rng, base_set, 40, sources, groups)

    # A write to an absent code, which leaves its row and data in every slice's write register
    slice_id, code, row = first[0]
    spare = reset_rng.getrandbits(128)
    restored = hardware.slices[slice_id].words[(code, row)]
    for data in (spare, first[1], restored):
        for rule in reset_rules:
            half = rule.number & 1
            require((data >> (32 * half)) & WORD != rule.word,
                    f"root_write: data {data:x} leaves rule {rule.number} of the reset row unchanged")
    actions.append(Write(OP_RESET_WRITE, RESET_WRITE_SLICE, RESET_WRITE_CODE, reset_row, spare))
    notes = ["live writes: " + "; ".join(notes),
             f"result row {reset_row} of every slice: rules " + ", ".join(str(rule.number) for rule in reset_rules)]
    return Case("root_write", len(rule_set.rules), words, actions, notes=notes)


# CASE: ABSENT

def absent_rules(rng, slice_id, rules_per_slice, octets, group_octet, any_source_group):
    pairs = []
    for index, octet in enumerate(octets):
        source = (octet << 24 | (17 * index + 3) << 16 | (29 * index + 5) << 8 | 7 + index, 32)
        group = (group_octet << 24 | (16 * index + 1) << 16 | (31 * index + 2) << 8 | 9 + index, 32)
        pairs.append((source, group))
        pairs.append(((source[0] & 0xFFFF0000, 16), group))
    pairs.append(((octets[0] << 24, 8), (group_octet << 24, 8)))
    pairs.append(((0, 0), (any_source_group, 16)))
    indices = sorted(rng.sample(range(rules_per_slice), len(pairs)))
    return [make_rule(rng, slice_id * rules_per_slice + index, source, group)
            for index, (source, group) in zip(indices, pairs)]


def case_absent(rules_per_slice):
    rng = random.Random(1105)
    designs = [(2, (10, 45, 192), 239, 0xE3330000), (5, (172, 100, 198), 232, 0xE4440000)]
    rules = []
    requests = []
    for slice_id, octets, group_octet, any_source_group in designs:
        slice_rules = absent_rules(rng, slice_id, rules_per_slice, octets, group_octet, any_source_group)
        rules += slice_rules
        for rule in slice_rules:
            for _ in range(3):
                requests.append((fill(rng, rule.src, rule.src_len) if rule.src_len else
                                 fill(rng, octets[1] << 24, 8), fill(rng, rule.grp, rule.grp_len)))
    rule_set = model.RuleSet(rules, rules_per_slice)
    words = flatten(model.build_tables(rule_set, rules_per_slice, level_origin=model.LEVEL_ROWS - 1))
    rng.shuffle(requests)
    lookups = []
    for src, grp in requests:
        answer = reference(rule_set, src, grp)
        lookups.append(Lookup(src, grp, choose_iif(rng, answer), answer))

    # Words read by the lookups, the rows an aliased write could hit
    probe = loaded_model(rules_per_slice, words, strict=False)
    read = set()
    baseline = []
    for lookup in lookups:
        outcome = probe.examine(lookup.src, lookup.grp)
        baseline.append(outcome.data)
        for slice_id, answer in enumerate(outcome.slices):
            read.update((slice_id, code, row) for code, row in answer.reads)

    def harmful_data(slice_id, code, row):
        memory = probe.slices[slice_id]
        current = memory.words[(code, row)]
        width = model.memory_width(code)
        found = None
        for data in (0, ~current & ((1 << width) - 1), (1 << width) - 1):
            memory.write(code, row, data)
            changed = any(probe.examine(lookup.src, lookup.grp).data != expected
                          for lookup, expected in zip(lookups, baseline))
            memory.write(code, row, current)
            if changed:
                found = data
                break
        return found

    vectors = model.vector_count(rules_per_slice)
    absent_codes = [13, 14, 15] + list(range(25, 31))
    absent_codes += [16 + index for index in range(vectors, 4)] + [20 + index for index in range(vectors, 4)]
    writes = []
    harmful = 0
    for slice_id in range(model.SLICES):
        for code in absent_codes:
            target = None
            for bit in range(5):
                alias = code & ~(1 << bit)
                if alias != code and probe.slices[slice_id].present(alias, 0):
                    rows = sorted(row for s, c, row in read if s == slice_id and c == alias)
                    if rows:
                        target = (alias, rows[0])
                        break
            data = rng.getrandbits(model.memory_width(code))
            row = 0
            if target:
                row = target[1]
                found = harmful_data(slice_id, *target)
                if found is not None:
                    data = found
                    harmful += 1
            writes.append(Write(OP_WRITE, slice_id, code, row, data & ((1 << 128) - 1)))
    for slice_id, _, _, _ in designs:
        for code in range(2, 13):
            for row in (128, 255):
                alias = row & 0x7F
                require((slice_id, code, alias) in read, f"{model.memory_name(code)} row {alias} of slice "
                        f"{slice_id} is not read by the lookups")
                found = harmful_data(slice_id, code, alias)
                require(found is not None, f"no harmful data for {model.memory_name(code)} row {alias} "
                        f"of slice {slice_id}")
                harmful += 1
                writes.append(Write(OP_WRITE, slice_id, code, row, found))

    actions = [Mark(1)] + lookups + [Mark(2)] + writes + [Mark(3)] + copy.deepcopy(lookups)

    def check(outcomes):
        half = len(outcomes) // 2
        untagged = ~(0xFF << 48)
        first = [outcome.data & untagged for _, outcome in outcomes[:half]]
        second = [outcome.data & untagged for _, outcome in outcomes[half:]]
        require(first == second, "absent writes changed a lookup")
        return [f"{len(writes)} absent writes, {harmful} of them aimed at a live word with data that would "
                f"change a lookup if the address were decoded short"]

    return Case("absent", len(rules), words, actions, check)


# CASE: WORKLOAD

def case_workload(rules_per_slice):
    rng = random.Random(1106)
    sources = source_pool(rng, 20)
    groups = group_pool(rng, 16)
    rules = mixed_rules(rng, rules_per_slice, 20, 6, sources, groups)
    rule_set = model.RuleSet(rules, rules_per_slice)
    actions = [Mark(1), RefreshPool(96), Mark(2)]
    actions += mixed_lookups(rng, rule_set, 3200, sources, groups, miss_share=0.12)

    def check(outcomes):
        require_every_slice_hit(outcomes, 100)
        return []

    return Case("workload", len(rules), flatten(model.build_tables(rule_set, rules_per_slice)), actions, check)


# FAULT COVER
# Single stuck bits in the rank adders of every trie level and in the first-set-bit tree of every vector word,
# applied to the hardware model. A fault counts as found when some request's answer in the faulty slice changes
# with unwritten rows read as zeros and again as ones, and no lower slice hits for that request.

RANK_SIGNALS = (("counted", 16, 1), ("pair", 8, 2), ("quad", 4, 3), ("kept", 4, 3), ("low", 1, 4),
                ("high", 1, 4), ("rank", 1, 5), ("carry", 1, 1), ("partial", 1, 7), ("address", 1, 7))
HEADER_CHILD_FAULTS = [("child_set", quad, 0, 1) for quad in range(4)]
RANK_CONSTANT_ZERO = {("counted", 15, 0), ("pair", 7, 1), ("quad", 3, 2), ("kept", 3, 2), ("high", 0, 3),
                      ("rank", 0, 4)}


# Level address as the level logic forms it, with one bit stuck, the level-1 child test inverted, or that
# test stuck at 1 for one group of four nibbles
def faulty_row(fault, first, parent, nibble):
    def tap(name, index, value, width):
        if fault and fault[0] == name and fault[1] == index:
            value = (value & ~(1 << fault[2])) | fault[3] << fault[2]
        return value & ((1 << width) - 1)

    bitmap = parent & 0xFFFF
    base = (parent >> 16) & 0x7F
    child = (bitmap >> nibble) & 1
    marked = int(first and bool((parent >> 23) & 1))
    counted = [tap("counted", bit, (bitmap >> bit) & int(bit < nibble), 1) for bit in range(16)]
    pairs = [tap("pair", pair, counted[2 * pair] + counted[2 * pair + 1], 2) for pair in range(8)]
    quads = [tap("quad", quad, pairs[2 * quad] + pairs[2 * quad + 1], 3) for quad in range(4)]
    cleared = bool(child) if fault and fault[0] == "child" else not child
    stuck = fault[1] if fault and fault[0] == "child_set" else None
    kept = [tap("kept", quad, 0 if cleared and quad != stuck else quads[quad], 3) if first else quads[quad]
            for quad in range(4)]
    low = tap("low", 0, kept[0] + kept[1], 4)
    high = tap("high", 0, kept[2] + kept[3], 4)
    rank = tap("rank", 0, low + high, 5)
    carry = tap("carry", 0, marked & child, 1)
    partial = tap("partial", 0, base + rank, 7)
    return tap("address", 0, partial + carry, 7)


def rank_faults(first):
    faults = [("child", 0, 0, 0)] if first else []
    for name, count, width in RANK_SIGNALS:
        if not first and name == "kept":
            continue
        for index in range(count):
            for bit in range(width):
                for stuck in (0, 1):
                    if stuck == 0 and ((name, index, bit) in RANK_CONSTANT_ZERO or (name == "carry" and not first)):
                        continue
                    faults.append((name, index, bit, stuck))
    return faults


class RecordingMemory(model.SliceMemory):
    def __init__(self, rules_per_slice, words):
        super().__init__(rules_per_slice)
        self.words = words
        self.calls = []

    def level_row(self, shape, level, parent, nibble):
        row = super().level_row(shape, level, parent, nibble)
        self.calls.append((shape.name, level, parent, nibble, row))
        return row


class RankFaultMemory(model.SliceMemory):
    def __init__(self, rules_per_slice, words, fill, place, fault):
        super().__init__(rules_per_slice, strict=False, fill=fill)
        self.words = words
        self.place = place
        self.fault = fault

    def level_row(self, shape, level, parent, nibble):
        if (shape.name, level) == self.place:
            return faulty_row(self.fault, level == 1, parent, nibble)
        return super().level_row(shape, level, parent, nibble)


def first_set_tree(word):
    found = [[(word >> (2 * node)) & 3 != 0 for node in range(64)]]
    index = [[0 if (word >> (2 * node)) & 1 else 1 for node in range(64)]]
    for step in range(1, 7):
        below_found, below_index = found[-1], index[-1]
        found.append([below_found[2 * node] or below_found[2 * node + 1] for node in range(64 >> step)])
        index.append([below_index[2 * node] if below_found[2 * node] else below_index[2 * node + 1] | 1 << step
                      for node in range(64 >> step)])
    return found, index


def first_set_faulty(tree, fault):
    found, index = tree
    step, node, name, bit, stuck = fault
    node_found, node_index = found[step][node], index[step][node]
    if name == "found":
        node_found = bool(stuck)
    else:
        node_index = (node_index & ~(1 << bit)) | stuck << bit
    while step < 6:
        faulty = (node_found, node_index)
        sibling = (found[step][node ^ 1], index[step][node ^ 1])
        (low_found, low_index), (high_found, high_index) = (faulty, sibling) if node % 2 == 0 else (sibling, faulty)
        step += 1
        node //= 2
        node_found = low_found or high_found
        node_index = low_index if low_found else high_index | 1 << step
    return node_found, node_index


def first_set_faults():
    faults = []
    for step in range(7):
        for node in range(64 >> step):
            faults += [(step, node, "found", 0, stuck) for stuck in (0, 1)]
            # Above the node's own bits an index bit is 0, and one that the upper-child OR sets anyway is left out.
            for bit in range(7):
                upper = bit > step and (node >> (bit - 1 - step)) & 1
                faults += [(step, node, "index", bit, stuck) for stuck in (0, 1) if (stuck or bit <= step) and not
                           (stuck and upper)]
    return faults


FIRST_SET_MISSED = {}


def first_set_missed(words):
    key = frozenset(words)
    memo = FIRST_SET_MISSED
    if key not in memo:
        trees = [(first_set_tree(word), bool(word), (word & -word).bit_length() - 1) for word in key]
        missed = []
        for fault in first_set_faults():
            for tree, found, first in trees:
                faulty_found, faulty_index = first_set_faulty(tree, fault)
                if faulty_found != found or (found and faulty_index != first):
                    break
            else:
                missed.append(fault)
        memo[key] = missed
    return memo[key]


def fault_cover(rules_per_slice, words, requests):
    requests = sorted(set(requests))
    hardware = loaded_model(rules_per_slice, words)
    good = [hardware.examine(src, grp) for src, grp in requests]
    rank_total = rank_missed = first_total = first_missed = 0
    missed_places = []
    for slice_id in range(model.SLICES):
        memory = RecordingMemory(rules_per_slice, hardware.slices[slice_id].words)
        visible = [number for number, outcome in enumerate(good)
                   if not any(answer.hit for answer in outcome.slices[:slice_id])]

        # Rank adders: requests grouped by the parent word and nibble seen at each level
        patterns = {}
        for number in visible:
            memory.calls = []
            memory.lookup(*requests[number])
            for shape_name, level, parent, nibble, row in memory.calls:
                patterns.setdefault((shape_name, level), {}).setdefault((parent, nibble, row), []).append(number)
        for shape in model.TRIES:
            for level in range(1, shape.levels + 1):
                place = (shape.name, level)
                seen = patterns.get(place, {})
                for fault in rank_faults(level == 1):
                    rank_total += 1
                    if not rank_fault_found(rules_per_slice, hardware, slice_id, place, fault, seen, requests, good):
                        rank_missed += 1
                        missed_places.append(f"slice {slice_id} {shape.name} level {level} {fault}")

        # First set bit: the words in which the slice's winner is decided
        deciding = [set() for _ in range(model.vector_count(rules_per_slice))]
        for number in visible:
            answer = good[number].slices[slice_id]
            for index in answer.vectors_read:
                deciding[index].add(answer.words[index])
                if answer.words[index]:
                    break
        for index, observed in enumerate(deciding):
            missed = first_set_missed(observed)
            first_total += len(first_set_faults())
            first_missed += len(missed)
            missed_places += [f"slice {slice_id} vector {index} {fault}" for fault in missed[:4]]
    require(not rank_missed and not first_missed,
            f"dense: faults not found: {rank_missed} rank, {first_missed} first set bit: "
            + "; ".join(missed_places[:20]))
    return [f"rank adder faults found {rank_total - rank_missed} of {rank_total}, first-set-bit faults found "
            f"{first_total - first_missed} of {first_total}, in every level and vector word of every slice"]


def rank_fault_found(rules_per_slice, hardware, slice_id, place, fault, seen, requests, good):
    first = place[1] == 1
    memories = [RankFaultMemory(rules_per_slice, hardware.slices[slice_id].words, fill, place, fault)
                for fill in (0, (1 << 128) - 1)]
    for (parent, nibble, row), numbers in seen.items():
        if faulty_row(fault, first, parent, nibble) == row:
            continue
        for number in numbers:
            expected = good[number].slices[slice_id]
            if all((answer.local_index, answer.word) != (expected.local_index, expected.word)
                   for answer in (memory.lookup(*requests[number]) for memory in memories)):
                return True
    return False


# CASE: DENSE

DENSE_SOURCE_ROOTS = tuple(0x31 + 0x17 * slice_id for slice_id in range(model.SLICES))
DENSE_GROUP_ROOT = 0xA6
DENSE_CHAINS = {"source": (6, 11, 2, 15, 9), "group": (13, 4, 10, 7)}    # nibble that goes one level down
DENSE_MARKED_CHILD = 5          # the one child of each trie's marked root
DENSE_ZERO_LOOKUPS = 2
DENSE_LIVE_SLICES = (0, 5)
DENSE_LIVE_LOOKUPS = 32
DENSE_BESIDE_LOOKUPS = 8


# Every child of a chain of full nodes, one full node for each level, except the chain's own nodes
def dense_nodes(shape, root):
    chain = DENSE_CHAINS[shape.name]
    leaves = []
    path = root
    for level in range(1, shape.levels + 1):
        for nibble in range(16):
            if level == shape.levels or nibble != chain[level - 1]:
                leaves.append((level, path << model.LEVEL_STRIDE | nibble))
        if level < shape.levels:
            path = path << model.LEVEL_STRIDE | chain[level - 1]
    return leaves


def chain_path(shape, root, level):
    path = root
    for nibble in DENSE_CHAINS[shape.name][:level]:
        path = path << model.LEVEL_STRIDE | nibble
    return path


def node_prefix(shape, level, path):
    bits = model.ROOT_STRIDE + model.LEVEL_STRIDE * level
    if shape is model.GROUP_TRIE:
        return 0xE0000000 | path << (shape.key_width - bits), bits + 4
    return path << (shape.key_width - bits), bits


def dense_request(rng, src, src_len, grp, grp_len):
    src = fill(rng, src, src_len)
    grp = fill(rng, grp, grp_len)

    # A request for a marked root itself reads its header, at a nibble above the root's child
    if src_len == model.ROOT_STRIDE:
        src = (src & ~(0xF << 20)) | rng.randrange(DENSE_MARKED_CHILD + 1, 16) << 20
    if grp_len == model.ROOT_STRIDE + 4:
        grp = (grp & ~(0xF << 16)) | rng.randrange(DENSE_MARKED_CHILD + 1, 16) << 16
    if rng.random() < 0.1:
        grp = (grp & model.GROUP_KEY_MASK) | rng.getrandbits(4) << 28
    return src, grp


def dense_slice(rng, slice_id, rules_per_slice):
    vectors = model.vector_count(rules_per_slice)
    sources = dense_nodes(model.SOURCE_TRIE, DENSE_SOURCE_ROOTS[slice_id])
    groups = dense_nodes(model.GROUP_TRIE, DENSE_GROUP_ROOT)
    rng.shuffle(sources)
    rng.shuffle(groups)

    # A marked root with one child in each trie, their rules kept in separate vector words so that no pair of
    # them shares a word and each still wins alone
    marked_source = DENSE_SOURCE_ROOTS[slice_id] + 1
    marked_group = DENSE_GROUP_ROOT + 1
    marked_sources = [(0, marked_source), (1, marked_source << 4 | DENSE_MARKED_CHILD)]
    marked_groups = [(0, marked_group), (1, marked_group << 4 | DENSE_MARKED_CHILD)]
    word_sources = [sources[word::vectors] for word in range(vectors)]
    word_groups = [groups[word::vectors] for word in range(vectors)]
    for position, node in enumerate(marked_sources + marked_groups):
        (word_sources if position < 2 else word_groups)[position % vectors].append(node)
    apart = {(source, group) for source in marked_sources for group in marked_groups}
    rules = []
    unused = []

    # One rule for each pair chosen among the source and group nodes of one vector word
    for word in range(vectors):
        sources, groups = word_sources[word], word_groups[word]
        pairs = [(sources[index % len(sources)], groups[index % len(groups)])
                 for index in range(max(len(sources), len(groups)))]
        require(not set(pairs) & apart, "dense: marked root nodes paired in one word")
        taken = set(pairs) | apart
        others = [(source, group) for source in sources for group in groups if (source, group) not in taken]
        rng.shuffle(others)
        count = model.VECTOR_BITS - len(pairs)
        pairs += others[:count]
        unused.append(others[count:])
        positions = rng.sample(range(model.VECTOR_BITS), model.VECTOR_BITS)
        for position, (source, group) in zip(positions, pairs):
            number = slice_id * rules_per_slice + model.VECTOR_BITS * word + position
            rules.append(make_rule(rng, number, node_prefix(model.SOURCE_TRIE, *source),
                                   node_prefix(model.GROUP_TRIE, *group)))
    return rules, unused


def dense_live_options(rng, rule_set, hardware, slice_id, rules_per_slice):
    memory = hardware.slices[slice_id]
    own = rule_set.slices[slice_id]
    answers = {rule: hardware.examine(*dense_request(rng, rule.src, rule.src_len, rule.grp, rule.grp_len))
               .slices[slice_id] for rule in own}

    def without(removed):
        def winner(index, src, grp):
            first = rule_set.slice_winner(index, src, grp)
            if index != slice_id or first not in removed:
                return first
            return next((rule for rule in rule_set.slices[index] if rule.matches(src, grp) and rule not in removed),
                        None)
        return winner

    def path_of(answer, shape):
        return answer.group if shape is model.GROUP_TRIE else answer.source

    # Roots cleared
    for shape in model.TRIES:
        root = DENSE_GROUP_ROOT if shape is model.GROUP_TRIE else DENSE_SOURCE_ROOTS[slice_id]
        yield ((slice_id, shape.root_code, root), 0, without(set(own)),
               f"{shape.name} root {root} of slice {slice_id} cleared", own)

    # Each level: the full node, or at the last level a node with rules, takes a sibling's word
    for shape in model.TRIES:
        root = DENSE_GROUP_ROOT if shape is model.GROUP_TRIE else DENSE_SOURCE_ROOTS[slice_id]
        chain = DENSE_CHAINS[shape.name]
        for level in range(1, shape.levels + 1):
            parent = chain_path(shape, root, level - 1)
            nibbles = [nibble for nibble in range(16) if level == shape.levels or nibble != chain[level - 1]]
            target = parent << model.LEVEL_STRIDE | (chain[level - 1] if level < shape.levels else rng.choice(nibbles))
            sibling = parent << model.LEVEL_STRIDE | rng.choice([nibble for nibble in nibbles
                                                                  if nibble != target & 0xF])
            below = [rule for rule in own if shape.path(shape.key(rule.src, rule.grp), level) == target
                     and rule.prefix(shape)[1] >= model.ROOT_STRIDE + model.LEVEL_STRIDE * level]
            beside = [rule for rule in own if shape.path(shape.key(rule.src, rule.grp), level) == sibling
                      and rule.prefix(shape)[1] >= model.ROOT_STRIDE + model.LEVEL_STRIDE * level]
            require(below and beside, f"dense: no rules below {shape.name} level {level} nodes of slice {slice_id}")
            change = path_of(answers[below[0]], shape).reads[level]
            donor = path_of(answers[beside[0]], shape).reads[level]

            def moved(index, src, grp, shape=shape, level=level, target=target, sibling=sibling):
                if index == slice_id and shape.path(shape.key(src, grp), level) == target:
                    return rule_set.slice_winner(index, *substitute(shape, src, grp, level, sibling))
                return rule_set.slice_winner(index, src, grp)
            yield ((slice_id, *change), memory.words[donor], moved,
                   f"{model.memory_name(change[0])} row {change[1]} of slice {slice_id} takes the word of "
                   f"row {donor[1]}", below)

    # Each vector SRAM of both tries loses some rules of one node
    for index in range(model.vector_count(rules_per_slice)):
        for shape in model.TRIES:
            nodes = {}
            for rule in own:
                nodes.setdefault(rule.prefix(shape), []).append(rule)
            chosen = rng.choice([node_rules for node_rules in nodes.values() if len(node_rules) >= 2
                                 and (node_rules[0].number % rules_per_slice) // model.VECTOR_BITS == index])
            removed = set(rng.sample(chosen, (len(chosen) + 1) // 2))
            pointer = path_of(answers[chosen[0]], shape).kept[0]
            code = shape.vector_code(index)
            data = memory.words[(code, pointer)]
            for rule in removed:
                data &= ~(1 << (rule.number % model.VECTOR_BITS))
            yield ((slice_id, code, pointer), data, without(removed),
                   f"{model.memory_name(code)} row {pointer} of slice {slice_id} loses {len(removed)} rules", chosen)

    # Result row with both rules changed
    row = rng.randrange(rules_per_slice // 2)
    pair = [rule for rule in own if (rule.number % rules_per_slice) >> 1 == row]
    changed = {rule: dataclasses.replace(rule, iif=rule.iif ^ 0x5A5, replication=rule.replication ^ 0xFFFF,
                                         skip_rpf=not rule.skip_rpf) for rule in pair}
    data = 0
    for rule in pair:
        data |= changed[rule].word << (32 * (rule.number & 1))

    def rewritten(index, src, grp):
        winner = rule_set.slice_winner(index, src, grp)
        return changed.get(winner, winner) if index == slice_id else winner
    yield ((slice_id, model.RESULT_CODE, row), data, rewritten,
           f"result row {row} of slice {slice_id} changes rules {pair[0].number} and {pair[1].number}", pair)


# Every read of the memory gets the written row, as from the lookup/write mux when a write meets a lookup
class CollidingMemory(model.SliceMemory):
    def __init__(self, rules_per_slice, words, code, row):
        super().__init__(rules_per_slice)
        self.words = words
        self.code = code
        self.row = row

    def read(self, code, row, reads):
        return super().read(code, self.row if code == self.code else row, reads)


# Requests that read another row of the written memory and whose answer changes when they get the written row
def beside_requests(rng, rule_set, hardware, change, requests, count=DENSE_BESIDE_LOOKUPS):
    slice_id, code, row = change
    memory = hardware.slices[slice_id]
    colliding = CollidingMemory(memory.rules_per_slice, memory.words, code, row)
    pool = list(requests)
    rng.shuffle(pool)
    chosen = []
    for src, grp in pool:
        outcome = hardware.examine(src, grp)
        answer = outcome.slices[slice_id]
        rows = {read_row for read_code, read_row in answer.reads if read_code == code}
        if not rows or row in rows or any(other.hit for other in outcome.slices[:slice_id]):
            continue
        served = colliding.lookup(src, grp)
        if (served.local_index, served.word) != (answer.local_index, answer.word):
            chosen.append((src, grp, reference(rule_set, src, grp)))
            if len(chosen) == count:
                break
    require(len(chosen) >= 4, f"dense: {len(chosen)} requests beside the live write to {change}")
    return chosen


def case_dense(rules_per_slice):
    rng = random.Random(1108)
    rules = []
    unused = []
    for slice_id in range(model.SLICES):
        slice_rules, slice_unused = dense_slice(rng, slice_id, rules_per_slice)
        rules += slice_rules
        unused.append(slice_unused)
    rule_set = model.RuleSet(rules, rules_per_slice)

    # Level blocks start near the top row and wrap, so that the level address adders carry out
    words = flatten([model.build_slice(rule_set.slot_rules(slice_id), rules_per_slice, level_origin=114 + slice_id)
                     for slice_id in range(model.SLICES)])
    hardware = loaded_model(rules_per_slice, words)

    # Every rule wins once; a few requests read a vector word that holds no match
    requests = [dense_request(rng, rule.src, rule.src_len, rule.grp, rule.grp_len) for rule in rule_set.rules]
    for slice_id, slice_unused in enumerate(unused):
        for word_unused in slice_unused:
            found = 0
            for source, group in word_unused:
                src, grp = dense_request(rng, *node_prefix(model.SOURCE_TRIE, *source),
                                         *node_prefix(model.GROUP_TRIE, *group))
                answer = hardware.examine(src, grp).slices[slice_id]
                if answer.vectors_read and not answer.hit:
                    requests.append((src, grp))
                    found += 1
                    if found == DENSE_ZERO_LOOKUPS:
                        break
            require(found == DENSE_ZERO_LOOKUPS, f"dense: slice {slice_id} has too few reads of an empty word")
    rng.shuffle(requests)

    # RPF passes alternate with failures in one bit of the interface, each bit in turn
    actions = [Mark(1)]
    turn = 0
    for src, grp in requests:
        answer = reference(rule_set, src, grp)
        iif = rng.getrandbits(12)
        if answer is not None and not (answer[1] >> 28) & 1:
            iif = answer[1] & 0xFFF
            if turn % 2:
                iif ^= 1 << (turn // 2 % 12)
            turn += 1
        actions.append(Lookup(src, grp, iif, answer))
    winners = {answer[0] for answer in (action.reference for action in actions[1:]) if answer}
    require(winners == {rule.number for rule in rule_set.rules}, "dense: some rule never wins")

    # Live writes to every memory of the live slices
    notes = []
    phase = 2
    for slice_id in DENSE_LIVE_SLICES:
        for change, data, new_winner, note, affected in dense_live_options(rng, rule_set, hardware, slice_id,
                                                                         rules_per_slice):
            candidates = [dense_request(rng, rule.src, rule.src_len, rule.grp, rule.grp_len)
                          for rule in affected[:40] for _ in range(max(4, 48 // len(affected)))]
            chosen = changed_requests(rule_set, candidates, new_winner)
            require(len(chosen) >= 8, f"dense: {note} is seen by {len(chosen)} distinct requests")
            beside = beside_requests(rng, rule_set, hardware, change, requests)
            actions.append(Mark(phase))
            actions += live_group(rng, hardware, change, data, chosen, DENSE_LIVE_LOOKUPS, beside)
            notes.append(note)
            phase += 1

    def check(outcomes):
        checked = [(action, outcome) for action, outcome in outcomes if outcome.hit and not (outcome.word >> 28) & 1]
        failed_bits = {(action.iif ^ outcome.word) & 0xFFF for action, outcome in checked}
        require(0 in failed_bits and all(1 << bit in failed_bits for bit in range(12)),
                "dense: RPF passes and single-bit failures are not all present")
        requests = [(action.src, action.grp) for action, _ in outcomes]
        return ([f"{len(notes)} live writes, one to every memory of slices "
                 + " and ".join(str(slice_id) for slice_id in DENSE_LIVE_SLICES)]
                + fault_cover(rules_per_slice, words, requests))

    return Case("dense", len(rules), words, actions, check)


# CASE: RESET

def case_reset(rules_per_slice):
    rng = random.Random(1107)
    sources = source_pool(rng, 8)
    groups = group_pool(rng, 7)
    rules = mixed_rules(rng, rules_per_slice, 6, 2, sources, groups)
    rule_set = model.RuleSet(rules, rules_per_slice)
    actions = [Mark(1)] + mixed_lookups(rng, rule_set, 200, sources, groups)

    def check(outcomes):
        require_every_slice_hit(outcomes, 3)
        return []

    return Case("reset", len(rules), flatten(model.build_tables(rule_set, rules_per_slice)), actions, check)


CASES = [case_lookup, case_fallback, case_gating, case_root_write, case_absent, case_workload, case_reset,
         case_dense]


# EMISSION

def words_read(case, rules_per_slice):
    hardware = loaded_model(rules_per_slice, case.tables)
    read = set()
    for action in case.actions:
        if isinstance(action, (Lookup, Lookup2, Beside)):
            for slice_id, answer in enumerate(hardware.examine(action.src, action.grp).slices):
                read.update((slice_id, code, row) for code, row in answer.reads)
        elif isinstance(action, Write):
            hardware.slices[action.slice_id].write(action.code, action.row, action.data)
    return read


def request_field(src, grp, iif, tag):
    return src << 52 | grp << 20 | iif << 8 | tag


def write_record(op, slice_id, code, row, data):
    address, data = model.encode_write(slice_id, code, row, data)
    return op << 252 | address << 128 | data


def refresh_choice(rng, written, count):
    by_code = {}
    for key in sorted(written):
        by_code.setdefault(key[1], []).append(key)
    chosen = [rng.choice(keys) for code, keys in sorted(by_code.items())]
    remaining = sorted(set(written) - set(chosen))
    chosen += rng.sample(remaining, count - len(chosen))
    classes = {model.memory_class(code) for _, code, _ in chosen}
    require(classes == {"root", "level", "vector", "result"}, f"refresh pool covers only {sorted(classes)}")
    return chosen


class Tally:
    def __init__(self):
        self.counts = {name: 0 for name in ("records", "writes", "live_writes", "refreshes", "lookups", "lookup2s",
                                            "besides", "hits", "misses", "rpf_passed", "rpf_failed", "rpf_skipped",
                                            "dropped")}
        self.slice_hits = [0] * model.SLICES

    def result(self, data, slice_id):
        fields = model.unpack_result(data)
        if not fields["hit"]:
            self.counts["misses"] += 1
            return
        self.counts["hits"] += 1
        self.slice_hits[slice_id] += 1
        if not fields["forward"] and not fields["failed"]:
            self.counts["dropped"] += 1
        elif not fields["checked"]:
            self.counts["rpf_skipped"] += 1
        elif fields["failed"]:
            self.counts["rpf_failed"] += 1
        else:
            self.counts["rpf_passed"] += 1


def emit(case, rules_per_slice, revision="base"):
    rng = random.Random(len(case.name) * 7919 + rules_per_slice)
    written = sorted(words_read(case, rules_per_slice))
    hardware = model.HardwareModel(rules_per_slice, revision=revision)
    tally = Tally()
    records = []
    for slice_id, code, row in written:
        data = case.tables[(slice_id, code, row)]
        hardware.slices[slice_id].write(code, row, data)
        records.append(write_record(OP_WRITE, slice_id, code, row, data))
    tally.counts["writes"] += len(written)

    outcomes = []
    before_model = None
    tag = 0
    for action in case.actions:
        if isinstance(action, Lookup):
            outcome = hardware.examine(action.src, action.grp, action.iif, tag)
            got = outcome_answer(outcome)
            if action.lost:
                require(got != action.reference, f"{case.name}: false summary did not lose the hit")
            else:
                require(got == action.reference,
                        f"{case.name}: hardware model {got} differs from reference {action.reference} "
                        f"for src {action.src:08x} grp {action.grp:08x}")
            records.append(OP_LOOKUP << 252 | request_field(action.src, action.grp, action.iif, tag) << 56
                           | outcome.data)
            tally.counts["lookups"] += 1
            tally.result(outcome.data, outcome.slice_id)
            outcomes.append((action, outcome))
            tag = (tag + 1) & 0xFF
        elif isinstance(action, Lookup2):
            before = before_model.examine(action.src, action.grp, action.iif, tag)
            after = hardware.examine(action.src, action.grp, action.iif, tag)
            require(outcome_answer(before) == action.before and outcome_answer(after) == action.after,
                    f"{case.name}: live write expectation differs from reference for src {action.src:08x}")
            require(before.data != after.data, f"{case.name}: live write leaves a LOOKUP2 unchanged")
            records.append(OP_LOOKUP2 << 252 | before.data << 196
                           | request_field(action.src, action.grp, action.iif, tag) << 56 | after.data)
            tally.counts["lookup2s"] += 1
            tag = (tag + 1) & 0xFF
        elif isinstance(action, Beside):
            before = before_model.examine(action.src, action.grp, action.iif, tag)
            after = hardware.examine(action.src, action.grp, action.iif, tag)
            require(outcome_answer(after) == action.reference and before.data == after.data,
                    f"{case.name}: lookup beside a live write differs from reference or changes")
            records.append(OP_BESIDE << 252 | request_field(action.src, action.grp, action.iif, tag) << 56
                           | after.data)
            tally.counts["besides"] += 1
            tag = (tag + 1) & 0xFF
        elif isinstance(action, Write):
            if action.op == OP_LIVE_WRITE:
                before_model = model.HardwareModel(rules_per_slice, revision=revision)
                for kept, memory in zip(before_model.slices, hardware.slices):
                    kept.words = dict(memory.words)
                tally.counts["live_writes"] += 1
            elif action.op == OP_RESET_WRITE:
                require(not hardware.slices[action.slice_id].present(action.code, action.row),
                        f"{case.name}: the write kept for core resets names a present word")
                tally.counts["writes"] += 1
            else:
                tally.counts["writes"] += 1
            hardware.slices[action.slice_id].write(action.code, action.row, action.data)
            records.append(write_record(action.op, action.slice_id, action.code, action.row, action.data))
        elif isinstance(action, RefreshPool):
            for slice_id, code, row in refresh_choice(rng, written, action.count):
                data = hardware.slices[slice_id].words[(code, row)]
                require(hardware.slices[slice_id].write(code, row, data), "refresh of an absent word")
                records.append(write_record(OP_REFRESH, slice_id, code, row, data))
                tally.counts["refreshes"] += 1
        elif isinstance(action, Mark):
            records.append(OP_MARK << 252 | action.phase)
    records.append(OP_END << 252)
    tally.counts["records"] = len(records)
    require(len(records) <= CASE_DEPTH, f"{case.name}: {len(records)} records, the bench holds {CASE_DEPTH}")
    notes = list(case.notes)
    if case.check:
        notes += case.check(outcomes)
    return records, tally, notes


def write_case(path, case, rules_per_slice, records, tally, revision="base"):
    counts = tally.counts
    options = f"--rules-per-slice {rules_per_slice}" + (f" --revision {revision}" if revision != "base" else "")
    lines = [
        "// Generated by model/gen_cases.py. Do not edit.",
        f"// Regenerate from the repository root with python3 model/gen_cases.py {options}",
        f"// Case {case.name} for RULES_PER_SLICE = {rules_per_slice} with {case.rule_count} rules and "
        f"{counts['records']} records ({counts['writes']} writes, {counts['live_writes']} live writes, "
        f"{counts['refreshes']} refreshes, {counts['lookups']} lookups, {counts['lookup2s']} lookup pairs"
        + (f", {counts['besides']} lookups beside live writes)" if counts["besides"] else ")"),
    ]
    lines += [f"{record:064x}" for record in records]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Write the Cashel-MRL testbench cases, checked against the rule-level reference.")
    parser.add_argument("--rules-per-slice", type=int, default=512, choices=model.RULES_PER_SLICE_CHOICES)
    parser.add_argument("--out-dir", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names to write (default all)")
    parser.add_argument("--revision", default="base", choices=model.REVISIONS,
                        help="revision whose results the cases expect (default base)")
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)
    columns = ("records", "writes", "live_writes", "refreshes", "lookups", "lookup2s", "besides",
               "hits", "misses", "rpf_passed", "rpf_failed", "rpf_skipped", "dropped")
    print(f"RULES_PER_SLICE {arguments.rules_per_slice}")
    print(f"{'case':<11}{'rules':>6}" + "".join(f"{column:>12}" for column in columns) + "  hits by slice")
    for build in CASES:
        case = build(arguments.rules_per_slice)
        if arguments.only and case.name not in arguments.only:
            continue
        records, tally, notes = emit(case, arguments.rules_per_slice, arguments.revision)
        write_case(os.path.join(arguments.out_dir, case.name + ".hex"), case, arguments.rules_per_slice,
                   records, tally, arguments.revision)
        print(f"{case.name:<11}{case.rule_count:>6}" + "".join(f"{tally.counts[c]:>12}" for c in columns)
              + "  " + " ".join(str(count) for count in tally.slice_hits))
        for note in notes:
            print(f"  {case.name}: {note}")


if __name__ == "__main__":
    main()
