# ============================================================================
# stw_model.py
# Reference model of the steering table walker
# ============================================================================

import zlib

# ----------------------------------------------------------------------------
# Sizes and encodings
# ----------------------------------------------------------------------------

PROFILE_COUNT = 8
FIELD_COUNT = 16
WORD_COUNT = 32
TABLE_COUNT = 128
MISS_COUNT = 16
MAX_TABLES = 8
MAX_LOG2_SIZE = 22
LINE_ADDR_BITS = 42

PARTITIONS = 4
CONTEXTS = 64
QUEUE_DEPTH = 5
CACHE_SETS = 128

OP_END = 0
OP_JUMP = 1
OP_END_RESERVED = 2
OP_ERROR = 3

CAUSE_DESCRIPTOR = 1
CAUSE_HOST_READ = 2
CAUSE_CHAIN = 3

ID_VALUE = 0x53545701

REG_ID = 0x000
REG_CONTROL = 0x004
REG_LOOKUPS = 0x010
REG_RESULTS = 0x014
REG_READS = 0x018
REG_ERRORS = 0x01C
PROFILE_BASE = 0x100
MISS_BASE = 0x200
DESC_BASE = 0x400

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
MASK256 = (1 << 256) - 1
LINE_MASK = (1 << LINE_ADDR_BITS) - 1

# Reserved bits 6:5 of every selector byte
PROFILE_WORD_MASK = 0x9F9F9F9F


# ----------------------------------------------------------------------------
# Key building
# ----------------------------------------------------------------------------

def header_word(header, index):
    return (header >> (16 * index)) & 0xFFFF


def profile_selector(words, field):
    return (words[field // 4] >> (8 * (field % 4))) & 0xFF


def build_key(header, words):
    key = 0
    for field in range(FIELD_COUNT):
        selector = profile_selector(words, field)
        if selector & 0x80:
            key |= header_word(header, selector & 0x1F) << (16 * field)
    return key


def profile_words(selects):
    """Pack sixteen (word, enable) pairs into four register words."""
    words = [0, 0, 0, 0]
    for field, (word, enable) in enumerate(selects):
        byte = (word & 0x1F) | (0x80 if enable else 0)
        words[field // 4] |= byte << (8 * (field % 4))
    return words


def key_bytes(key):
    return (key & MASK256).to_bytes(32, "little")


# ----------------------------------------------------------------------------
# Descriptors, buckets and entries
# ----------------------------------------------------------------------------

def encode_descriptor(base, size, miss, gen=0, valid=True):
    return ((base & LINE_MASK)
            | (size & 0x1F) << 42
            | (miss & 0xF) << 47
            | (gen & 0xFF) << 51
            | (1 << 63 if valid else 0))


def decode_descriptor(value):
    return {
        "base": value & LINE_MASK,
        "size": (value >> 42) & 0x1F,
        "miss": (value >> 47) & 0xF,
        "gen": (value >> 51) & 0xFF,
        "valid": (value >> 63) & 1,
    }


def descriptor_valid(value):
    fields = decode_descriptor(value)
    return fields["valid"] == 1 and fields["size"] <= MAX_LOG2_SIZE


def crc32(data):
    return zlib.crc32(data) & MASK32


def crc32_bucket(key, table):
    return crc32(key_bytes(key) + bytes([table & 0x7F]))


def bucket_of(key, table, size):
    return crc32_bucket(key, table) & ((1 << size) - 1)


def entry_line(descriptor, key, table):
    fields = decode_descriptor(descriptor)
    bucket = bucket_of(key, table, fields["size"])
    return (fields["base"] + bucket) & LINE_MASK


def cache_set(bucket, table):
    return (bucket ^ table) & 0x7F


def cache_tag(bucket, table):
    return (table & 0x7F) << 15 | (bucket & ((1 << MAX_LOG2_SIZE) - 1)) >> 7


def encode_entry(key, action, valid=True, spare=0):
    return ((key & MASK256)
            | (action & MASK128) << 256
            | (1 << 384 if valid else 0)
            | (spare & ((1 << 127) - 1)) << 385)


def decode_entry(value):
    return {
        "key": value & MASK256,
        "action": (value >> 256) & MASK128,
        "valid": (value >> 384) & 1,
    }


# ----------------------------------------------------------------------------
# Actions
# ----------------------------------------------------------------------------

def end_action(payload=0, opcode=OP_END):
    return ((payload << 2) | opcode) & MASK128


def jump_action(next_table, payload=0):
    # Bits 14:8 carry the next table and the rest is free payload
    value = ((payload << 2) | OP_JUMP) & MASK128
    value &= ~(0x7F << 8)
    return value | (next_table & 0x7F) << 8


def error_action(cause, table):
    return OP_ERROR | (cause & 0xF) << 8 | (table & 0x7F) << 16


def opcode(action):
    return action & 3


def next_table(action):
    return (action >> 8) & 0x7F


# ----------------------------------------------------------------------------
# Configuration state and register map
# ----------------------------------------------------------------------------

class Config:
    """Registers that steer a walk: profiles, miss table, descriptors."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.profiles = [[0, 0, 0, 0] for _ in range(PROFILE_COUNT)]
        self.miss = [0] * MISS_COUNT
        self.descriptors = [0] * TABLE_COUNT
        self.staging = 0

    def copy(self):
        other = Config()
        other.profiles = [list(words) for words in self.profiles]
        other.miss = list(self.miss)
        other.descriptors = list(self.descriptors)
        other.staging = self.staging
        return other

    def write(self, address, data):
        """Apply one APB write. Returns False when it ends with PSLVERR."""
        address &= 0xFFC
        data &= MASK32
        if not register_mapped(address):
            return False
        if PROFILE_BASE <= address < PROFILE_BASE + 0x80:
            offset = address - PROFILE_BASE
            self.profiles[offset >> 4][(offset >> 2) & 3] = data & PROFILE_WORD_MASK
        elif MISS_BASE <= address < MISS_BASE + 0x80:
            self._write_pair(self.miss, (address - MISS_BASE) >> 3, address, data)
        elif DESC_BASE <= address < DESC_BASE + 0x400:
            self._write_pair(self.descriptors, (address - DESC_BASE) >> 3, address, data)
        return True

    def _write_pair(self, array, index, address, data):
        if address & 4:
            array[index] = (data << 32) | self.staging
        else:
            self.staging = data

    def read(self, address):
        """Value of a register that the model knows, or None (counters)."""
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE
        if PROFILE_BASE <= address < PROFILE_BASE + 0x80:
            offset = address - PROFILE_BASE
            return self.profiles[offset >> 4][(offset >> 2) & 3]
        if MISS_BASE <= address < MISS_BASE + 0x80:
            return 0
        if DESC_BASE <= address < DESC_BASE + 0x400:
            return 0
        return None

    def key(self, profile, header):
        return build_key(header, self.profiles[profile & 7])


def register_mapped(address):
    address &= 0xFFC
    return (address in (REG_ID, REG_CONTROL, REG_LOOKUPS, REG_RESULTS, REG_READS, REG_ERRORS)
            or PROFILE_BASE <= address < PROFILE_BASE + 0x80
            or MISS_BASE <= address < MISS_BASE + 0x80
            or DESC_BASE <= address < DESC_BASE + 0x400)


def profile_address(profile, word):
    return PROFILE_BASE + 16 * profile + 4 * word


def miss_writes(index, value):
    return [(MISS_BASE + 8 * index, value & MASK32),
            (MISS_BASE + 8 * index + 4, (value >> 32) & MASK32)]


def descriptor_writes(table, value):
    return [(DESC_BASE + 8 * table, value & MASK32),
            (DESC_BASE + 8 * table + 4, (value >> 32) & MASK32)]


# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------

class Step:
    __slots__ = ("table", "line", "action")

    def __init__(self, table, line, action):
        self.table = table
        self.line = line
        self.action = action


def walk(config, key, start_table, memory, failed_lines=()):
    """Walk from start_table and return (action, steps).

    memory maps a line address to its 512-bit entry; unlisted lines are 0.
    A read of a line in failed_lines ends with a host read error.
    """
    steps = []
    table = start_table & 0x7F
    for index in range(MAX_TABLES):
        descriptor = config.descriptors[table]
        if not descriptor_valid(descriptor):
            steps.append(Step(table, None, None))
            return error_action(CAUSE_DESCRIPTOR, table), steps
        fields = decode_descriptor(descriptor)
        line = entry_line(descriptor, key, table)
        if line in failed_lines:
            steps.append(Step(table, line, None))
            return error_action(CAUSE_HOST_READ, table), steps
        entry = decode_entry(memory.get(line, 0))
        if entry["valid"] and entry["key"] == key:
            action = entry["action"]
        else:
            action = config.miss[fields["miss"]] & MASK64
        steps.append(Step(table, line, action))
        if opcode(action) != OP_JUMP:
            return action, steps
        if index == MAX_TABLES - 1:
            return error_action(CAUSE_CHAIN, table), steps
        table = next_table(action)
    raise AssertionError("walk did not end")


def lookup(config, profile, start_table, header, memory, failed_lines=()):
    key = config.key(profile, header)
    action, _ = walk(config, key, start_table, memory, failed_lines)
    return action


def lookup_lines(config, profile, start_table, header, memory):
    """Host lines that a walk reads, in order, without errors."""
    key = config.key(profile, header)
    _, steps = walk(config, key, start_table, memory)
    return [step.line for step in steps if step.line is not None]


def outcomes_across_writes(configs, profile, start_table, header, memory):
    """Every action that a walk may return while writes land between its
    steps. configs holds the configuration before the first write and after
    each one; each step uses one of them, never an earlier one than the step
    before it used."""
    key = configs[0].key(profile, header)
    results = []

    def visit(state, table, step):
        config = configs[state]
        descriptor = config.descriptors[table]
        if not descriptor_valid(descriptor):
            action = error_action(CAUSE_DESCRIPTOR, table)
        else:
            line = entry_line(descriptor, key, table)
            entry = decode_entry(memory.get(line, 0))
            if entry["valid"] and entry["key"] == key:
                action = entry["action"]
            else:
                action = config.miss[decode_descriptor(descriptor)["miss"]] & MASK64
            if opcode(action) == OP_JUMP:
                if step == MAX_TABLES - 1:
                    action = error_action(CAUSE_CHAIN, table)
                else:
                    for later in range(state, len(configs)):
                        visit(later, next_table(action), step + 1)
                    return
        if action not in results:
            results.append(action)

    for first in range(len(configs)):
        visit(first, start_table & 0x7F, 0)
    return results


# ----------------------------------------------------------------------------
# Entry cache of one partition
# ----------------------------------------------------------------------------

class EntryCache:
    """Tags and LRU bits of one partition, for lookups that run one at a
    time. A miss reads the line and its first replay fills it. OTHER stands
    for a line that the set held before the lookups started."""

    OTHER = -1

    def __init__(self):
        self.ways = [[None, None] for _ in range(CACHE_SETS)]
        self.lru = [0] * CACHE_SETS

    def preset(self, index, ways, lru):
        self.ways[index] = list(ways)
        self.lru[index] = lru

    def lookup(self, bucket, table):
        """Look up one entry; returns True when it hits."""
        index = cache_set(bucket, table)
        tag = cache_tag(bucket, table)
        ways = self.ways[index]
        if tag in ways:
            self.lru[index] = 1 - ways.index(tag)
            return True
        if ways[0] is None:
            way = 0
        elif ways[1] is None:
            way = 1
        else:
            way = self.lru[index]
        ways[way] = tag
        self.lru[index] = 1 - way
        return False


def serial_reads(entries, order):
    """Host reads of each entry (bucket, table) when one partition looks them
    up in order, one at a time. The set's earlier contents are unknown, so
    every start is tried and the counts must agree."""
    starts = [([None, None], 0), ([EntryCache.OTHER, None], 1), ([None, EntryCache.OTHER], 0)]
    starts += [([EntryCache.OTHER, EntryCache.OTHER], lru) for lru in (0, 1)]
    counts = None
    for ways, lru in starts:
        cache = EntryCache()
        for bucket, table in entries:
            cache.preset(cache_set(bucket, table), ways, lru)
        reads = [0] * len(entries)
        for index in order:
            if not cache.lookup(*entries[index]):
                reads[index] += 1
        if counts is not None and reads != counts:
            raise ValueError("read counts depend on the earlier contents of the set")
        counts = reads
    return counts
