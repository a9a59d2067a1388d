import bisect
import dataclasses
from collections import defaultdict

# GEOMETRY

SLICES = 8
RULES_PER_SLICE_CHOICES = (256, 384, 512)
ROOT_STRIDE = 8
LEVEL_STRIDE = 4
ROOT_ROWS = 256
LEVEL_ROWS = 128
VECTOR_ROWS = 256
RESULT_ROWS = 256
VECTOR_BITS = 128
MAX_VECTORS = 256
RESULT_CODE = 24
TOP_CODE = 31
COUNTER_ROWS = 3
COUNTER_MASK = (1 << 48) - 1
WORD_MASK = 0xFFFFFFFF
GROUP_KEY_MASK = 0x0FFFFFFF
REVISIONS = ("base", "eco", "metal")


class CapacityError(ValueError):
    pass


class UnwrittenReadError(RuntimeError):
    pass


def check_rules_per_slice(rules_per_slice):
    if rules_per_slice not in RULES_PER_SLICE_CHOICES:
        raise ValueError(f"RULES_PER_SLICE must be one of {RULES_PER_SLICE_CHOICES}, not {rules_per_slice}")


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision must be one of {REVISIONS}, not {revision}")


def vector_count(rules_per_slice):
    return rules_per_slice // VECTOR_BITS


def summary_bits(rules_per_slice):
    return rules_per_slice // 32


@dataclasses.dataclass(frozen=True)
class TrieShape:
    name: str
    key_width: int
    levels: int
    root_code: int
    first_level_code: int
    first_vector_code: int

    def level_code(self, level):
        return self.first_level_code + level - 1

    def vector_code(self, index):
        return self.first_vector_code + index

    def key(self, src, grp):
        if self.name == "group":
            return grp & GROUP_KEY_MASK
        return src & WORD_MASK

    def root_key(self, key):
        return key >> (self.key_width - ROOT_STRIDE)

    def nibble(self, key, level):
        return (key >> (self.key_width - ROOT_STRIDE - LEVEL_STRIDE * level)) & 0xF

    def path(self, key, depth):
        return key >> (self.key_width - ROOT_STRIDE - LEVEL_STRIDE * depth)


GROUP_TRIE = TrieShape("group", 28, 5, 0, 2, 16)
SOURCE_TRIE = TrieShape("source", 32, 6, 1, 7, 20)
TRIES = (GROUP_TRIE, SOURCE_TRIE)


def memory_width(code):
    if code in (GROUP_TRIE.root_code, SOURCE_TRIE.root_code):
        return 32
    if 16 <= code <= 23:
        return 128
    return 64


def memory_name(code):
    if code == 0:
        return "group root"
    if code == 1:
        return "source root"
    if 2 <= code <= 6:
        return f"group level {code - 1}"
    if 7 <= code <= 12:
        return f"source level {code - 6}"
    if 16 <= code <= 19:
        return f"group vector {code - 16}"
    if 20 <= code <= 23:
        return f"source vector {code - 20}"
    if code == RESULT_CODE:
        return "result"
    if code == TOP_CODE:
        return "top registers"
    return f"undefined code {code}"


def memory_class(code):
    if code in (0, 1):
        return "root"
    if 2 <= code <= 12:
        return "level"
    if 16 <= code <= 23:
        return "vector"
    if code == RESULT_CODE:
        return "result"
    return "absent"


def popcount(value):
    return bin(value).count("1")


def set_bits(value):
    index = 0
    while value:
        if value & 1:
            yield index
        value >>= 1
        index += 1


# RULES

@dataclasses.dataclass(frozen=True)
class Rule:
    number: int
    src: int
    src_len: int
    grp: int
    grp_len: int
    iif: int = 0
    replication: int = 0
    skip_rpf: bool = False
    flags: int = 0

    def __post_init__(self):
        if not 0 <= self.src_len <= 32 or not 0 <= self.grp_len <= 32:
            raise ValueError(f"rule {self.number}: prefix length out of range")
        if not 0 <= self.iif < 1 << 12 or not 0 <= self.replication < 1 << 16 or not 0 <= self.flags < 8:
            raise ValueError(f"rule {self.number}: result field out of range")
        if self.number < 0:
            raise ValueError(f"rule number {self.number} is negative")
        object.__setattr__(self, "src", self.src & prefix_mask(self.src_len))
        object.__setattr__(self, "grp", self.grp & prefix_mask(self.grp_len))
        object.__setattr__(self, "skip_rpf", bool(self.skip_rpf))

    @property
    def word(self):
        return self.iif | self.replication << 12 | int(self.skip_rpf) << 28 | self.flags << 29

    def prefix(self, shape):
        if shape.name == "group":
            return self.grp & GROUP_KEY_MASK, max(self.grp_len - 4, 0)
        return self.src, self.src_len

    def matches(self, src, grp):
        for shape in TRIES:
            value, length = self.prefix(shape)
            if length and (shape.key(src, grp) ^ value) >> (shape.key_width - length):
                return False
        return True


def prefix_mask(length):
    return (WORD_MASK << (32 - length)) & WORD_MASK


# RESULT PACKING

def result_data(tag, iif, rule_number=None, word=0, revision="base"):
    hit = rule_number is not None
    drop = hit and revision == "metal" and bool((word >> 29) & 1)
    checked = hit and not (word >> 28) & 1 and not drop
    failed = checked and (word & 0xFFF) != iif
    forward = hit and not failed and not drop
    data = (tag & 0xFF) << 48
    data |= int(hit) << 47 | int(checked) << 46 | int(failed) << 45 | int(forward) << 44
    if hit:
        data |= rule_number << 32 | word
    return data


def unpack_result(data):
    return {
        "tag": (data >> 48) & 0xFF,
        "hit": bool((data >> 47) & 1),
        "checked": bool((data >> 46) & 1),
        "failed": bool((data >> 45) & 1),
        "forward": bool((data >> 44) & 1),
        "rule": (data >> 32) & 0xFFF,
        "word": data & WORD_MASK,
    }


# RULE-LEVEL REFERENCE

class RuleSet:
    def __init__(self, rules, rules_per_slice):
        check_rules_per_slice(rules_per_slice)
        self.rules_per_slice = rules_per_slice
        self.rules = sorted(rules, key=lambda rule: rule.number)
        numbers = [rule.number for rule in self.rules]
        if len(set(numbers)) != len(numbers):
            raise ValueError("rule numbers are not unique")
        if numbers and numbers[-1] >= SLICES * rules_per_slice:
            raise CapacityError(
                f"rule {numbers[-1]} is beyond the {SLICES * rules_per_slice} rules of {SLICES} slices of {rules_per_slice}")
        self.slices = [[] for _ in range(SLICES)]
        for rule in self.rules:
            self.slices[rule.number // rules_per_slice].append(rule)

    def slot_rules(self, slice_id):
        slots = [None] * self.rules_per_slice
        for rule in self.slices[slice_id]:
            slots[rule.number - slice_id * self.rules_per_slice] = rule
        return slots

    def slice_winner(self, slice_id, src, grp):
        best = None
        for length, rules in self.source_index(slice_id).items():
            for rule in rules.get(src & prefix_mask(length), ()):
                if best is not None and rule.number > best.number:
                    break
                if rule.matches(src, grp):
                    best = rule
                    break
        return best

    # Rules by source prefix length and value, each list in rule order
    def source_index(self, slice_id):
        if not hasattr(self, "_source_index"):
            self._source_index = [None] * SLICES
        if self._source_index[slice_id] is None:
            index = defaultdict(lambda: defaultdict(list))
            for rule in self.slices[slice_id]:
                index[rule.src_len][rule.src].append(rule)
            self._source_index[slice_id] = index
        return self._source_index[slice_id]

    def lookup(self, src, grp):
        for rule in self.rules:
            if rule.matches(src, grp):
                return rule
        return None

    def result(self, src, grp, iif, tag, revision="base"):
        rule = self.lookup(src, grp)
        if rule is None:
            return result_data(tag, iif)
        return result_data(tag, iif, rule.number, rule.word, revision)


# TABLE BUILDER

def prefix_depth(length):
    if length <= ROOT_STRIDE:
        return 0
    return (length - ROOT_STRIDE + LEVEL_STRIDE - 1) // LEVEL_STRIDE


def summary_of(vector, rules_per_slice):
    summary = 0
    for word in range(summary_bits(rules_per_slice)):
        if (vector >> (32 * word)) & WORD_MASK:
            summary |= 1 << word
    return summary


def root_word(bitmap=0, base=0, marked=False, pointer=0):
    return bitmap | base << 16 | int(marked) << 23 | pointer << 24


def level_word(bitmap=0, base=0, marked=False, pointer=0, summary=0):
    return bitmap | base << 16 | int(marked) << 23 | pointer << 24 | summary << 32


@dataclasses.dataclass
class TrieLayout:
    level_words: list
    vectors: int
    headers: int
    marked_roots: int


class SliceTable:
    def __init__(self, rules_per_slice):
        self.rules_per_slice = rules_per_slice
        self.words = {}
        self.layouts = {}

    def word(self, code, row):
        return self.words[(code, row)]


class _TrieBuilder:
    def __init__(self, shape, rules_per_slice, level_origin):
        self.shape = shape
        self.rules_per_slice = rules_per_slice
        self.level_origin = level_origin
        self.ends = defaultdict(int)
        self.nodes = [set() for _ in range(shape.levels + 1)]
        self.children = defaultdict(int)
        self.pointers = {}

    def add(self, index, value, length):
        width = self.shape.key_width
        depth = prefix_depth(length)
        node_bits = ROOT_STRIDE + LEVEL_STRIDE * depth
        first = value >> (width - node_bits)
        for path in range(first, first + (1 << (node_bits - length))):
            self.ends[(depth, path)] |= 1 << index

    def vector(self, depth, path):
        bits = 0
        for ancestor in range(depth + 1):
            bits |= self.ends.get((ancestor, path >> (LEVEL_STRIDE * (depth - ancestor))), 0)
        return bits

    def pointer(self, vector):
        if vector not in self.pointers:
            if len(self.pointers) == MAX_VECTORS:
                raise CapacityError(
                    f"{self.shape.name} trie needs more than {MAX_VECTORS} distinct rule vectors")
            self.pointers[vector] = len(self.pointers)
        return self.pointers[vector]

    def row(self, position):
        return (self.level_origin + position) % LEVEL_ROWS

    def check_level(self, depth, count):
        if count > LEVEL_ROWS:
            raise CapacityError(
                f"{self.shape.name} level {depth} needs {count} words, limit {LEVEL_ROWS} (headers included)")

    def build(self, table):
        shape = self.shape
        for depth, path in list(self.ends):
            for ancestor in range(depth, -1, -1):
                self.nodes[ancestor].add(path >> (LEVEL_STRIDE * (depth - ancestor)))
        for depth in range(1, shape.levels + 1):
            for path in self.nodes[depth]:
                self.children[(depth - 1, path >> LEVEL_STRIDE)] |= 1 << (path & 0xF)

        # Level 1: blocks of root entries with children, then shared headers
        entries = [[] for _ in range(shape.levels + 1)]
        base_of = {}
        header_of = {}
        marked_roots = sorted(path for path in self.nodes[0] if (0, path) in self.ends)
        for root in sorted(self.nodes[0]):
            bitmap = self.children.get((0, root), 0)
            if not bitmap:
                continue
            base_of[(0, root)] = self.row(len(entries[1]))
            if (0, root) in self.ends:
                header_of.setdefault(self.vector(0, root), self.row(len(entries[1])))
                entries[1].append(("header", root))
            for nibble in set_bits(bitmap):
                entries[1].append(("node", root << LEVEL_STRIDE | nibble))
        for root in marked_roots:
            if self.children.get((0, root), 0):
                continue
            vector = self.vector(0, root)
            if vector not in header_of:
                header_of[vector] = self.row(len(entries[1]))
                entries[1].append(("header", root))
            base_of[(0, root)] = header_of[vector]
        self.check_level(1, len(entries[1]))

        # Levels 2 and below, blocks in parent row order
        for depth in range(1, shape.levels):
            for kind, path in entries[depth]:
                bitmap = self.children.get((depth, path), 0) if kind == "node" else 0
                if not bitmap:
                    continue
                base_of[(depth, path)] = self.row(len(entries[depth + 1]))
                for nibble in set_bits(bitmap):
                    entries[depth + 1].append(("node", path << LEVEL_STRIDE | nibble))
            self.check_level(depth + 1, len(entries[depth + 1]))

        # Root words
        for root in range(ROOT_ROWS):
            word = 0
            if root in self.nodes[0]:
                marked = (0, root) in self.ends
                pointer = self.pointer(self.vector(0, root)) if marked else 0
                word = root_word(self.children.get((0, root), 0), base_of.get((0, root), 0), marked, pointer)
            table.words[(shape.root_code, root)] = word

        # Level words
        headers = 0
        marked_root_set = set(marked_roots)
        for depth in range(1, shape.levels + 1):
            for position, (kind, path) in enumerate(entries[depth]):
                if kind == "header":
                    headers += 1
                    vector = self.vector(0, path)
                    word = level_word(0, 0, True, self.pointer(vector), summary_of(vector, self.rules_per_slice))
                else:
                    bitmap = self.children.get((depth, path), 0)
                    base = base_of.get((depth, path), 0)
                    marked = (depth, path) in self.ends
                    marked = marked or (depth == 1 and path >> LEVEL_STRIDE in marked_root_set)
                    word = level_word(bitmap, base)
                    if marked:
                        vector = self.vector(depth, path)
                        word = level_word(bitmap, base, True, self.pointer(vector),
                                          summary_of(vector, self.rules_per_slice))
                table.words[(shape.level_code(depth), self.row(position))] = word

        # Vector rows
        for vector, pointer in self.pointers.items():
            for index in range(vector_count(self.rules_per_slice)):
                part = (vector >> (VECTOR_BITS * index)) & ((1 << VECTOR_BITS) - 1)
                table.words[(shape.vector_code(index), pointer)] = part

        table.layouts[shape.name] = TrieLayout(
            [len(entries[depth]) for depth in range(1, shape.levels + 1)],
            len(self.pointers), headers, len(marked_roots))


def build_slice(slot_rules, rules_per_slice, level_origin=0):
    check_rules_per_slice(rules_per_slice)
    if len(slot_rules) > rules_per_slice:
        raise CapacityError(f"{len(slot_rules)} rules in one slice, limit {rules_per_slice} (RULES_PER_SLICE)")
    table = SliceTable(rules_per_slice)
    for shape in TRIES:
        builder = _TrieBuilder(shape, rules_per_slice, level_origin)
        for index, rule in enumerate(slot_rules):
            if rule is not None:
                value, length = rule.prefix(shape)
                builder.add(index, value, length)
        builder.build(table)
    slots = list(slot_rules) + [None] * (rules_per_slice - len(slot_rules))
    for row in range(rules_per_slice // 2):
        even, odd = slots[2 * row], slots[2 * row + 1]
        table.words[(RESULT_CODE, row)] = (even.word if even else 0) | (odd.word if odd else 0) << 32
    return table


def build_tables(rules, rules_per_slice, level_origin=0):
    rule_set = rules if isinstance(rules, RuleSet) else RuleSet(rules, rules_per_slice)
    return [build_slice(rule_set.slot_rules(slice_id), rules_per_slice, level_origin)
            for slice_id in range(SLICES)]


# REGISTER WRITES

def register_address(slice_id, code, row):
    return (slice_id & 7) << 13 | (code & 31) << 8 | (row & 255)


def decode_address(address):
    return (address >> 13) & 7, (address >> 8) & 31, address & 255


def encode_write(slice_id, code, row, data):
    return register_address(slice_id, code, row), data & ((1 << memory_width(code)) - 1)


def table_writes(slice_id, table, keys=None):
    keys = sorted(table.words) if keys is None else keys
    return [encode_write(slice_id, code, row, table.words[(code, row)]) for code, row in keys]


# HARDWARE MODEL

@dataclasses.dataclass
class TriePath:
    reads: list
    kept: tuple = None
    kept_level: int = None
    marked_root: bool = False
    header: bool = False
    depth: int = 0


@dataclasses.dataclass
class SliceAnswer:
    group: TriePath
    source: TriePath
    vectors_read: list
    words: dict = dataclasses.field(default_factory=dict)    # ANDed word of each vector read
    local_index: int = None
    word: int = 0
    reads: list = dataclasses.field(default_factory=list)

    @property
    def hit(self):
        return self.local_index is not None


@dataclasses.dataclass
class LookupOutcome:
    slices: list
    slice_id: int = None
    rule_number: int = None
    word: int = 0
    data: int = 0

    @property
    def hit(self):
        return self.rule_number is not None


class SliceMemory:
    def __init__(self, rules_per_slice, strict=True, fill=0):
        check_rules_per_slice(rules_per_slice)
        self.rules_per_slice = rules_per_slice
        self.vectors = vector_count(rules_per_slice)
        self.summary_mask = (1 << summary_bits(rules_per_slice)) - 1
        self.strict = strict
        self.fill = fill            # unwritten rows read as 0 or as all ones
        self.words = {}

    def present(self, code, row):
        if code in (0, 1):
            return 0 <= row < ROOT_ROWS
        if code == RESULT_CODE:
            return 0 <= row < RESULT_ROWS
        if 2 <= code <= 12:
            return 0 <= row < LEVEL_ROWS
        if 16 <= code <= 23:
            return (code & 3) < self.vectors and 0 <= row < VECTOR_ROWS
        return False

    def write(self, code, row, data):
        if not self.present(code, row):
            return False
        self.words[(code, row)] = data & ((1 << memory_width(code)) - 1)
        return True

    def read(self, code, row, reads):
        reads.append((code, row))
        if (code, row) not in self.words:
            if self.strict:
                raise UnwrittenReadError(f"{memory_name(code)} row {row} is read but was never written")
            return self.fill & ((1 << memory_width(code)) - 1)
        return self.words[(code, row)]

    def level_row(self, shape, level, parent, nibble):
        bitmap = parent & 0xFFFF
        base = (parent >> 16) & 0x7F
        child = (bitmap >> nibble) & 1
        carry = int(level == 1 and bool((parent >> 23) & 1) and bool(child))
        rank = popcount(bitmap & ((1 << nibble) - 1)) if child or level > 1 else 0
        return (base + rank + carry) % LEVEL_ROWS

    def first_set(self, index, word):
        return (word & -word).bit_length() - 1 if word else None

    def walk(self, shape, key):
        path = TriePath([])
        entry = self.read(shape.root_code, shape.root_key(key), path.reads)
        bitmap = entry & 0xFFFF
        marked = (entry >> 23) & 1
        path.marked_root = bool(marked)
        nibble = shape.nibble(key, 1)
        if not (bitmap >> nibble) & 1:
            if not marked:
                return path
            path.header = True
        row = self.level_row(shape, 1, entry, nibble)
        level = 1
        word = self.read(shape.level_code(1), row, path.reads)
        while True:
            path.depth = level
            if (word >> 23) & 1:
                path.kept = ((word >> 24) & 0xFF, (word >> 32) & self.summary_mask)
                path.kept_level = level
            if path.header or level == shape.levels:
                return path
            nibble = shape.nibble(key, level + 1)
            bitmap = word & 0xFFFF
            if not (bitmap >> nibble) & 1:
                return path
            row = self.level_row(shape, level + 1, word, nibble)
            level += 1
            word = self.read(shape.level_code(level), row, path.reads)

    # Both walks and the vector read enables, before any vector SRAM is read
    def gate(self, src, grp):
        group = self.walk(GROUP_TRIE, GROUP_TRIE.key(src, grp))
        source = self.walk(SOURCE_TRIE, SOURCE_TRIE.key(src, grp))
        answer = SliceAnswer(group, source, [])
        answer.reads = group.reads + source.reads
        if group.kept is None or source.kept is None:
            return answer
        both = group.kept[1] & source.kept[1]
        answer.vectors_read = [index for index in range(self.vectors) if (both >> (4 * index)) & 0xF]
        return answer

    def lookup(self, src, grp):
        answer = self.gate(src, grp)
        if not answer.vectors_read:
            return answer
        group_pointer = answer.group.kept[0]
        source_pointer = answer.source.kept[0]
        for index in answer.vectors_read:
            group_part = self.read(GROUP_TRIE.vector_code(index), group_pointer, answer.reads)
            source_part = self.read(SOURCE_TRIE.vector_code(index), source_pointer, answer.reads)
            answer.words[index] = group_part & source_part
        for index in answer.vectors_read:
            first = self.first_set(index, answer.words[index])
            if first is not None:
                answer.local_index = VECTOR_BITS * index + first
                break
        if answer.local_index is None:
            return answer
        row = self.read(RESULT_CODE, answer.local_index >> 1, answer.reads)
        answer.word = (row >> (32 * (answer.local_index & 1))) & WORD_MASK
        return answer


class HardwareModel:
    def __init__(self, rules_per_slice, strict=True, fill=0, revision="base"):
        check_rules_per_slice(rules_per_slice)
        check_revision(revision)
        self.rules_per_slice = rules_per_slice
        self.revision = revision
        self.slices = [SliceMemory(rules_per_slice, strict, fill) for _ in range(SLICES)]
        self.counters = [0] * COUNTER_ROWS

    @property
    def hits(self):
        return self.counters[0]

    @property
    def misses(self):
        return self.counters[1]

    @property
    def rpf_failures(self):
        return self.counters[2]

    def load(self, tables, keys=None):
        for slice_id, table in enumerate(tables):
            for address, data in table_writes(slice_id, table, keys):
                self.register_write(address, data)

    def register_write(self, address, data):
        slice_id, code, row = decode_address(address)
        if code == TOP_CODE:
            if row < COUNTER_ROWS:
                self.counters[row] = 0
            return False
        return self.slices[slice_id].write(code, row, data)

    def register_read(self, address):
        _, code, row = decode_address(address)
        if code == TOP_CODE and row < COUNTER_ROWS:
            return self.counters[row]
        return 0

    def examine(self, src, grp, iif=0, tag=0):
        outcome = LookupOutcome([memory.lookup(src, grp) for memory in self.slices])
        for slice_id, answer in enumerate(outcome.slices):
            if answer.hit:
                outcome.slice_id = slice_id
                outcome.rule_number = slice_id * self.rules_per_slice + answer.local_index
                outcome.word = answer.word
                break
        outcome.data = result_data(tag, iif, outcome.rule_number, outcome.word, self.revision)
        return outcome

    def lookup(self, src, grp, iif, tag):
        outcome = self.examine(src, grp, iif, tag)
        fields = unpack_result(outcome.data)
        events = (fields["hit"], not fields["hit"], fields["failed"])
        for index, event in enumerate(events):
            if event:
                self.counters[index] = (self.counters[index] + 1) & COUNTER_MASK
        return outcome.data


# CYCLE MODEL

COLUMNS = 4
LATENCY = 25
VECTOR_STAGE = 14
RESULT_STAGE = 17
ACK_STAGE = 18
WAITING_CODES = range(16, RESULT_CODE + 1)
STALL_WAIT = 8
PRELOAD_EDGE = -(1 << 30)
# Cycles from one write's done to the next write's issue when the caller
# gives none; the register-port round trip takes about this long at 250 MHz.
WRITE_GAP = 20


class SramCollision(RuntimeError):
    pass


def memory_stage(code):
    if code in (0, 1):
        return 0
    if 2 <= code <= 6:
        return 2 * (code - 1)
    if 7 <= code <= 12:
        return 2 * (code - 6)
    if 16 <= code <= 23:
        return VECTOR_STAGE
    if code == RESULT_CODE:
        return RESULT_STAGE
    return None


def column_of(slice_id):
    return slice_id % COLUMNS


class TimedSliceMemory(SliceMemory):
    def __init__(self, rules_per_slice, strict=True, fill=0):
        super().__init__(rules_per_slice, strict, fill)
        self.history = defaultdict(list)
        self.write_edges = defaultdict(set)
        self.origin = None

    def write_at(self, edge, code, row, data):
        if not self.present(code, row):
            return False
        entries = self.history[(code, row)]
        if any(entry_edge == edge for entry_edge, _ in entries):
            raise SramCollision(f"{memory_name(code)} row {row} is written twice at edge {edge}")
        bisect.insort(entries, (edge, data & ((1 << memory_width(code)) - 1)), key=lambda entry: entry[0])
        self.write_edges[code].add(edge)
        self.words[(code, row)] = entries[-1][1]
        return True

    # A read happens at the edge of its memory's stage and sees the writes of earlier edges
    def read(self, code, row, reads):
        edge = self.origin + memory_stage(code)
        if edge in self.write_edges[code]:
            raise SramCollision(f"{memory_name(code)} is read and written at edge {edge}")
        reads.append((code, row))
        entries = self.history.get((code, row), [])
        index = bisect.bisect_left(entries, edge, key=lambda entry: entry[0])
        if index == 0:
            if self.strict:
                raise UnwrittenReadError(f"{memory_name(code)} row {row} is read at edge {edge} before any write")
            return self.fill & ((1 << memory_width(code)) - 1)
        return entries[index - 1][1]

    def gate_at(self, origin, src, grp):
        self.origin = origin
        return self.gate(src, grp)

    def lookup_at(self, origin, src, grp):
        self.origin = origin
        return self.lookup(src, grp)


@dataclasses.dataclass
class WriteRecord:
    address: int
    data: int
    waits: bool                 # written without a slot, in a cycle with no read
    issued: int                 # edge at which the dispatch register takes the command
    command: int                # edge T at which the command is on the slice's pins
    written: int = None         # edge of the SRAM write; None for an absent memory or row
    waited: int = 0             # cycles in which the SRAM was read instead
    stall: bool = False
    stall_slot: int = None      # edge whose slot the top leaves empty for the stall
    acknowledged: int = None    # edge after which wr_ack is high for its last cycle
    done: int = None            # edge at which the core raises done

    @property
    def slice_id(self):
        return decode_address(self.address)[0]

    @property
    def code(self):
        return decode_address(self.address)[1]

    @property
    def row(self):
        return decode_address(self.address)[2]


@dataclasses.dataclass
class LookupRecord:
    src: int
    grp: int
    iif: int
    tag: int
    accepted: int               # cycle with req_valid and req_ready high
    data: int = None
    slice_id: int = None
    rule_number: int = None

    @property
    def output(self):
        return self.accepted + LATENCY


@dataclasses.dataclass
class CycleRecord:
    cycle: int
    ready: bool
    accepted: bool = False
    issued: bool = False
    write_slot: bool = False    # req_ready low for a write's empty slot
    stall_slot: bool = False    # req_ready low for a stall request
    wr_ack: tuple = ()
    result: int = None


class WriteUnit:
    def __init__(self):
        self.record = None
        self.waiting = False
        self.count = 0
        self.flop = False


class Engine:
    def __init__(self, rules_per_slice, revision="base", strict=True, fill=0):
        check_rules_per_slice(rules_per_slice)
        check_revision(revision)
        self.rules_per_slice = rules_per_slice
        self.revision = revision
        self.slices = [TimedSliceMemory(rules_per_slice, strict, fill) for _ in range(SLICES)]
        self.units = [WriteUnit() for _ in range(SLICES)]
        self.counters = [0] * COUNTER_ROWS
        self.now = 0
        self.cycles = []
        self.lookups = {}
        self.writes = []

        # top state after the edge that starts the cycle
        self.ready_q = True
        self.ready_reason = None
        self.write_pending = False
        self.stall_taken = False
        self.ack_return = [False] * SLICES
        self.ack_registered = [False] * SLICES

    # LOADING
    def preload(self, address, data):
        slice_id, code, row = decode_address(address)
        return self.slices[slice_id].write_at(PRELOAD_EDGE, code, row, data)

    def load(self, tables, keys=None):
        for slice_id, table in enumerate(tables):
            for address, data in table_writes(slice_id, table, keys):
                self.preload(address, data)

    # READ ENABLES
    def read_enable(self, slice_id, code, edge):
        stage = memory_stage(code)
        if stage is None or (16 <= code <= 23 and (code & 3) >= vector_count(self.rules_per_slice)):
            return False
        origin = edge - stage
        lookup = self.lookups.get(origin - 2 - column_of(slice_id))
        if lookup is None:
            return False
        memory = self.slices[slice_id]
        if code == RESULT_CODE:
            return memory.lookup_at(origin, lookup.src, lookup.grp).hit
        return (code & 3) in memory.gate_at(origin, lookup.src, lookup.grp).vectors_read

    # WRITE ISSUE
    def waits(self, code):
        return self.revision == "eco" and code in WAITING_CODES

    def issue(self, address, data):
        slice_id, code, row = decode_address(address)
        if code == TOP_CODE:
            raise ValueError("the top registers take no table write")
        if self.write_pending:
            raise RuntimeError(f"write to {address:04x} issued in cycle {self.now} while another is in flight")
        issued = self.now + 1
        command = issued + 1 + column_of(slice_id)
        record = WriteRecord(address, data & ((1 << 128) - 1), self.waits(code), issued, command)
        unit = self.units[slice_id]
        unit.record = record
        unit.waiting = record.waits
        unit.count = 0
        stage = memory_stage(code)
        if not record.waits and stage is not None:
            if self.slices[slice_id].write_at(command + 1 + stage, code, row, data):
                record.written = command + 1 + stage
        self.writes.append(record)
        return record

    # ONE CYCLE
    # The inputs are those of cycle now, and the state moves to the edge that ends it.
    def step(self, request=None, write=None):
        cycle = self.now
        edge = cycle + 1
        record = CycleRecord(cycle, self.ready_q, write_slot=self.ready_reason == "write",
                             stall_slot=self.ready_reason == "stall",
                             wr_ack=tuple(unit.flop for unit in self.units))

        # wr_ack decode
        current = self.writes[-1] if self.write_pending else None
        older = newer = False
        if current is not None:
            older = self.ack_registered[current.slice_id]
            newer = self.ack_return[current.slice_id]
        if self.revision == "eco":
            done_now = older and not newer
            stall_now = older and newer and not self.stall_taken
        else:
            done_now = older
            stall_now = False
        if done_now:
            current.done = edge
        if stall_now:
            current.stall_slot = edge + 1

        # request slot
        if request is not None and self.ready_q:
            src, grp, iif, tag = request
            self.lookups[cycle] = LookupRecord(src, grp, iif, tag, cycle)
            record.accepted = True

        # write command
        takes_slot = False
        if write is not None:
            takes_slot = not self.issue(*write).waits
            record.issued = True
        self.write_pending = write is not None or (self.write_pending and not done_now)
        self.stall_taken = write is None and (self.stall_taken or stall_now)
        self.ready_reason = "write" if takes_slot else "stall" if stall_now else None
        self.ready_q = self.ready_reason is None
        self.ack_registered = self.ack_return
        self.ack_return = list(record.wr_ack)

        # slices
        for slice_id, unit in enumerate(self.units):
            unit.flop = self.unit_edge(slice_id, unit, edge)

        # result
        leaving = self.lookups.get(cycle - LATENCY)
        if leaving is not None:
            record.result = self.finish(leaving)

        self.cycles.append(record)
        self.now = edge
        return record

    def unit_edge(self, slice_id, unit, edge):
        record = unit.record
        if record is None or edge <= record.command:
            return False
        if not record.waits:
            if edge == record.command + ACK_STAGE:
                record.acknowledged = edge
                return True
            return False
        if not unit.waiting:
            return False

        # written in a cycle with no read
        if not self.read_enable(slice_id, record.code, edge):
            unit.waiting = False
            record.acknowledged = edge
            if self.slices[slice_id].write_at(edge, record.code, record.row, record.data):
                record.written = edge
            return True

        # a waiting cycle; wr_ack rises after the eighth and holds the stall
        record.waited += 1
        raised = unit.flop or unit.count == STALL_WAIT - 1
        record.stall = record.stall or raised
        unit.count = min(unit.count + 1, STALL_WAIT - 1)
        return raised

    def finish(self, lookup):
        word = 0
        for slice_id, memory in enumerate(self.slices):
            answer = memory.lookup_at(lookup.accepted + 2 + column_of(slice_id), lookup.src, lookup.grp)
            if answer.hit:
                lookup.slice_id = slice_id
                lookup.rule_number = slice_id * self.rules_per_slice + answer.local_index
                word = answer.word
                break
        lookup.data = result_data(lookup.tag, lookup.iif, lookup.rule_number, word, self.revision)
        fields = unpack_result(lookup.data)
        for index, event in enumerate((fields["hit"], not fields["hit"], fields["failed"])):
            if event:
                self.counters[index] = (self.counters[index] + 1) & COUNTER_MASK
        return lookup.data

    # RUNS
    # Each request is held on req_valid until it is accepted, and None is one
    # cycle with req_valid low. A write is issued once the previous one is
    # done and gap cycles have passed, and not before its own earliest cycle
    # when it has one.
    def run(self, requests, writes=(), gap=WRITE_GAP):
        requests = list(requests)
        queue = [tuple(write) + (0,) * (3 - len(write)) for write in writes]
        free_from = self.now
        records = []
        while requests or queue or self.write_pending or self.in_flight():
            request = requests[0] if requests else None
            write = None
            if queue and not self.write_pending and self.now >= max(free_from, queue[0][2]):
                write = queue.pop(0)[:2]
            record = self.step(request, write)
            if requests and (request is None or record.accepted):
                requests.pop(0)
            if self.writes and self.writes[-1].done == self.now:
                free_from = self.now + gap
            records.append(record)
        return records

    def in_flight(self):
        return bool(self.lookups) and max(self.lookups) + LATENCY >= self.now

    def window(self, first, last):
        cycles = self.cycles[first:last]
        return {
            "cycles": len(cycles),
            "lookups": sum(record.accepted for record in cycles),
            "results": sum(record.result is not None for record in cycles),
            "writes": sum(record.issued for record in cycles),
            "write_slots": sum(record.write_slot for record in cycles),
            "stall_slots": sum(record.stall_slot for record in cycles),
        }
