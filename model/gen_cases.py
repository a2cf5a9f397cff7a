#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Case files for the top-level testbench
# ============================================================================
#
# Each file in tests/cases/ is one run of the testbench. It is a text file
# with one record per line, fields separated by spaces and # starting a
# comment. Numbers are hexadecimal without prefix, except where a field is
# marked decimal below.
#
#   P name                     start a phase
#   S key value                phase setting, value decimal (keys below)
#   M line entry               host memory line (42-bit line address, 512 bits)
#   X line count               the next count reads of line (decimal) answer SLVERR
#   W addr data                APB write before the phase's lookups
#   R addr data                APB read before the lookups, data expected
#   U addr data                APB write that must end with PSLVERR
#   V addr                     APB read that must end with PSLVERR
#   C                          APB reads of the four counters, checked
#   F flow profile table header   flow used by L records
#   L tag flow                 lookup of a flow
#   L tag profile table header lookup given in full
#   Q tag count flow action    count lookups (decimal) of a flow, tags from tag
#                              up, each expecting action
#   E tag action               expected action
#   N tag action               action under the configuration after the events
#   A tag action               another action that is also accepted
#   H line min max             host reads of line in the phase, decimal bounds,
#                              line * for all lines, max - for none
#   T index kind args          event once lookup index (decimal, 0 based) of
#                              the phase has been accepted, one of:
#     write addr data [cycles] APB write, which must end within cycles
#                              (decimal, default 1000) clk cycles of its
#                              setup phase
#     idle cycles              wait cycles (decimal) before the next event
#     rate delay cycles least  at least least lookups accepted in the cycles
#                              clk cycles that start delay cycles after the
#                              event before has ended (all decimal)
#     read addr data           APB read, data expected
#     flush cycles             FLUSH set, then read as 1, then as 0 within
#                              cycles (decimal) and only once every read
#                              sent before the write has been answered
#     flushstart               FLUSH set, and the next event runs at once
#     corereset cycles         rst_n low for cycles (decimal)
#     apbreset addr data delay raddr data0 data1
#                              apb_rst_n low delay cycles (decimal) into a
#                              write of data to addr, then a read of raddr
#                              that must give data0 or data1
#
# The memory lines, error counts and APB records of a phase are applied in
# file order before its lookups start, and the events run in order while
# they flow. Without N, a result must be E or an A. With N, a result
# returned before the first event started must be E, a lookup accepted
# after the last event ended must return N, and any other may return E, N
# or an A.
#
# Settings, all decimal, default in brackets:
#   latency [20]        host read latency in cycles
#   jitter [0]          random extra latency, 0 to jitter cycles
#   ooo [1]             answer due reads in random order
#   arready_pct [100]   chance of axi_arready high in a cycle
#   arready_low, arready_high [0]   axi_arready low and high stretches
#   result_drop_pct [0] chance of result_ready low in a cycle
#   result_low, result_high [0]     result_ready low and high stretches;
#                       with result_high 0, one low stretch at phase start
#   result_wait [0]     result_ready high only in the cycle after
#                       result_valid is seen high without a transfer
#   result_hold [0]     result_ready low from the phase start until its
#                       events have run
#   gap [0]             idle cycles after each accepted lookup
#   gap_random [0]      random extra idle cycles, 0 to gap_random
#   serial [0]          offer a lookup only once the last result is back
#   batch [0]           offer lookups in groups of this many, each group only
#                       once every result of the group before it is back
#   drain [1]           wait for every result at the end of the phase
#   measure [0]         1 lookups per kcycle, 2 host reads per latency
#   measure_skip [0]    accepted lookups before the window opens
#   measure_warm [0]    cycles from the first accepted lookup of the phase
#                       before the window opens
#   measure_cycles [0]  window length in cycles
#   measure_tenths [0]  stated host reads per latency in tenths; the
#                       measured figure must lie within 0.1 of it
#   measure_least_tenths [0]
#                       least host reads per latency in tenths that the
#                       measured figure must reach
#   latency_figure [0]  1 one-table hit latency, 2 two-table hit latency
#   held [0]            lookups accepted before the first read response of
#                       the phase, at least
#   max_wait [0]        clk cycles from a lookup's acceptance by which its
#                       result must have returned, 0 for no bound

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import stw_model as model  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases")


# ----------------------------------------------------------------------------
# Case file writer with the model alongside
# ----------------------------------------------------------------------------

class Run:

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.config = model.Config()
        self.memory = {}
        self.lines = ["# Generated by %s; do not edit" % COMMAND,
                      "# Run %s, seed %d" % (name, seed)]
        self.next_tag = 1
        self.flows = []
        self.error_lines = set()
        self.history = []

    def emit(self, text):
        self.lines.append(text)

    def comment(self, text):
        self.emit("# " + text)

    def save(self):
        path = os.path.join(OUTPUT, self.name + ".txt")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return path

    # Phases and settings

    def phase(self, name, **settings):
        self.emit("P %s" % name)
        for key, value in settings.items():
            self.emit("S %s %d" % (key, value))

    # APB

    def write(self, address, data):
        assert self.config.write(address, data), hex(address)
        self.history.append((address, data & model.MASK32))
        self.emit("W %03x %08x" % (address, data & model.MASK32))

    def read(self, address):
        value = self.config.read(address)
        assert value is not None
        self.emit("R %03x %08x" % (address, value))

    def write_error(self, address, data):
        assert not self.config.write(address, data)
        self.emit("U %03x %08x" % (address, data))

    def read_error(self, address):
        assert not model.register_mapped(address)
        self.emit("V %03x" % address)

    def counters(self):
        self.emit("C")

    def set_profile(self, profile, selects):
        for word, value in enumerate(model.profile_words(selects)):
            self.write(model.profile_address(profile, word), value)

    def set_miss(self, index, action):
        for address, data in model.miss_writes(index, action):
            self.write(address, data)

    def set_descriptor(self, table, base, size, miss, gen=0, valid=True):
        value = model.encode_descriptor(base, size, miss, gen, valid)
        for address, data in model.descriptor_writes(table, value):
            self.write(address, data)
        return value

    # Host memory

    def set_line(self, line, entry):
        self.memory[line] = entry
        self.emit("M %011x %0128x" % (line, entry))

    def set_errors(self, line, count):
        self.error_lines.add(line)
        self.emit("X %011x %d" % (line, count))

    def reads(self, line, low, high=None):
        text = "*" if line is None else "%011x" % line
        self.emit("H %s %d %s" % (text, low, "-" if high is None else "%d" % high))

    # Flows and lookups

    def flow(self, profile, table, header):
        index = len(self.flows)
        self.flows.append((profile, table, header))
        self.emit("F %x %x %02x %0128x" % (index, profile, table, header))
        return index

    def key_of(self, flow, config=None):
        profile, _, header = self.flows[flow]
        return (config or self.config).key(profile, header)

    def expected(self, flow, config=None, failed_lines=()):
        profile, table, header = self.flows[flow]
        return model.lookup(config or self.config, profile, table, header,
                            self.memory, failed_lines)

    def bucket_of_flow(self, flow):
        """Bucket and table of the first step of a flow."""
        profile, table, header = self.flows[flow]
        size = model.decode_descriptor(self.config.descriptors[table])["size"]
        return model.bucket_of(self.config.key(profile, header), table, size), table

    def lines_of(self, flow):
        profile, table, header = self.flows[flow]
        return model.lookup_lines(self.config, profile, table, header, self.memory)

    def lookup(self, flow, expect=None, alternatives=(), new=None):
        tag = self.next_tag
        self.next_tag += 1
        assert tag < 0x10000
        if expect is None:
            expect = self.expected(flow)
        self.emit("L %04x %x" % (tag, flow))
        self.emit("E %04x %032x" % (tag, expect))
        if new is not None:
            self.emit("N %04x %032x" % (tag, new))
        for action in alternatives:
            if action != expect and action != new:
                self.emit("A %04x %032x" % (tag, action))
        return tag

    def stream(self, flow, count):
        """Lookups of one flow under one expected action, the tags starting
        again at 1 where they would run past ffff."""
        if self.next_tag + count > 0x10000:
            self.next_tag = 1
        self.emit("Q %04x %d %x %032x" % (self.next_tag, count, flow, self.expected(flow)))
        self.next_tag += count

    def lookup_with_errors(self, flow):
        """Lookup whose host reads may hit an injected error on any line."""
        expect = self.expected(flow)
        alternatives = []
        for line in self.lines_of(flow):
            if line in self.error_lines:
                action = self.expected(flow, failed_lines=(line,))
                if action not in alternatives:
                    alternatives.append(action)
        return self.lookup(flow, expect, alternatives)

    def event(self, index, kind, *args):
        self.emit(("T %d %s %s" % (index, kind, " ".join(args))).rstrip())

    # Building blocks

    def random_header(self):
        return self.rng.getrandbits(512)

    def random_payload(self):
        return self.rng.getrandbits(126)

    def random_end(self):
        opcode = self.rng.choice([model.OP_END, model.OP_END, model.OP_END_RESERVED])
        return model.end_action(self.random_payload(), opcode)

    def random_jump(self, table):
        return model.jump_action(table, self.random_payload())

    def place_chain(self, profile, tables, final, header=None, sets=None, set_limit=2):
        """Write the entries of one chain and return its flow, or None when a
        line is taken by another key or a cache set would go over set_limit."""
        header = self.random_header() if header is None else header
        key = self.config.key(profile, header)
        entries = []
        touched = {}
        for index, table in enumerate(tables):
            descriptor = self.config.descriptors[table]
            fields = model.decode_descriptor(descriptor)
            bucket = model.bucket_of(key, table, fields["size"])
            line = model.entry_line(descriptor, key, table)
            if line in self.memory or line in [item[0] for item in entries]:
                return None
            if sets is not None:
                cache_set = model.cache_set(bucket, table)
                tag = (table, bucket)
                if tag not in sets.get(cache_set, set()):
                    touched[cache_set] = touched.get(cache_set, 0) + 1
                    if len(sets.get(cache_set, set())) + touched[cache_set] > set_limit:
                        return None
            if index + 1 < len(tables):
                action = self.random_jump(tables[index + 1])
            else:
                action = final
            spare = self.rng.getrandbits(127)
            entries.append((line, model.encode_entry(key, action, True, spare), table, bucket))
        for line, entry, table, bucket in entries:
            if sets is not None:
                sets.setdefault(model.cache_set(bucket, table), set()).add((table, bucket))
            self.set_line(line, entry)
        return self.flow(profile, tables[0], header)

    def chain_flow(self, profile, tables, final=None, sets=None, set_limit=2):
        for _ in range(10000):
            flow = self.place_chain(profile, tables,
                                    self.random_end() if final is None else final,
                                    sets=sets, set_limit=set_limit)
            if flow is not None:
                return flow
        raise RuntimeError("no free entries for chain %s" % tables)

    def header_for_set(self, profile, table, target):
        """Header whose key falls in cache set target of table, on a free line."""
        descriptor = self.config.descriptors[table]
        size = model.decode_descriptor(descriptor)["size"]
        while True:
            header = self.random_header()
            key = self.config.key(profile, header)
            bucket = model.bucket_of(key, table, size)
            line = model.entry_line(descriptor, key, table)
            if model.cache_set(bucket, table) == target and line not in self.memory:
                return header

    def miss_flow(self, profile, table, avoid=()):
        """Flow whose entry line in table is empty and not in avoid."""
        for _ in range(10000):
            header = self.random_header()
            key = self.config.key(profile, header)
            line = model.entry_line(self.config.descriptors[table], key, table)
            if line not in self.memory and line not in avoid:
                return self.flow(profile, table, header), line
        raise RuntimeError("no empty line in table %d" % table)

    def miss_flow_in_sets(self, profile, table, sets, taken):
        """Flow whose entry line in table is empty, not in taken and falls
        in one of sets; the line is added to taken."""
        descriptor = self.config.descriptors[table]
        size = model.decode_descriptor(descriptor)["size"]
        while True:
            header = self.random_header()
            key = self.config.key(profile, header)
            bucket = model.bucket_of(key, table, size)
            line = model.entry_line(descriptor, key, table)
            if (model.cache_set(bucket, table) in sets and line not in self.memory
                    and line not in taken):
                taken.add(line)
                return self.flow(profile, table, header)

    def random_profile(self, disabled=2):
        selects = [(self.rng.randrange(32), True) for _ in range(16)]
        for field in self.rng.sample(range(16), disabled):
            selects[field] = (self.rng.randrange(32), False)
        return selects

    def standard_setup(self, profiles=(0, 1, 2, 3), misses=16):
        """Profiles and miss table of a fresh run."""
        self.set_profile(0, [(word, True) for word in range(16)])
        for profile in profiles:
            if profile:
                self.set_profile(profile, self.random_profile())
        for index in range(misses):
            self.set_miss(index, model.end_action(self.random_payload()))


def table_base(table):
    return table << 24


def passes_over(run, flows, passes):
    """Lookups of every flow, passes times over, in list order."""
    for _ in range(passes):
        for flow in flows:
            run.lookup(flow)


# ----------------------------------------------------------------------------
# workload: every entry cached, four-table chains, full rate
# ----------------------------------------------------------------------------

def gen_workload():
    run = Run("workload", 101)
    run.phase("setup")
    run.standard_setup()
    for table in range(10, 18):
        run.set_descriptor(table, table_base(table), run.rng.randrange(12, 19), table - 10)
    run.set_descriptor(20, table_base(20), 10, 0)
    run.set_descriptor(21, table_base(21), 10, 1)
    run.set_descriptor(22, table_base(22), 10, 2)

    # Every entry sits in a set that holds at most two, so every partition
    # can hold every entry whatever the dispatch order.
    sets = {}
    flows = []
    for index in range(41):
        tables = run.rng.sample(range(10, 18), 4)
        flows.append(run.chain_flow(index % 4, tables, sets=sets))
    one_table = run.chain_flow(0, [20], sets=sets)
    two_table = run.chain_flow(0, [21, 22], sets=sets)
    run.comment("%d cache sets used, at most two entries each" % len(sets))

    # Warm up: 43 is prime to four, so under round-robin dispatch any four
    # passes put every flow in every partition.
    run.phase("warm", gap=7, latency=20)
    passes_over(run, flows + [one_table, two_table], 5)

    run.phase("hit_one_table", serial=1, gap=30, latency_figure=1)
    for _ in range(8):
        run.lookup(one_table)
    run.phase("hit_two_tables", serial=1, gap=30, latency_figure=2)
    for _ in range(8):
        run.lookup(two_table)

    run.phase("steady", measure=1, measure_skip=300, measure_cycles=2000)
    passes_over(run, flows, 62)

    # Single-cycle result_ready drops with descriptor writes in traffic: one
    # to a table that the traffic does not use, one rewriting a used table
    run.phase("drops", result_drop_pct=4)
    passes_over(run, flows, 60)
    unused = model.encode_descriptor(table_base(90), 5, 3)
    same = run.config.descriptors[10]
    for address, data in model.descriptor_writes(90, unused) + model.descriptor_writes(10, same):
        run.event(150, "write", "%03x" % address, "%08x" % data)
        run.config.write(address, data)
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# missbound: every lookup misses, host latency 100
# ----------------------------------------------------------------------------

# Stated steady-state figure in tenths of a host read per host latency, and
# the least figure that specification 14.3 allows. The window opens 6,000
# cycles after the first lookup, once every walker's contexts have filled.
MISSBOUND_TENTHS = 295
MISSBOUND_LEAST_TENTHS = 291

# With result_ready held low, each walker retires a walk into each of its
# eight result FIFO entries and the port register takes one more. Each line
# buffer then holds a landed line whose walk replays for want of a result
# credit, so the block sends exactly 4 x (8 + 12) + 1 reads and stops. A
# line buffer that is never freed leaves the count short.
HELD_LOOKUPS = 100
HELD_READS = 81


def gen_missbound():
    run = Run("missbound", 202)
    run.phase("setup")
    run.standard_setup(profiles=(0,))
    run.set_descriptor(30, table_base(30), 22, 3)
    count = 9000
    taken = set()
    flows = []
    for _ in range(count):
        flow, line = run.miss_flow(0, 30, taken)
        taken.add(line)
        flows.append(flow)
    run.phase("misses", latency=100, ooo=0, measure=2, measure_warm=6000, measure_cycles=20000,
              measure_tenths=MISSBOUND_TENTHS, measure_least_tenths=MISSBOUND_LEAST_TENTHS)
    for flow in flows:
        run.lookup(flow)
    run.reads(None, count)
    run.counters()

    # Results held twice, the line buffers freed in between
    reads = count
    for name in ("results_held", "results_held_again"):
        run.phase(name, ooo=0, result_hold=1)
        for _ in range(HELD_LOOKUPS):
            flow, line = run.miss_flow(0, 30, taken)
            taken.add(line)
            run.lookup(flow)
        run.event(0, "idle", "1000")
        run.event(0, "read", "%03x" % model.REG_READS, "%08x" % (reads + HELD_READS))
        reads += HELD_LOOKUPS
    run.save()


# ----------------------------------------------------------------------------
# chains: one to nine tables, limits, errors and the register map
# ----------------------------------------------------------------------------

def gen_chains():
    run = Run("chains", 303)
    run.phase("registers")
    run.read(model.REG_ID)
    run.write(model.REG_ID, 0x12345678)
    run.read(model.REG_ID)
    run.counters()
    run.write(model.REG_LOOKUPS, 0xFFFF)
    run.counters()
    for address in (0x008, 0x00C, 0x020, 0x0FC, 0x180, 0x1FC, 0x280, 0x3FC, 0x800, 0xFFC):
        run.read_error(address)
        run.write_error(address, 0xFFFFFFFF)

    # Profiles, with reserved selector bits set in the writes
    run.standard_setup(profiles=range(8))
    for profile in range(8):
        for word in range(4):
            run.read(model.profile_address(profile, word))
    run.write(model.profile_address(7, 2), 0xFFFFFFFF)
    run.read(model.profile_address(7, 2))
    run.set_profile(7, [(31 - field, field % 3 != 0) for field in range(16)])
    run.write(model.profile_address(6, 1), 0xE1E2E3E4)
    for index in range(16):
        run.read(model.MISS_BASE + 8 * index)
        run.read(model.MISS_BASE + 8 * index + 4)
    run.read(model.DESC_BASE + 8 * 5)
    run.read(model.DESC_BASE + 8 * 5 + 4)

    # Chain tables 40 to 48, one size each
    for table in range(40, 49):
        run.set_descriptor(table, table_base(table), run.rng.randrange(8, 23), table % 16)
    flows = []
    for length in range(1, 10):
        for profile in range(8):
            tables = [40 + (profile + step) % 9 for step in range(length)]
            flows.append(run.chain_flow(profile, tables))

    # Self loop: eight visits to table 49, then the chain error
    run.set_descriptor(49, table_base(49), 8, 1)
    loop = run.chain_flow(2, [49], final=model.jump_action(49, 0x55))

    # Miss actions that jump: 50 misses to 51, 51 hits
    run.set_miss(4, model.jump_action(51, 0x1234))
    run.set_descriptor(50, table_base(50), 9, 4)
    run.set_descriptor(51, table_base(51), 9, 5)
    miss_jump = []
    for _ in range(4):
        header = run.random_header()
        flow = run.place_chain(0, [51], run.random_end(), header=header)
        if flow is not None:
            miss_jump.append(run.flow(0, 50, header))

    # Misses only: 52 and 53 miss into each other up to the limit
    for table in (52, 53):
        run.set_descriptor(table, table_base(table), 6, 8 + table - 52)
    run.set_miss(8, model.jump_action(53, 0x77))
    run.set_miss(9, model.jump_action(52, 0x99))
    miss_loop = [run.miss_flow(profile, 52)[0] for profile in range(3)]

    # Invalid descriptors: valid clear, size over 22, never written
    run.set_descriptor(61, table_base(61), 10, 0, valid=False)
    run.set_descriptor(62, table_base(62), 23, 0)
    run.set_descriptor(63, table_base(63), 31, 0)
    invalid = []
    for table in (61, 62, 63, 127):
        invalid.append(run.flow(0, table, run.random_header()))
    into_invalid = []
    for target in (61, 62, 127):
        into_invalid.append(run.chain_flow(1, [40, 41, 42], final=model.jump_action(target, 3)))

    # Sizes 0 and 22, a base that wraps, the staging register shared
    run.set_descriptor(64, table_base(64), 0, 2)
    size_zero = [run.chain_flow(3, [64]), run.flow(4, 64, run.random_header())]
    run.set_descriptor(65, table_base(65), 22, 6)
    size_max = [run.chain_flow(5, [65]) for _ in range(4)]
    run.set_descriptor(66, model.LINE_MASK - 2, 3, 7)
    wrap = [run.chain_flow(6, [66]) for _ in range(4)]
    wrap += [run.miss_flow(6, 66)[0] for _ in range(2)]

    run.write(model.DESC_BASE + 8 * 67, table_base(67) & model.MASK32)
    run.write(model.MISS_BASE + 8 * 11 + 4, 0x00000000)
    run.write(model.DESC_BASE + 8 * 67 + 4,
              (model.encode_descriptor(table_base(67), 7, 11) >> 32) & model.MASK32)
    run.write(model.DESC_BASE + 8 * 68 + 4,
              (model.encode_descriptor(table_base(67), 7, 11) >> 32) & model.MASK32)
    staging = [run.flow(0, 67, run.random_header()) for _ in range(2)]
    staging += [run.flow(0, 68, run.random_header()) for _ in range(2)]

    # Entries that must miss: valid clear, key one bit off
    run.set_descriptor(69, table_base(69), 12, 12)
    near_miss = []
    for flip in (None, 0, 255, 100):
        header = run.random_header()
        key = run.config.key(0, header)
        line = model.entry_line(run.config.descriptors[69], key, 69)
        if flip is None:
            entry = model.encode_entry(key, run.random_end(), valid=False)
        else:
            entry = model.encode_entry(key ^ (1 << flip), run.random_end())
        run.set_line(line, entry)
        near_miss.append(run.flow(0, 69, header))

    run.phase("serial", serial=1, gap=3, latency=12)
    groups = (flows + [loop] + miss_jump + miss_loop + invalid + into_invalid
              + size_zero + size_max + wrap + staging + near_miss)
    for flow in groups:
        run.lookup(flow)
    run.counters()

    run.phase("pipelined", latency=30, jitter=40, arready_pct=70, result_drop_pct=20, gap_random=2)
    for _ in range(3):
        for flow in run.rng.sample(groups, len(groups)):
            run.lookup(flow)
    run.counters()

    # Stored opcode 3 is returned unchanged and counts in ERRORS
    run.phase("stored_error")
    run.set_miss(13, model.end_action(0xABCDEF, model.OP_ERROR))
    run.set_descriptor(70, table_base(70), 8, 13)
    stored = [run.chain_flow(0, [70], final=model.end_action(0x12345, model.OP_ERROR)),
              run.flow(1, 70, run.random_header())]
    for flow in stored:
        run.lookup(flow)
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# cachedinvalid: entries with the valid bit clear, read and then cached
# ----------------------------------------------------------------------------

def cleared_flow(run, profile, tables, used_sets):
    """Flow whose last table holds its own key with the valid bit clear,
    reached by entry jumps through the tables before it. Every line is
    free and in a cache set of its own."""
    while True:
        header = run.random_header()
        key = run.config.key(profile, header)
        places = []
        for table in tables:
            descriptor = run.config.descriptors[table]
            bucket = model.bucket_of(key, table, model.decode_descriptor(descriptor)["size"])
            places.append((model.entry_line(descriptor, key, table), model.cache_set(bucket, table)))
        lines = [line for line, _ in places]
        sets = [cache_set for _, cache_set in places]
        if (len(set(lines)) == len(lines) and len(set(sets)) == len(sets)
                and not any(line in run.memory for line in lines)
                and not any(cache_set in used_sets for cache_set in sets)):
            break
    used_sets.update(sets)
    for index, (line, _) in enumerate(places):
        if index + 1 < len(tables):
            run.set_line(line, model.encode_entry(key, run.random_jump(tables[index + 1])))
        else:
            run.set_line(line, model.encode_entry(key, run.random_end(), valid=False))
    return run.flow(profile, tables[0], header)


def gen_cachedinvalid():
    run = Run("cachedinvalid", 1616)
    run.phase("setup")
    run.standard_setup(profiles=(0, 1))
    run.set_descriptor(72, table_base(72), 10, 3)
    run.set_descriptor(73, table_base(73), 12, 4)
    used_sets = set()
    flows = [cleared_flow(run, number % 2, [72], used_sets) for number in range(4)]
    flows += [cleared_flow(run, number % 2, [73, 72], used_sets) for number in range(2)]

    # Each lookup goes to all four partitions in one batch. The first pass
    # reads and caches every line, and the second must hit the cleared
    # entries and still take the miss action of table 72.
    run.phase("read", batch=model.PARTITIONS, latency=20)
    for flow in flows:
        for _ in range(model.PARTITIONS):
            run.lookup(flow)
    for flow in flows:
        for line in run.lines_of(flow):
            run.reads(line, model.PARTITIONS, model.PARTITIONS)
    run.phase("cached", batch=model.PARTITIONS, latency=20)
    for flow in flows:
        for _ in range(model.PARTITIONS):
            run.lookup(flow)
    run.reads(None, 0, 0)
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# joins: joins around the landing, set conflicts, replacement in every set
# ----------------------------------------------------------------------------

def gen_joins():
    run = Run("joins", 404)
    run.phase("setup")
    run.standard_setup()
    for table in range(80, 84):
        run.set_descriptor(table, table_base(table), 16, table - 80)

    cases = [(24, 0, 0), (25, 0, 0), (26, 0, 0), (27, 0, 0),
             (40, 1, 0), (41, 1, 0), (42, 2, 0), (43, 3, 0),
             (60, 0, 0), (61, 0, 0), (100, 0, 0), (50, 0, 6), (9, 0, 0), (10, 1, 0)]
    for number, (latency, gap, jitter) in enumerate(cases):
        tables = [80 + number % 4] if number % 3 else [80 + number % 4, 80 + (number + 1) % 4]
        flow = run.chain_flow(number % 4, tables)
        run.phase("join_%d_%d_%d" % (latency, gap, jitter), latency=latency, gap=gap,
                  jitter=jitter, ooo=1)
        count = (latency + 70) // (gap + 1)
        for _ in range(count):
            run.lookup(flow)
        for line in run.lines_of(flow):
            run.reads(line, 1, 4)

    # Different flows join one read when their keys are equal: profile 5
    # takes words 0 to 3 only, and the flows differ in the upper words
    run.set_profile(5, [(word, word < 4) for word in range(16)])
    shared = [run.chain_flow(5, [81])]
    base_header = run.flows[shared[0]][2]
    for _ in range(5):
        shared.append(run.flow(5, 81, base_header ^ (run.rng.getrandbits(256) << 256)))
    run.phase("join_shared", latency=35, jitter=3)
    for _ in range(20):
        for flow in shared:
            run.lookup(flow)

    # Fills and new walks in one set: four entries per set over three sets,
    # so every partition keeps evicting and retraffic_lines them
    for table in range(84, 88):
        run.set_descriptor(table, table_base(table), 14, 4 + table - 84)
    conflict = []
    for target in (5, 77, 126):
        for number in range(5):
            table = 84 + number % 4
            profile = run.rng.randrange(4)
            header = run.header_for_set(profile, table, target)
            conflict.append(run.place_chain(profile, [table], run.random_end(), header=header))
    run.comment("%d flows over three cache sets" % len(conflict))
    for latency, jitter, count in ((4, 3, 900), (12, 10, 900), (2, 0, 600)):
        run.phase("set_conflict_%d" % latency, latency=latency, jitter=jitter, ooo=1)
        for _ in range(count):
            run.lookup(run.rng.choice(conflict))

    # Replacement in every set. Each access goes to all four partitions in
    # one batch, and the order A B A C A B C B gives read counts that do not
    # depend on what the set held before.
    run.phase("lru_every_set", batch=model.PARTITIONS, latency=6)
    for table in range(88, 91):
        run.set_descriptor(table, table_base(table), 16, table - 80)
    for target in range(128):
        entries = []
        for table in range(88, 91):
            profile = run.rng.randrange(4)
            header = run.header_for_set(profile, table, target)
            entries.append(run.place_chain(profile, [table], run.random_end(), header=header))
        order = [0, 1, 0, 2, 0, 1, 2, 1]
        for index in order:
            for _ in range(model.PARTITIONS):
                run.lookup(entries[index])
        counts = model.serial_reads([run.bucket_of_flow(flow) for flow in entries], order)
        for flow, count in zip(entries, counts):
            run.reads(run.lines_of(flow)[0], model.PARTITIONS * count, model.PARTITIONS * count)
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# joinstall: three walks on one line buffer, the last held by result credits
# ----------------------------------------------------------------------------

# Line buffers held by slow reads ahead of the three walks, so that they
# take each of the low buffers in turn. Seven slow reads and the walks' own
# fill the eight read slots.
HELD_BUFFERS = range(8)


def gen_joinstall():
    run = Run("joinstall", 1717)
    run.phase("setup")
    run.standard_setup(profiles=(0,))
    run.set_miss(5, model.jump_action(80, run.random_payload()))
    run.set_descriptor(40, table_base(40), 10, 0, valid=False)
    run.set_descriptor(50, table_base(50), 16, 2)
    run.set_descriptor(80, table_base(80), 12, 2)
    fillers = [run.flow(0, 40, run.random_header()) for _ in range(4)]
    taken = set()

    def fresh_header(table):
        while True:
            header = run.random_header()
            key = run.config.key(0, header)
            line = model.entry_line(run.config.descriptors[table], key, table)
            if line not in run.memory and line not in taken:
                taken.add(line)
                return header, key, line

    # Each first table has one bucket, so every key shares its line, and
    # its miss action jumps to table 80. The held walk hits the entry of
    # that line and ends, the two others miss it and jump on to lines of
    # their own, and the held walk's line in table 80 stays empty.
    rounds = []
    for number, holders in enumerate(buffer for buffer in HELD_BUFFERS for _ in range(2)):
        first = 60 + number
        run.set_descriptor(first, table_base(first), 0, 5)
        holding = []
        for _ in range(holders):
            header, key, line = fresh_header(50)
            run.set_line(line, model.encode_entry(key, run.random_end()))
            holding.append(run.flow(0, 50, header))
        header, key, line = fresh_header(80)
        second_lines = [line]
        walks = [run.flow(0, first, header)]
        first_line = model.entry_line(run.config.descriptors[first], key, first)
        run.set_line(first_line, model.encode_entry(key, run.random_end()))
        for _ in range(2):
            header, key, line = fresh_header(80)
            run.set_line(line, model.encode_entry(key, run.random_end()))
            walks.append(run.flow(0, first, header))
            second_lines.append(line)
        order = (0, 1, 2) if number % 2 == 0 else (1, 0, 2)
        rounds.append((holding, [walks[index] for index in order], first_line, second_lines))

    # Ten failing lookups for each partition use up its result credits, so
    # every walk that ends after them keeps replaying. The holders' reads
    # stay out past the next phase and keep the lowest line buffers. The
    # held walk allocates the next buffer, or joins it, and keeps replaying
    # from it while the other two retire their replays and miss again. A
    # buffer freed one waiter early is then allocated again and lands
    # another line under the held walk.
    for number, (holding, walks, first_line, second_lines) in enumerate(rounds):
        run.phase("held_buffers_%d" % number, latency=800, ooo=0, result_low=600, drain=0)
        for _ in range(10):
            for flow in fillers:
                run.lookup(flow)
        for flow in holding:
            for _ in range(model.PARTITIONS):
                run.lookup(flow)
        run.phase("held_waiter_%d" % number, latency=100, ooo=0, result_low=600)
        for flow in walks:
            for _ in range(model.PARTITIONS):
                run.lookup(flow)
        for line in [first_line] + second_lines[1:]:
            run.reads(line, model.PARTITIONS, model.PARTITIONS)
        run.reads(second_lines[0], 0, 0)
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# errors: host read errors, the refetch after an error, a busy flow
# ----------------------------------------------------------------------------

def gen_errors():
    run = Run("errors", 505)
    run.phase("setup")
    run.standard_setup()
    for table in range(90, 96):
        run.set_descriptor(table, table_base(table), 12, table - 90)

    # Serial lookups read until one succeeds, so the first five reads fail
    # wherever they are sent
    single = run.chain_flow(0, [90])
    double = run.chain_flow(1, [91, 92])
    run.phase("refetch_one_table", serial=1, gap=5, latency=15)
    line = run.lines_of(single)[0]
    run.set_errors(line, 5)
    for number in range(9):
        failed = (line,) if number < 5 else ()
        run.lookup(single, run.expected(single, failed_lines=failed))
    run.reads(line, 6)
    run.phase("refetch_second_table", serial=1, gap=5, latency=15)
    line = run.lines_of(double)[1]
    run.set_errors(line, 5)
    for number in range(9):
        failed = (line,) if number < 5 else ()
        run.lookup(double, run.expected(double, failed_lines=failed))
    run.reads(line, 6)

    # A busy flow whose first read fails: the error may reach the lookups
    # that joined that read, and no lookup long after it
    for number, (latency, count) in enumerate(((40, 1), (30, 4), (70, 2))):
        busy = run.chain_flow(2, [93 + number])
        line = run.lines_of(busy)[0]
        run.phase("busy_error_%d" % number, latency=latency, drain=0)
        run.set_errors(line, count)
        failure = run.expected(busy, failed_lines=(line,))
        for _ in range(latency + 90):
            run.lookup(busy, alternatives=[failure])
        run.phase("busy_after_%d" % number, latency=latency)
        for _ in range(240):
            run.lookup(busy)

    # Errors on many lines at once, then the same flows again
    for table in range(96, 99):
        run.set_descriptor(table, table_base(table), 10, table - 90)
    mixed = []
    for _ in range(25):
        tables = run.rng.sample(range(96, 99), run.rng.randrange(1, 4))
        mixed.append(run.chain_flow(run.rng.randrange(4), tables))
    run.phase("mixed_errors", latency=25, jitter=30, ooo=1, gap=1)
    erring = set()
    for flow in mixed:
        for line in run.lines_of(flow):
            if run.rng.random() < 0.3 and line not in erring:
                erring.add(line)
                run.set_errors(line, 1)
    for _ in range(6):
        for flow in mixed:
            run.lookup_with_errors(flow)
    run.phase("mixed_after", latency=25, jitter=30, ooo=1, gap=1)
    for _ in range(4):
        for flow in mixed:
            run.lookup_with_errors(flow)
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# backpressure: long result stalls, full contexts, replays under a stall
# ----------------------------------------------------------------------------

def gen_backpressure():
    run = Run("backpressure", 606)
    run.phase("setup")
    run.standard_setup()
    run.set_descriptor(100, table_base(100), 10, 0, valid=False)
    for table in range(101, 105):
        run.set_descriptor(table, table_base(table), 16, table - 100)
    fillers = [run.flow(0, 100, run.random_header()) for _ in range(64)]

    for number in range(2):
        shared = run.chain_flow(1, [101] if number == 0 else [101, 103])
        others = [run.chain_flow(2, [102]) for _ in range(120)]
        run.phase("stalled_line_%d" % number, latency=150, gap=3, result_low=900, result_high=0)
        for flow in fillers:
            run.lookup(flow)
        for _ in range(16):
            run.lookup(shared)
        for flow in others:
            run.lookup(flow)
        for line in run.lines_of(shared):
            run.reads(line, 1, 4)

    # Both channels held back in long stretches
    mixed = [run.chain_flow(run.rng.randrange(4), run.rng.sample(range(101, 105), 2)) for _ in range(40)]
    run.phase("stretches", latency=30, jitter=30, ooo=1, arready_low=40, arready_high=10,
              result_low=300, result_high=60)
    for _ in range(500):
        run.lookup(run.rng.choice(mixed + fillers[:4]))
    run.phase("random_stalls", latency=10, jitter=60, ooo=1, arready_pct=30, result_drop_pct=60)
    for _ in range(500):
        run.lookup(run.rng.choice(mixed + fillers[:4]))

    # Every context of every partition waits on one slow read, and four
    # more walks wait in each new-walk queue
    capacity = model.PARTITIONS * (model.CONTEXTS + model.QUEUE_DEPTH)
    run.phase("contexts_full", latency=800, held=capacity)
    run.set_descriptor(105, table_base(105), 12, 5)
    waiting = run.chain_flow(3, [105])
    for _ in range(300):
        run.lookup(waiting)
    for line in run.lines_of(waiting):
        run.reads(line, model.PARTITIONS, model.PARTITIONS)

    # A replay leaves the LRU bit alone. X is filled and its walk keeps
    # replaying for lack of a result credit, Y hits after the fill, so Z
    # must evict X and Y stays cached. Y then jumps to an invalid table, so
    # its walk repeats a step that does not touch the cache.
    run.phase("replay_lru_warm", batch=model.PARTITIONS)
    run.set_descriptor(106, table_base(106), 14, 6)
    run.set_descriptor(107, table_base(107), 10, 7, valid=False)
    target = run.rng.randrange(128)
    stalled = run.place_chain(1, [106], run.random_end(), header=run.header_for_set(1, 106, target))
    hitting = run.place_chain(1, [106], model.jump_action(107, 0x3C),
                              header=run.header_for_set(1, 106, target))
    evicting = run.place_chain(1, [106], run.random_end(), header=run.header_for_set(1, 106, target))
    entries = [run.bucket_of_flow(flow) for flow in (stalled, hitting, evicting)]
    for _ in range(model.PARTITIONS):
        run.lookup(hitting)

    # Ten failing lookups for each partition are more than its eight result
    # credits and the result port register take, so every later walk keeps
    # repeating its last step until the stall ends
    run.phase("replay_lru_credits", gap=3, result_low=4000, drain=0)
    for flow in fillers[:40]:
        run.lookup(flow)
    run.phase("replay_lru_stall", gap=150, result_low=2500)
    for flow in (stalled, hitting, evicting):
        for _ in range(model.PARTITIONS):
            run.lookup(flow)
    run.phase("replay_lru_check", batch=model.PARTITIONS)
    for flow in (hitting, stalled):
        for _ in range(model.PARTITIONS):
            run.lookup(flow)
    before = model.serial_reads(entries, [1, 0, 1, 2])
    after = model.serial_reads(entries, [1, 0, 1, 2, 1, 0])
    for flow, index in ((hitting, 1), (stalled, 0)):
        count = model.PARTITIONS * (after[index] - before[index])
        run.reads(run.lines_of(flow)[0], count, count)

    # Every context of every partition busy on its own missing line, so
    # that all but eight per partition find no read slot and wait blocked
    capacity = model.PARTITIONS * (model.CONTEXTS + model.QUEUE_DEPTH)
    run.phase("slots_full", latency=600, held=capacity)
    run.set_descriptor(108, table_base(108), 16, 8)
    taken = set()
    for _ in range(capacity + 16):
        flow, line = run.miss_flow(2, 108, taken)
        taken.add(line)
        run.lookup(flow)

    # Pairs of walks on one missing line, so that a walk woken by a landing
    # is often the last candidate while a walk slot stays free
    run.phase("pairs_full", latency=600, held=capacity)
    for _ in range(capacity // 8 + 2):
        flow, line = run.miss_flow(2, 108, taken)
        taken.add(line)
        for _ in range(8):
            run.lookup(flow)

    # A parser that waits for result_valid before raising result_ready
    run.phase("valid_first", latency=20, gap_random=4, result_wait=1)
    for _ in range(200):
        run.lookup(run.rng.choice(mixed + fillers[:4]))
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# config: profile, miss action and descriptor writes in traffic
# ----------------------------------------------------------------------------

def window_lookups(run, flows, count, writes, index):
    """Lookups around writes that run as events at lookup index."""
    configs = [run.config.copy()]
    for address, data in writes:
        config = configs[-1].copy()
        assert config.write(address, data)
        if address & 4 or address < model.MISS_BASE:
            configs.append(config)
        else:
            configs[-1] = config
    old = configs[0]
    new = configs[-1]
    for number in range(count):
        flow = flows[number % len(flows)]
        profile, table, header = run.flows[flow]
        expect = model.lookup(old, profile, table, header, run.memory)
        after = model.lookup(new, profile, table, header, run.memory)
        mixed = model.outcomes_across_writes(configs, profile, table, header, run.memory)
        run.lookup(flow, expect, mixed, new=after)
    for address, data in writes:
        run.event(index, "write", "%03x" % address, "%08x" % data)
    run.config = new


def gen_config():
    run = Run("config", 707)
    run.phase("setup")
    run.standard_setup()
    for table in range(110, 117):
        run.set_descriptor(table, table_base(table), 14, table - 110)

    # Profile 1 before and after a write of its word 1: entries for both keys
    old_words = list(run.config.profiles[1])
    new_selects = run.random_profile(disabled=3)
    new_words = model.profile_words(new_selects)
    profile_flows = []
    for _ in range(12):
        flow = run.chain_flow(1, [110])
        changed = run.config.copy()
        changed.write(model.profile_address(1, 1), new_words[1])
        profile, table, header = run.flows[flow]
        key = changed.key(1, header)
        line = model.entry_line(run.config.descriptors[110], key, 110)
        if line not in run.memory:
            run.set_line(line, model.encode_entry(key, run.random_end()))
        profile_flows.append(flow)
    run.phase("profile_write", gap=1, latency=20)
    window_lookups(run, profile_flows, 320, [(model.profile_address(1, 1), new_words[1])], 100)
    run.phase("profile_after")
    run.read(model.profile_address(1, 1))
    for flow in profile_flows:
        run.lookup(flow)
    assert old_words[1] != new_words[1]

    # Miss action 5 changes from a jump to 112 to a jump to 113
    run.set_miss(5, model.jump_action(112, 0x5A))
    run.set_descriptor(111, table_base(111), 14, 5)
    run.set_descriptor(112, table_base(112), 14, 6)
    run.set_descriptor(113, table_base(113), 14, 7)
    miss_flows = [run.miss_flow(profile % 4, 111)[0] for profile in range(6)]
    for flow in miss_flows:
        profile, table, header = run.flows[flow]
        run.place_chain(profile, [112], run.random_end(), header=header)
    run.phase("miss_write", gap=1, latency=15, jitter=10)
    window_lookups(run, miss_flows, 320, model.miss_writes(5, model.jump_action(113, 0xA5)), 90)

    # Descriptors: a miss index changes, a valid table becomes invalid and
    # an invalid one valid; none of these leaves a cached entry stale
    run.set_descriptor(116, table_base(116), 12, 3, valid=False)
    chains = [run.chain_flow(run.rng.randrange(4), [114, 115]) for _ in range(8)]
    for flow in list(chains[:4]):
        profile, table, header = run.flows[flow]
        key = run.key_of(flow)
        descriptor = model.encode_descriptor(table_base(116), 12, 3)
        line = model.entry_line(descriptor, key, 116)
        if line not in run.memory:
            run.set_line(line, model.encode_entry(key, run.random_end()))
        chains.append(run.flow(profile, 116, header))
    chains += [run.miss_flow(0, 114)[0] for _ in range(3)]
    run.phase("descriptor_write", gap=2, latency=20, jitter=20)
    for flow in chains:
        run.lookup(flow)
    run.phase("descriptor_write_traffic", gap=1, latency=20, jitter=20)
    writes = (model.descriptor_writes(114, model.encode_descriptor(table_base(114), 14, 9, gen=7))
              + model.descriptor_writes(115, model.encode_descriptor(table_base(115), 14, 5, valid=False))
              + model.descriptor_writes(116, model.encode_descriptor(table_base(116), 12, 3)))
    window_lookups(run, chains, 330, writes, 110)
    run.phase("descriptor_after")
    for flow in chains:
        run.lookup(flow)

    # Readback and counters with the block idle
    run.phase("readback")
    for profile in range(4):
        for word in range(4):
            run.read(model.profile_address(profile, word))
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# flush: in traffic and among fills, then every entry read again
# ----------------------------------------------------------------------------

def gen_flush():
    run = Run("flush", 808)
    run.phase("setup")
    run.standard_setup()
    for table in range(120, 124):
        run.set_descriptor(table, table_base(table), 13, table - 118)
    checked = [run.chain_flow(run.rng.randrange(4), [120, 121]) for _ in range(8)]
    checked += [run.chain_flow(run.rng.randrange(4), [122]) for _ in range(4)]
    traffic = [run.chain_flow(run.rng.randrange(4), [120, 121]) for _ in range(6)]
    traffic += [run.chain_flow(run.rng.randrange(4), [122]) for _ in range(2)]
    changed = [run.chain_flow(run.rng.randrange(4), [123]) for _ in range(5)]
    everything = checked + traffic + changed
    assert len(everything) % 2 == 1

    run.phase("warm", gap=7, latency=20)
    passes_over(run, everything, 5)

    # The changed table is rewritten in host memory before the flush. The
    # checked and changed flows are not looked up again until the flush
    # has ended, so they must then be read again in every partition.
    busy = run.chain_flow(1, [122])
    run.phase("flush_in_traffic", gap=0, latency=40, jitter=10)
    for flow in changed:
        line = run.lines_of(flow)[0]
        entry = model.decode_entry(run.memory[line])
        run.set_line(line, model.encode_entry(entry["key"], run.random_end()))

    # The busy flow comes to every partition every fourth cycle, so its
    # line always has a waiter while the flush runs
    for number in range(1700):
        if 60 <= number < 1500:
            run.lookup(busy)
        else:
            run.lookup(traffic[number % len(traffic)])
    run.event(80, "flush", "1000")

    run.phase("after_flush", gap=7, latency=20)
    passes_over(run, checked + changed, 4)
    for flow in checked + changed:
        for line in run.lines_of(flow):
            run.reads(line, 1)

    # Every set but the last eight holds an entry that host memory then
    # changes. Misses in the last eight keep fills going while the flush
    # starts, so the first flush row often waits behind a slot kept for a
    # fill, and no row may be skipped for it.
    run.phase("sets_warm", gap=1, latency=20)
    run.set_descriptor(124, table_base(124), 16, 4)
    run.set_descriptor(125, table_base(125), 22, 5)
    run.set_descriptor(6, table_base(6), 12, 6)
    victims = []
    for target in range(120):
        profile = run.rng.randrange(4)
        header = run.header_for_set(profile, 124, target)
        victims.append(run.place_chain(profile, [124], run.random_end(), header=header))
    passes_over(run, [flow for flow in victims for _ in range(4)], 1)
    traffic_lines = set()
    for number in range(4):
        run.phase("fills_flush_%d" % number, latency=20)
        for flow in victims:
            line = run.lines_of(flow)[0]
            entry = model.decode_entry(run.memory[line])
            run.set_line(line, model.encode_entry(entry["key"], run.random_end()))
        for _ in range(400):
            run.lookup(run.miss_flow_in_sets(run.rng.randrange(4), 125, range(120, 128), traffic_lines))
        run.event(100, "flush", "1000")
        run.phase("fills_flush_%d_after" % number, gap=1, latency=20)
        passes_over(run, [flow for flow in victims for _ in range(4)], 1)

    # Results held back until every line buffer of every partition is busy;
    # the idle flush below then waits for all of them to free
    run.phase("lines_full", latency=30, result_low=1500)
    for _ in range(160):
        run.lookup(run.miss_flow_in_sets(run.rng.randrange(4), 125, range(128), traffic_lines))

    # A flush of an idle block right after a miss action write, then the
    # changed table and the table whose number is that miss index
    own_miss = [run.chain_flow(run.rng.randrange(4), [6]) for _ in range(3)]
    own_miss += [run.miss_flow(run.rng.randrange(4), 6)[0] for _ in range(3)]
    run.phase("before_idle_flush", gap=3)
    passes_over(run, own_miss, 4)
    run.phase("idle_flush")
    for flow in changed:
        line = run.lines_of(flow)[0]
        entry = model.decode_entry(run.memory[line])
        run.set_line(line, model.encode_entry(entry["key"], run.random_end()))
    run.set_miss(6, model.end_action(run.rng.getrandbits(60)))
    run.event(0, "flush", "1000")
    run.phase("after_idle_flush", gap=3)
    passes_over(run, changed + own_miss, 4)

    # A flush behind eight slow reads, spread widely, ends only after the
    # last of them has landed. The lookup on the unwritten table 126 sends
    # no read and only delays the flush until the eight have been sent.
    for number in range(8):
        run.phase("slow_reads_flush_%d" % number, latency=200, jitter=3000, gap=40)
        for _ in range(8):
            flow, line = run.miss_flow(run.rng.randrange(4), 125, traffic_lines)
            traffic_lines.add(line)
            run.lookup(flow)
        run.lookup(run.flow(0, 126, run.random_header()))
        run.event(8, "flush", "4000")

    # A miss action write held behind a flush. Misses with slow reads keep
    # the flush running, so the high word is applied only after it ends, and
    # every lookup accepted after the write has ended takes the new action.
    run.phase("miss_write_in_flush", latency=300, gap=2)
    run.set_descriptor(100, table_base(100), 12, 10)
    probes = [run.miss_flow(run.rng.randrange(4), 100, traffic_lines)[0] for _ in range(4)]
    writes = model.miss_writes(10, model.end_action(run.rng.getrandbits(60)))
    new = run.config.copy()
    for address, data in writes:
        new.write(address, data)
    for number in range(360):
        if number % 3 == 0:
            flow = probes[number // 3 % len(probes)]
            run.lookup(flow, new=run.expected(flow, config=new))
        else:
            flow, line = run.miss_flow(run.rng.randrange(4), 125, traffic_lines)
            traffic_lines.add(line)
            run.lookup(flow)
    run.event(30, "write", "%03x" % writes[0][0], "%08x" % writes[0][1])
    run.event(30, "flushstart")
    run.event(30, "write", "%03x" % writes[1][0], "%08x" % writes[1][1])
    run.config = new

    # An APB reset cuts a descriptor write that is held behind a flush. The
    # write is applied whole or not at all, and the read that starts right
    # after the reset waits for the core to finish it.
    run.phase("descriptor_cut_in_flush", latency=300, gap=2)
    run.set_descriptor(101, table_base(101), 12, 11)
    probes = [run.miss_flow(run.rng.randrange(4), 101, traffic_lines)[0] for _ in range(4)]
    value = model.encode_descriptor(table_base(101) + 0x100, 12, 12)
    writes = model.descriptor_writes(101, value)
    new = run.config.copy()
    for address, data in writes:
        new.write(address, data)
    assert run.config.miss[11] != run.config.miss[12]
    for number in range(240):
        if number % 3 == 0:
            flow = probes[number // 3 % len(probes)]
            run.lookup(flow, alternatives=[run.expected(flow, config=new)])
        else:
            flow, line = run.miss_flow(run.rng.randrange(4), 125, traffic_lines)
            traffic_lines.add(line)
            run.lookup(flow)
    run.event(30, "write", "%03x" % writes[0][0], "%08x" % writes[0][1])
    run.event(30, "flushstart")
    run.event(30, "apbreset", "%03x" % writes[1][0], "%08x" % writes[1][1], "3",
              "%03x" % model.REG_ID, "%08x" % model.ID_VALUE, "%08x" % model.ID_VALUE)
    run.phase("descriptor_cut_rewrite")
    run.set_descriptor(101, table_base(101) + 0x100, 12, 12)
    for flow in probes:
        run.lookup(flow)
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# flushstall: configuration writes after a flush, results held
# ----------------------------------------------------------------------------

def gen_flushstall():
    run = Run("flushstall", 1111)
    run.phase("setup")
    run.set_profile(0, [(word, True) for word in range(16)])
    run.set_miss(0, model.end_action(run.rng.getrandbits(60)))
    run.set_miss(1, model.end_action(run.rng.getrandbits(60)))
    run.set_descriptor(70, table_base(70), 22, 0)
    run.set_descriptor(71, table_base(71), 5, 1)

    # Every walk misses the cache and ends with the miss action. With
    # result_ready low, the walks beyond the eight result credits of a
    # walker keep replaying from landed lines while the flush runs.
    run.phase("held_results", latency=20, ooo=0, result_hold=1)
    taken = set()
    for _ in range(60):
        flow, line = run.miss_flow(0, 70, taken)
        taken.add(line)
        run.lookup(flow)
    descriptor = model.encode_descriptor(table_base(71) + 0x40, 5, 1, gen=1)
    writes = [(model.REG_CONTROL, 1)] + model.descriptor_writes(71, descriptor)
    writes += model.miss_writes(1, model.end_action(run.rng.getrandbits(60)))
    run.event(59, "idle", "400")
    for address, data in writes:
        run.event(59, "write", "%03x" % address, "%08x" % data, "1000")
        run.config.write(address, data)

    # The new descriptor and miss action are in use
    run.phase("after_writes", latency=20)
    for _ in range(8):
        run.lookup(run.miss_flow(0, 71, taken)[0])
        run.lookup(run.miss_flow(0, 70, taken)[0])
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# configrate: configuration writes in a stream of cached lookups
# ----------------------------------------------------------------------------

# Single writes in the stream, and writes in each phase of it. A phase
# holds at most 32,768 lookups, so that the tags of two phases in a row
# never meet.
RATE_WRITES = 200
RATE_PHASE_WRITES = 20


def gen_configrate():
    run = Run("configrate", 1515)
    run.phase("setup")
    run.standard_setup(profiles=(0,))
    chain = [90, 97, 104, 111]
    for table in chain:
        run.set_descriptor(table, table_base(table), 9, 0)
    run.set_descriptor(5, table_base(5), 3, 1)
    flow = run.chain_flow(0, chain)
    probes = [run.flow(0, 5, run.random_header()) for _ in range(4)]

    # Every partition reads and caches the four entries of the chain
    run.phase("warm", gap=2, latency=20, jitter=40)
    for _ in range(16):
        run.lookup(flow)
    for line in run.lines_of(flow):
        run.reads(line, model.PARTITIONS, model.PARTITIONS)

    # Descriptor writes of table 5 and miss action writes of index 1, in
    # turn, which the chain never reads
    expect = run.expected(flow)
    writes = []
    for number in range(RATE_WRITES):
        if number % 2 == 0:
            miss = model.decode_descriptor(run.config.descriptors[5])["miss"]
            miss = (miss + 1 + run.rng.randrange(15)) % model.MISS_COUNT
            value = model.encode_descriptor(table_base(5), 3, miss)
            pair = model.descriptor_writes(5, value)
        else:
            pair = model.miss_writes(1, model.end_action(run.random_payload()))
        writes.append(pair)
        for address, data in pair:
            run.config.write(address, data)

    # The stream runs on from phase to phase without a drain. Each write
    # falls at a random cycle, and the 1,000 cycles from 300 cycles after it
    # ends must take a lookup in every cycle. Every lookup hits the cache.
    assert run.expected(flow) == expect
    for first in range(0, RATE_WRITES, RATE_PHASE_WRITES):
        group = writes[first:first + RATE_PHASE_WRITES]
        lead = 400 if first == 0 else 0
        last = first + RATE_PHASE_WRITES >= RATE_WRITES
        run.phase("stream_%d" % (first // RATE_PHASE_WRITES), latency=20, jitter=40, drain=int(last))
        run.stream(flow, lead + 1500 * len(group))
        for pair in group:
            run.event(lead, "idle", "%d" % run.rng.randrange(40))
            for address, data in pair:
                run.event(lead, "write", "%03x" % address, "%08x" % data)
            run.event(lead, "rate", "300", "1000", "1000")
        run.reads(None, 0, 0)

    # The last descriptor, then the last miss action 1, in use
    run.phase("descriptor_after")
    for probe in probes:
        run.lookup(probe)
    run.phase("miss_after")
    run.set_descriptor(5, table_base(5), 3, 1)
    for probe in probes:
        run.lookup(probe)
    run.lookup(flow)
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# corereset: core reset in traffic, then the block as after power-up
# ----------------------------------------------------------------------------

def gen_corereset():
    run = Run("corereset", 909)
    tables = list(range(1, 6))
    run.phase("setup")
    run.standard_setup()
    for table in tables:
        run.set_descriptor(table, table_base(table), 12, table % 16)
    setup = list(run.history)
    flows = [run.chain_flow(run.rng.randrange(4), run.rng.sample(tables, 3)) for _ in range(30)]

    # Each reset falls while an ID read is in flight. The second lasts 22
    # cycles, so that the core leaves it just as the APB side withdraws that
    # read.
    for number, (index, hold, settings) in enumerate((
            (120, 8, dict(latency=50, jitter=30, ooo=1, arready_pct=80, result_drop_pct=10)),
            (60, 22, dict(latency=80, arready_low=20, arready_high=5, result_low=200, result_high=20)))):
        run.phase("traffic_%d" % number, **settings)

        # Low word staged before the reset, and never applied
        run.write(model.MISS_BASE + 8 * 15, 0x5A5A5A58 + number)

        for count in range(index + 1):
            run.lookup(flows[count % len(flows)])
        run.event(index, "corereset", "%d" % hold)
        run.config.reset()
        for count in range(40):
            run.lookup(flows[count % len(flows)])

        # Miss action 0 by its high word alone, then descriptors. The reset
        # cleared the staging register, so table 10 misses to an action
        # whose low word is 0. The other miss actions and the profiles read
        # as cleared.
        run.phase("cleared_%d" % number)
        run.write(model.MISS_BASE + 4, 0x13570000 + number)
        for table in range(10, 26):
            run.set_descriptor(table, table_base(table + 100), 12, table - 10)
        run.read(model.profile_address(1, 0))
        run.read(model.profile_address(3, 3))
        run.counters()
        for table in range(10, 26):
            run.lookup(run.flow(run.rng.randrange(8), table, run.random_header()))
        run.counters()

        run.phase("reload_%d" % number, latency=20, jitter=20)
        for address, data in setup:
            run.write(address, data)
        for _ in range(3):
            for flow in flows:
                run.lookup(flow)
        run.counters()
    run.save()


# ----------------------------------------------------------------------------
# apbreset: APB reset in the middle of writes, with traffic running
# ----------------------------------------------------------------------------

def gen_apbreset():
    run = Run("apbreset", 1010)
    run.phase("setup")
    run.standard_setup()
    for table in range(1, 5):
        run.set_descriptor(table, table_base(table), 12, table)
    flows = [run.chain_flow(run.rng.randrange(4), run.rng.sample(range(1, 5), 2)) for _ in range(20)]
    run.set_profile(6, run.random_profile())

    for number, delay in enumerate((0, 1, 2, 3, 4, 5, 7)):
        word = number % 4
        address = model.profile_address(6, word)
        old = run.config.profiles[6][word]
        new = (old ^ 0x1F1F1F1F) & model.PROFILE_WORD_MASK
        run.phase("profile_%d" % delay, gap=2, latency=30)
        for count in range(120):
            run.lookup(flows[count % len(flows)])
        run.event(20, "apbreset", "%03x" % address, "%08x" % new, "%d" % delay,
                  "%03x" % address, "%08x" % old, "%08x" % new)
        run.phase("profile_%d_rewrite" % delay)
        run.write(address, new)

    # Descriptor high word cut off: lookups of table 5 see old or new
    for number, delay in enumerate((1, 2, 3)):
        old = model.encode_descriptor(table_base(5), 12, 5)
        new = model.encode_descriptor(table_base(5), 12, 6)
        run.phase("descriptor_%d_setup" % delay)
        run.set_miss(5, model.end_action(0x5555))
        run.set_miss(6, model.end_action(0x6666))
        run.set_descriptor(5, table_base(5), 12, 5)
        probes = [run.miss_flow(0, 5)[0] for _ in range(4)]
        run.write(model.DESC_BASE + 40, new & model.MASK32)
        run.phase("descriptor_%d" % delay, gap=2, latency=30)
        newer = run.config.copy()
        newer.write(model.DESC_BASE + 44, new >> 32)
        for count in range(160):
            if count % 4 == 0:
                flow = probes[count // 4 % 4]
                run.lookup(flow, alternatives=[run.expected(flow, config=newer)])
            else:
                run.lookup(flows[count % len(flows)])
        run.event(30, "apbreset", "%03x" % (model.DESC_BASE + 44), "%08x" % (new >> 32),
                  "%d" % delay, "%03x" % model.REG_ID, "%08x" % model.ID_VALUE,
                  "%08x" % model.ID_VALUE)
        run.phase("descriptor_%d_rewrite" % delay)
        run.set_descriptor(5, table_base(5), 12, 6)
        for flow in probes:
            run.lookup(flow)
    run.phase("final")
    run.read(model.profile_address(0, 0))
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# random: mixed traffic from a seed
# ----------------------------------------------------------------------------

def gen_random(seed):
    run = Run("random_%d" % seed, 7000 + seed)
    rng = run.rng
    run.phase("setup")
    for profile in range(8):
        run.set_profile(profile, run.random_profile(disabled=rng.randrange(0, 5)))
    tables = rng.sample(range(128), 24)
    for index in range(16):
        if rng.random() < 0.25:
            run.set_miss(index, run.random_jump(rng.choice(tables)))
        else:
            run.set_miss(index, run.random_end())
    for table in tables:
        size = rng.choice([0, 1, 3, 6, 8, 10, 12, 16, 22]) if rng.random() < 0.97 else 23
        valid = rng.random() < 0.95
        run.set_descriptor(table, table_base(table), size, rng.randrange(16),
                           gen=rng.randrange(256), valid=valid)
    flows = []
    while len(flows) < 90:
        length = rng.choice([1, 1, 2, 2, 3, 4, 5, 8, 9])
        chain = [rng.choice(tables) for _ in range(length)]
        if rng.random() < 0.2:
            flow = run.flow(rng.randrange(8), chain[0], run.random_header())
        else:
            flow = run.place_chain(rng.randrange(8), chain, run.random_end())
        if flow is not None:
            flows.append(flow)

    for number in range(5):
        settings = dict(latency=rng.randrange(1, 120), jitter=rng.choice([0, 5, 40]),
                        ooo=rng.randrange(2), arready_pct=rng.choice([100, 90, 50]),
                        result_drop_pct=rng.choice([0, 5, 30]), gap=rng.choice([0, 0, 1, 3]),
                        gap_random=rng.choice([0, 2]))
        if rng.random() < 0.3:
            settings.update(result_low=rng.randrange(50, 300), result_high=rng.randrange(20, 100))
        run.phase("mix_%d" % number, **settings)
        for _ in range(3):
            fresh = [item for item in run.memory if item not in run.error_lines]
            if fresh:
                run.set_errors(rng.choice(fresh), 1)
        picks = [rng.choice(flows) for _ in range(rng.randrange(250, 450))]
        for flow in picks:
            run.lookup_with_errors(flow)
        if number == 2:
            run.event(len(picks) // 2, "flush", "20000")
        if number == 3:
            table = rng.choice(tables)
            value = run.config.descriptors[table]
            for address, data in model.descriptor_writes(table, value):
                run.event(100, "write", "%03x" % address, "%08x" % data)
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# missorder: sustained misses, no walk left waiting for a read slot
# ----------------------------------------------------------------------------

# The lookups take about 30,000 cycles at L = 100, so a lookup starved early
# in the load passes the bound while the load still runs.
MISSORDER_LOOKUPS = 9000
MISSORDER_MAX_WAIT = 20000


def gen_missorder():
    run = Run("missorder", 1818)
    run.phase("setup")
    run.set_profile(0, [(word, True) for word in range(16)])
    miss = model.end_action(run.random_payload())
    run.set_miss(0, miss)
    run.set_descriptor(60, table_base(60), 22, 0)
    taken = set()
    flows = []
    for _ in range(MISSORDER_LOOKUPS):
        flow, line = run.miss_flow(0, 60, taken)
        taken.add(line)
        assert run.expected(flow) == miss & model.MASK64
        flows.append(flow)

    # One read for each lookup, since no two share a line
    run.phase("misses", latency=100, ooo=0, max_wait=MISSORDER_MAX_WAIT)
    for flow in flows:
        run.lookup(flow)
    run.reads(None, MISSORDER_LOOKUPS, MISSORDER_LOOKUPS)
    run.counters()
    run.save()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

GENERATORS = {
    "workload": gen_workload,
    "missbound": gen_missbound,
    "chains": gen_chains,
    "cachedinvalid": gen_cachedinvalid,
    "joins": gen_joins,
    "joinstall": gen_joinstall,
    "errors": gen_errors,
    "backpressure": gen_backpressure,
    "config": gen_config,
    "flush": gen_flush,
    "flushstall": gen_flushstall,
    "configrate": gen_configrate,
    "corereset": gen_corereset,
    "apbreset": gen_apbreset,
    "random_1": lambda: gen_random(1),
    "random_2": lambda: gen_random(2),
    "missorder": gen_missorder,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    os.makedirs(OUTPUT, exist_ok=True)
    for name in arguments.names or GENERATORS:
        GENERATORS[name]()
        print("wrote tests/cases/%s.txt" % name)


if __name__ == "__main__":
    main()
