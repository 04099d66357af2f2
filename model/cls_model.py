from collections import deque
from dataclasses import dataclass, field

# SIZES
KEY_W = 128
TAG_W = 24
RULE_W = 16
SLOTS = 64
BANKS = 4
QUEUE_DEPTH = 6
MAX_DEPTH = 8
MERGE_KEYS = 4
SUBTABLES = 64
NODES = 1024
ROWS = 1024
WAYS = 4

# REVISIONS
BASE = 0
FINAL = 1
STASH_ENTRIES = 2                # per bank, final revision only

KEY_MASK = (1 << KEY_W) - 1
ADDR_MASK = NODES - 1
RULE_ERROR = 0xFFFF
EMPTY_ROOT = 0x80_0000_0000_0000

# NODE WORD
NODE_DATA_W = 56
NODE_CHECK_W = 8
NODE_LEAF = 55

# DESCRIPTOR
DESC_BASE_LSB = 128
DESC_SIZE_LSB = 138
DESC_BEST_LSB = 142

# RULE WAY
WAY_DATA_W = 183
WAY_CHECK_W = 9
WAY_W = 192
WAY_SUB_LSB = 128
WAY_RULE_LSB = 134
WAY_VALID = 150
ROW_W = 768

# CRC
CRC_POLY = 0x1EDC6F41
CRC_INIT = 0xFFFFFFFF

# ECC STATUS AND EVENT KINDS
CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

ROW_CE = 0
ROW_UE = 1
NODE_CE = 2
NODE_UE = 3

COUNT_MAX = 0xFFFF


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def weight(value):
    return bin(value).count("1")


# SEC-DED CODES
class Hsiao:
    def __init__(self, data_w, check_w, columns):
        assert len(columns) == data_w
        assert len(set(columns)) == data_w
        self.data_w = data_w
        self.check_w = check_w
        self.columns = columns
        self.position = {column: i for i, column in enumerate(columns)}

    def encode(self, data):
        check = 0
        for i, column in enumerate(self.columns):
            if (data >> i) & 1:
                check ^= column
        return check

    def decode(self, data, check):
        syndrome = check ^ self.encode(data)
        if syndrome == 0:
            return CLEAN, data
        if syndrome in self.position:
            return CORRECTED, data ^ (1 << self.position[syndrome])
        if weight(syndrome) == 1:
            return CORRECTED, data
        return UNCORRECTABLE, data

    def word(self, data):
        return data | (self.encode(data) << self.data_w)

    def split(self, word):
        return bits(word, 0, self.data_w), bits(word, self.data_w, self.check_w)

    def read(self, word):
        return self.decode(*self.split(word))


NODE_CODE = Hsiao(
    NODE_DATA_W, NODE_CHECK_W,
    [v for v in range(1 << NODE_CHECK_W) if weight(v) == 3])

WAY_CODE = Hsiao(
    WAY_DATA_W, WAY_CHECK_W,
    [v for v in range(1 << WAY_CHECK_W) if weight(v) == 3]
    + [v for v in range(1 << WAY_CHECK_W) if weight(v) == 5][:99])


# CRC-32C, MOST SIGNIFICANT KEY BIT FIRST
def crc32c(masked_key):
    crc = CRC_INIT
    for i in range(KEY_W - 1, -1, -1):
        feedback = ((crc >> 31) ^ (masked_key >> i)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


# PACKING
def node_internal(offset, width, child_base):
    assert 0 <= offset < KEY_W and 1 <= width <= 8 and 0 <= child_base < NODES
    return offset | ((width - 1) << 7) | (child_base << 10)


def node_leaf(subtables, count=None):
    assert len(subtables) <= 4
    if count is None:
        count = len(subtables)
    data = (1 << NODE_LEAF) | count
    for i, sub in enumerate(subtables):
        assert 0 <= sub < SUBTABLES
        data |= sub << (3 + 6 * i)
    return data


def descriptor(mask, base, size_log2, best):
    return (mask & KEY_MASK) | (base << DESC_BASE_LSB) | (size_log2 << DESC_SIZE_LSB) \
        | (best << DESC_BEST_LSB)


def way(value, sub, rule, valid=1):
    return (value & KEY_MASK) | (sub << WAY_SUB_LSB) | (rule << WAY_RULE_LSB) \
        | (valid << WAY_VALID)


def row(way_words):
    assert len(way_words) <= WAYS
    word = 0
    for i, stored in enumerate(way_words):
        word |= stored << (WAY_W * i)
    return word


def row_way(row_word, index):
    return bits(row_word, WAY_W * index, WAY_W)


# FIELDS OF A NODE AND A DESCRIPTOR
def is_leaf(node):
    return bool((node >> NODE_LEAF) & 1)


def child_address(node, key):
    offset = bits(node, 0, 7)
    width = bits(node, 7, 3) + 1
    child_base = bits(node, 10, 10)
    field_value = ((key & KEY_MASK) >> offset) & ((1 << width) - 1)
    return (child_base + field_value) & ADDR_MASK


def leaf_subtables(node):
    count = min(bits(node, 0, 3), 4)
    return [bits(node, 3 + 6 * i, 6) for i in range(count)]


def bucket_row(desc, masked_key):
    base = bits(desc, DESC_BASE_LSB, 10)
    size_log2 = min(bits(desc, DESC_SIZE_LSB, 4), 10)
    return (base + (crc32c(masked_key) & ((1 << size_log2) - 1))) & ADDR_MASK


def desc_mask(desc):
    return desc & KEY_MASK


def desc_best(desc):
    return bits(desc, DESC_BEST_LSB, RULE_W)


# BANK ACCESSES
@dataclass
class Access:
    bank: int
    node: bool
    index: int
    corrected: int
    uncorrectable: int


@dataclass
class Walk:
    hit: int
    rule: int
    error: str = ""             # "", "depth", "node" or "row"
    accesses: list = field(default_factory=list)

    @property
    def fetches(self):
        return sum(1 for a in self.accesses if a.node)

    @property
    def probes(self):
        return sum(1 for a in self.accesses if not a.node)


class Tables:
    def __init__(self, revision=BASE):
        self.revision = revision
        self.nodes = [None] * NODES
        self.rows = [None] * ROWS
        self.descs = [None] * SUBTABLES
        self.best = [None] * SUBTABLES
        self.root = EMPTY_ROOT
        self.stash = [[None] * STASH_ENTRIES for _ in range(BANKS)] if revision == FINAL else None

    def copy(self):
        other = Tables(self.revision)
        other.nodes = list(self.nodes)
        other.rows = list(self.rows)
        other.descs = list(self.descs)
        other.best = list(self.best)
        other.root = self.root
        if self.stash is not None:
            other.stash = [list(entries) for entries in self.stash]
        return other

    # writes as committed: stored words with their check bits
    def write_node(self, address, word):
        self.nodes[address] = word

    def write_row(self, address, word):
        self.rows[address] = word

    def write_desc(self, sub, word):
        self.descs[sub] = word
        self.best[sub] = desc_best(word)

    def write_root(self, data):
        self.root = data & ((1 << NODE_DATA_W) - 1)

    # A stash entry is written as a stored way. It keeps the data bits and has no check
    # bits, and the base revision refuses the write.
    def write_stash(self, bank, entry, word):
        if self.revision != FINAL:
            return False
        self.stash[bank][entry] = bits(word, 0, WAY_DATA_W)
        return True

    def stash_entries(self, bank):
        if self.revision != FINAL:
            return []
        entries = self.stash[bank]
        if None in entries:
            raise KeyError(f"stash of bank {bank} read before it was written")
        return entries

    def read_node(self, address):
        word = self.nodes[address]
        if word is None:
            raise KeyError(f"node {address} read before it was written")
        return NODE_CODE.read(word)

    def read_row(self, address):
        word = self.rows[address]
        if word is None:
            raise KeyError(f"row {address} read before it was written")
        return [WAY_CODE.read(row_way(word, i)) for i in range(WAYS)]

    def probe(self, sub, key):
        desc = self.descs[sub]
        if desc is None:
            raise KeyError(f"descriptor {sub} read before it was written")
        masked = key & desc_mask(desc)
        address = bucket_row(desc, masked)
        corrected = 0
        uncorrectable = 0
        best = None
        candidates = []
        for status, data in self.read_row(address):
            if status == CORRECTED:
                corrected += 1
            if status == UNCORRECTABLE:
                uncorrectable += 1
                continue
            candidates.append(data)
        # The stash entries of the row's bank are compared beside its ways, whatever the row.
        candidates += self.stash_entries(address & 3)
        for data in candidates:
            hit = (bits(data, WAY_VALID, 1) == 1
                   and bits(data, WAY_SUB_LSB, 6) == sub
                   and bits(data, 0, KEY_W) == masked)
            if hit:
                rule = bits(data, WAY_RULE_LSB, RULE_W)
                if best is None or rule < best:
                    best = rule
        access = Access(address & 3, False, address >> 2, corrected, uncorrectable)
        return access, best

    def walk(self, key):
        accesses = []
        node = self.root
        fetched = 0
        while not is_leaf(node):
            if fetched == MAX_DEPTH:
                return Walk(0, RULE_ERROR, "depth", accesses)
            address = child_address(node, key)
            status, node = self.read_node(address)
            accesses.append(Access(address & 3, True, address >> 2,
                                   int(status == CORRECTED), int(status == UNCORRECTABLE)))
            if status == UNCORRECTABLE:
                return Walk(0, RULE_ERROR, "node", accesses)
            fetched += 1

        subtables = leaf_subtables(node)
        best = None
        for i, sub in enumerate(subtables):
            access, rule = self.probe(sub, key)
            accesses.append(access)
            if access.uncorrectable:
                return Walk(0, RULE_ERROR, "row", accesses)
            if rule is not None and (best is None or rule < best):
                best = rule
            # Leaves list subtables by ascending best rule ID, so the next one alone decides.
            if best is not None and (i + 1 == len(subtables) or self.best[subtables[i + 1]] >= best):
                break
        if best is None:
            return Walk(0, 0, "", accesses)
        return Walk(1, best, "", accesses)


# THE BLOCK AT ITS RESULT INTERFACE
@dataclass
class Result:
    tag: int
    hit: int
    rule: int
    merged: bool = False

    def word(self):
        return (self.tag << 17) | (self.hit << 16) | self.rule


class Classifier:
    def __init__(self, tables=None, revision=BASE):
        self.tables = tables if tables is not None else Tables(revision)
        self.window = deque(maxlen=MERGE_KEYS)
        self.clear_counters()
        self.accesses = 0
        self.fetches = 0
        self.probes = 0
        self.keys = 0
        self.merged = 0

    def clear_counters(self):
        self.counts = [[0] * 4 for _ in range(BANKS)]
        self.first_fail = [None] * BANKS
        self.fail_candidates = [set() for _ in range(BANKS)]
        self.err_depth = 0
        self.err_results = 0

    def clear_merge(self):
        self.window.clear()

    def commit(self):
        self.clear_merge()

    def core_reset(self):
        self.clear_merge()
        self.clear_counters()
        self.tables.root = EMPTY_ROOT

    def _count(self, bank, kind, amount):
        self.counts[bank][kind] = min(COUNT_MAX, self.counts[bank][kind] + amount)

    def _record(self, access):
        if access.node:
            self._count(access.bank, NODE_CE, access.corrected)
            self._count(access.bank, NODE_UE, access.uncorrectable)
        else:
            self._count(access.bank, ROW_CE, access.corrected)
            self._count(access.bank, ROW_UE, access.uncorrectable)
        if access.corrected or access.uncorrectable:
            fail = (1 << 31) | (int(access.node) << 8) | access.index
            self.fail_candidates[access.bank].add(fail)
            if self.first_fail[access.bank] is None:
                self.first_fail[access.bank] = fail

    def lookup(self, key, tag):
        key &= KEY_MASK
        self.keys += 1
        earlier = None
        for previous_key, previous_result in reversed(self.window):
            if previous_key == key:
                earlier = previous_result
                break
        if earlier is not None:
            result = Result(tag, earlier.hit, earlier.rule, True)
            self.merged += 1
        else:
            walk = self.tables.walk(key)
            for access in walk.accesses:
                self._record(access)
            self.accesses += len(walk.accesses)
            self.fetches += walk.fetches
            self.probes += walk.probes
            if walk.error == "depth":
                self.err_depth = min(COUNT_MAX, self.err_depth + 1)
            result = Result(tag, walk.hit, walk.rule)
        if result.hit == 0 and result.rule == RULE_ERROR:
            self.err_results = min(COUNT_MAX, self.err_results + 1)
        self.window.append((key, result))
        return result

    def first_fail_word(self, bank):
        # Accesses of different keys to one bank may be granted in either order, so the
        # first failing index is exact only when a single index failed in that bank.
        candidates = self.fail_candidates[bank]
        if not candidates:
            return 0
        if len(candidates) == 1:
            return next(iter(candidates))
        return 0xFFFFFFFF
