.. ==========================================================================
.. specification.rst
.. Hagfish-STW block specification
.. ==========================================================================

=========================
Hagfish-STW specification
=========================

1 Design
========

Hagfish-STW is the steering table walker of a 400G SmartNIC. For each packet
the parser on the north edge sends one parsed header vector, and the block
returns a 128-bit steering action for it. The block builds a 256-bit match
key from the header, hashes the key into a table of 64-byte entries in host
memory, compares the entry with the key and takes the action stored in the
entry. A jump action continues the walk in another table, up to eight tables
in all. A key that finds no entry takes the default action of the table.
Entries are cached inside the block, and host reads leave on an AXI4 read
port on the south edge. Software configures the block over APB on the west
edge.

The block is built in the ASAP7 kit for a 1.0 GHz core clock. The top level
``hagfish_stw`` holds the match definer, the dispatcher, the result, fetch
and fill paths, the registers, and four copies of one hardened partition,
``stw_walker`` (``u_walker0`` to ``u_walker3``). Each walker carries up to
64 walks at once, and a walk stays in the walker that took it. The ports,
registers, data formats and ordering rules are given in doc/interface.rst
and are not repeated here.

The fixed names and the sizing parameter are listed in the following table.

================== ==========================================================
Item               Value
================== ==========================================================
Top level          ``hagfish_stw``
Partition          ``stw_walker``, placed as ``u_walker0`` to ``u_walker3``
Core clock         ``clk``, 1.0 GHz
APB clock          ``apb_clk``, 100 MHz, asynchronous to ``clk``
Resets             ``rst_n`` (core) and ``apb_rst_n`` (APB), active low
Modes              ``func`` and ``shift``
Sizing parameter   ``MSHR_COUNT``, 16, accepted range 8 to 24
================== ==========================================================

``MSHR_COUNT`` is the number of outstanding host reads of one walker. It is
set from the first synthesis to bring the walker nearest 24,000 cells
(section 14.4).

2 Function
==========

2.1 Lookup and key
------------------

A lookup carries a header vector of 32 words of 16 bits, a 3-bit profile, a
16-bit packet tag and a 7-bit start table. The profile selects sixteen
header words, in order, as the sixteen 16-bit fields of the key. A disabled
field reads as zero. Eight profiles are held in registers. The key layout
and the profile registers are given in sections 3.1 and 5 of
doc/interface.rst.

2.2 Tables and entries
----------------------

The block serves 128 tables. Each table is an array of 2^k buckets in host
memory, with k from 0 to 22, and each bucket holds one 64-byte entry. A
64-bit descriptor gives the base of the table, its size k, the index of its
miss action, an 8-bit generation and a valid bit. The bucket of a key in
table T is the low k bits of the CRC-32 over the 32 key bytes followed by
one byte holding T. The CRC is the one of IEEE 802.3, clause 3.2.9 (Frame
Check Sequence field), computed as zlib computes it. An entry holds a valid
bit, a 256-bit key and a 128-bit action. The descriptor, bucket, address and
entry layouts are given in doc/interface.rst, sections 3.2 to 3.4.

2.3 Walk
--------

A walk starts at the start table of its lookup. Each step of the walk works
on one table. It reads the descriptor, computes the bucket, and reads the
entry from the entry cache of the walker or, on a cache miss, from host
memory. The step matches when the entry is valid and its key equals the
lookup key, and it then takes the action of the entry. Otherwise the step
takes the miss action of the table from the miss table (section 6). Note
that a table miss and a cache miss are separate events. An entry whose valid
bit is 0 is cached like any other and gives a table miss.

The opcode of the action decides what follows. An end action finishes the
walk and is returned to the parser. A jump continues the walk at the table
that it names. Entry actions and miss actions can both jump. A walk visits
at most eight tables. The start table counts as the first, and each jump
adds one, so a jump taken in the eighth table ends the walk with the chain
error action. The action layout is given in doc/interface.rst, section 3.5.

2.4 Error actions
-----------------

The block makes an error action when a walk cannot finish. The error action
carries a cause and the table of the failing step, and it is returned like
any other result. The causes are listed in the following table.

===== =========== ===========================================================
Cause Name        Condition
===== =========== ===========================================================
1     descriptor  The descriptor of the step has its valid bit at 0 or a size
                  above 22. No host read is sent.
2     host read   The host read of the entry returned a response other than
                  OKAY.
                  All walks that wait on that read end with this cause.
3     chain       The eighth table of the walk gives a jump.
===== =========== ===========================================================

An entry or miss action stored with the error opcode is returned unchanged,
as an end action. The bit layout of the error action is given in
doc/interface.rst, section 3.5. Responses other than OKAY are defined in the
AMBA AXI and ACE Protocol Specification, section Read and write response
structure.

3 Walker architecture
=====================

3.1 Structure
-------------

The walker holds the context store, the picker with its new-walk queue, the
step pipeline, the CRC-32, the descriptor table, the entry cache with its
read slots and line buffers, the entry compare, the action decode and the
miss table. Each interface between the top and a walker is registered on
both sides and runs on valid and credit, so no combinational path and no
ready signal crosses the boundary. The walker ports are listed in
doc/interface.rst, section 8.

3.2 Context store
-----------------

A walker has 64 contexts, one for each walk in flight. The key of a context
is held in the key macro (64 x 256) at the row of its context number. The
walk state (packet tag, tables visited, the line buffer that the walk waits
on and the miss index of the step that missed) is held in the two-port state
macro (64 x 64). The current table of each walk, its ready bit and its busy
bit are held in registers, because the picker needs them in the first stage.

3.3 Picker and new-walk queue
-----------------------------

Each walker issues at most one step per cycle, and the picker owns all issue
slots. New walks wait in a queue of five entries at the dispatch pins. The
dispatcher holds five credits for each walker, and the walker returns one
(``dispatch_credit``) as each entry leaves the queue. A new walk leaves the
queue only while a context is free.

In each cycle the picker gives the slot to the first of these that wants it:

1. a pending configuration command (descriptor write, miss action write or
   flush row)
2. the slot kept empty for the tag write of a fill (section 3.6)
3. a ready walk, including a replay. Walks whose step has just come back
   from S8 go first, in the order in which they came back. Walks woken by
   a landing or by a freed read slot or line buffer follow, chosen round
   robin over the 64 contexts, starting after the last woken walk taken.
4. the head of the new-walk queue
5. a walk blocked for want of a read slot or line buffer, which tries its
   step again (section 14.3). It is chosen round robin over the 64
   contexts, starting after the last walk sent to try again.

A flush row is never given a slot kept for a fill, because both write the
tag macro. A descriptor or miss action write does not touch the tag macro
and can share that slot. The first step of a new walk issues in the slot
that writes its key, and it takes the key from the queue.

Ready walks go before new walks. A slot taken by a configuration command or
a fill therefore delays one ready walk by one cycle, and it is paid back
from the share of the slots that new walks would have used.

Such a delay can leave the free slots of a walker grouped. Every step comes
back ready exactly 9 cycles after the last and goes ahead of new walks, so
walks that start in consecutive cycles keep their steps in consecutive
cycles. With four-table chains at full rate, the free slots of a walker can
then come three in consecutive cycles every 12 cycles, and that pattern
lasts for as long as the traffic does. The queue holds the new walks that
arrive between two such groups, and the walker starts three walks in each
group (section 14.2).

3.4 Step pipeline
-----------------

A step passes nine stages, S0 to S8, one cycle each. The work of each stage
is listed in the following table.

===== ========================================================================
Stage Work
===== ========================================================================
S0    Pick a ready walk or the new walk. Read the walk's current table from
      the 64 x 7 register array.
S1    Read the key and the descriptor, or write the key of a new walk.
S2    CRC-32, first half of the XOR tree.
S3    CRC-32, second half. Form the bucket, the set and the tag.
S4    Read the tag row. Form the line address of the entry.
S5    Compare the tags and update the LRU bit. Form the data row.
S6    Read the four data macros, or write them in a fill. Read the walk
      state.
S7    Compare the entry with the key and select the action. A replay takes
      the entry from its line buffer.
S8    Decode the action and end the step. Write the walk state. Set the
      ready bit of a walk that continues.
===== ========================================================================

The ready bit is set at the end of S8, so the next step of the same walk can
issue nine cycles after the last. A walk has at most one step in flight.

The outcome of a step is decided in S8, as the following table shows.

========================================== ====================================
Condition in S8                            Outcome
========================================== ====================================
Invalid descriptor, not a replay           The walk retires with the descriptor
                                           error.
End action, result credit free             The walk retires and its context
                                           frees.
End action, no result credit               The walk stays ready and repeats
                                           the step.
Jump in the walk's first to seventh table  The next table is written and the
                                           walk is ready.
Jump in the walk's eighth table            The walk retires with the chain
                                           error.
Cache miss, open buffer for the bucket     The walk joins that buffer
                                           (section 5.2).
Cache miss, read slot and buffer free      A read slot and a line buffer are
                                           allocated and a host read is queued.
Cache miss, no read slot or no buffer free The walk stays ready and repeats
                                           the step.
========================================== ====================================

An invalid descriptor decides the outcome of a step that is not a replay
ahead of the other conditions. A replay never misses the cache, because it
takes its entry from the line buffer.

Stages S0 and S7 set the clock. In S0 the picker chooses among 64 ready bits
and reads the current table. In S7 the 512-bit entry arrives from four
macros whose timing views are typical only, and the 256-bit key compare and
the action select follow in the same cycle. The step recurrence is one cycle
inside its limit (section 14.1), so neither stage can be split.

3.5 Macro schedule
------------------

Each single-port macro is touched by a step at one fixed stage, so two steps
never contend for a port. The schedule is listed in the following table.

======================= ===== ========================= =========================
Macro                   Stage Read by                   Written by
======================= ===== ========================= =========================
Keys, 64 x 256          S1    All steps but the first   First step of a new walk
                              of a walk
Descriptors, 128 x 64   S1    All steps                 Descriptor write, reset
                                                        sweep
Tags, 128 x 64          S4    All steps                 Fill, flush row, reset
                                                        sweep
Entry data, 4 x 256x128 S6    All steps but replays     Fill
Walk state, 64 x 64     S6,   All steps (S6)            All steps (S8)
(two-port)              S8
======================= ===== ========================= =========================

A walk has at most one step in flight, so the read and the write of the
state macro never meet on one row in the same cycle.

3.6 Kept slots
--------------

Three kinds of slot are kept free of steps. A configuration command takes a
slot of its own, in which a descriptor write uses the descriptor macro in S1
and a miss action write updates the miss table. A flush row writes one tag
row in S4 of its slot. A fill writes its tag row in S4 of the slot that
follows the replay that makes the fill.

A fill is made by the first replay of a line (section 4.3). When that replay
issues in slot r, it reads the tag row in its own S4 (cycle r+4), picks the
way in S5, writes the data row in its own S6 (cycle r+6) and writes the
merged tag row in S4 of slot r+1 (cycle r+5). A step issued in slot r-1 or
earlier reads both the old tag and the old data. A step issued in slot r+2
or later reads both the new tag and the new data. Slot r+1 carries no step,
because such a step would read the tag macro in the cycle of the tag write.
Whether a replay fills is decided once, in S5, and both its data write and
its tag write follow that decision.

4 Entry cache
=============

4.1 Organization
----------------

Each walker caches 256 entries in two ways of 128 sets. The cache is indexed
by table and bucket, never by host address. The set is bucket[6:0] XOR
table[6:0], and the tag is {table, bucket[21:7]}, 22 bits. Since the set XOR
the table gives bucket[6:0] back, a set and a tag name exactly one table and
bucket.

A tag row holds both ways of one set. Way w occupies bits 32w+31 to 32w with
the layout given in the following table.

======== =========== ==========================================================
Bits     Field       Description
======== =========== ==========================================================
31       valid       The way holds a line
30:23    generation  Generation of the table when the line was read
22:1     tag         {table, bucket[21:7]}
0        spare       Written as 0
======== =========== ==========================================================

The data row of set s, way w is row 2s + w of each of the four data macros.
Data macro Di holds entry bits 128i+127 to 128i, so one read in S6 gives the
whole 512-bit entry. One LRU bit for each set, held in registers, names the
way to be replaced next.

4.2 Cache hit
-------------

A step reads the tag row of its set in S4. In S5 it hits way w when that way
is valid and its tag equals the tag of the step. The LRU bit then points to
the other way, and the data row 2s + w is read in S6. This revision does not
compare the generation. A step that hits neither way is a cache miss and
goes to the line buffers (section 5).

4.3 Fill
--------

A line enters the cache through the first replay of a line buffer whose
response was OKAY and which was allocated after the last flush started. That
replay reads the tag row in its own S4 and picks the way in S5:

1. the way that already holds this tag
2. else an invalid way
3. else the way that the LRU bit names

The merged row keeps the other way as it was read. It is written with the
generation that the descriptor gave when the read of the line was allocated,
which the line buffer carries. The LRU bit then points away from the filled
way. A line from an error response, and a line whose read was allocated
before a flush, never enters the cache.

4.4 Generation
--------------

The generation is stamped into the tag at each fill. This revision stores it
but never compares it. The generation of the descriptor is carried down the
pipeline to the tag compare in S5 and to the join in S8, and it is written
into each tag, so that a compare on the cache hit and on the join can be
added without a change to the macros or to the step latency.

5 Read slots and line buffers
=============================

5.1 Allocation
--------------

A cache miss that cannot join a line buffer allocates one read slot and one
line buffer, and one host read of 64 bytes is sent. The walker has
``MSHR_COUNT`` read slots and ``MSHR_COUNT`` + 4 line buffers. A read slot
counts one outstanding host read, and it frees when the line lands. A line
buffer holds the 512-bit line from the allocation until its last waiter has
finished with it. Because a line buffer is reserved for each read that is
sent, ``axi_rready`` stays high and the shared read data channel never
stalls. The host read ID names the walker and the line buffer
(doc/interface.rst, section 2.3), so up to 32 line buffers can be named.
Queued reads leave in allocation order as the two fetch credits of the
walker allow.

Each line buffer holds the state listed in the following table.

============ ===== ============================================================
Field        Bits  Description
============ ===== ============================================================
busy         1     The buffer is allocated
table        7     Table of the line
bucket       22    Bucket of the line
generation   8     Descriptor generation at the allocation
landed       1     The response has arrived
error        1     The response was not OKAY
open         1     The buffer takes new joins
filled       1     The first replay has offered the line to the cache
waiters      7     Walks waiting on or replaying from the buffer, 0 to 64
line         512   The entry as read
============ ===== ============================================================

5.2 Joins
---------

A cache miss to a table and bucket that has an open line buffer joins that
buffer instead of sending a read. A join raises the waiter count by one, and
the walk records the buffer in its walk state. The outcome depends on when
the join falls, as the following table shows.

============================== ===============================================
Join                           Outcome
============================== ===============================================
Before the line lands          The walk waits. It becomes ready when the line
                               lands.
In the cycle the line lands    The walk becomes ready at once.
After the line has landed      The walk becomes ready at once.
============================== ===============================================

The walk that allocated the buffer is its first waiter. The join compare
also sees a buffer allocated by the step one cycle ahead, so two misses to
one bucket in consecutive slots share one read. At most one open buffer
exists for a table and bucket in a walker.

5.3 Replay
----------

A walk that waits on a landed line replays its step. The replay passes S0 to
S8 like any step, but in S7 it takes the entry from the line buffer instead
of the data macros. A line that is evicted from the cache before its waiters
run therefore cannot starve them. A replay of a line whose error flag is set
ends the walk with the host read error action. A replay takes the miss index
that the walk state kept and ignores the descriptor that it reads, except for
the generation of the fill (section 4.3).

The waiter count falls by one only when a replay completes, that is, when
its walk retires with any action or moves to its next table. A replay that
is repeated for lack of a result credit leaves the count and the buffer
unchanged and replays from the same buffer again. A line buffer frees once
its line has landed and its count is 0.

5.4 Closing a line buffer
-------------------------

A line buffer closes to new joins in two cases:

1. its response is not OKAY, from the cycle after the landing on
2. a flush starts, which closes all open buffers at once

A join that falls in the landing cycle of an error response is taken and
ends with the error action. After that, a cache miss to the same table and
bucket allocates a new read slot and line buffer and sends a new read. A
closed buffer takes no new waiters, so its count falls to 0 and the buffer
frees even under a steady stream of lookups to its bucket.

6 Miss table
============

Each walker holds a miss table of 16 entries of 64 bits in registers. In S7
the miss field of the descriptor selects the entry, and the miss action is
{64'b0, entry}. A replay takes the miss index that the walk state kept and
ignores the descriptor that it reads, except for the generation of the fill
(section 4.3). The entries are written by configuration commands from the
top, which apply each write to all four walkers (section 5 of
doc/interface.rst). A miss action write is applied between two steps, so a step reads the
whole old or the whole new entry.

The miss table registers have a synchronous reset. A core reset clears all
16 entries to 0, which is an end action of all zeros. Software must reload
the miss table before it writes a valid descriptor, because a table miss
until then returns that zero action.

7 Flush and generation
======================

7.1 Flush
---------

Writing 1 to CONTROL.FLUSH sends a flush command to all four walkers. A
walker starts its flush in one cycle, in which it closes all open line
buffers and marks all busy buffers as allocated before the flush. It then
writes the 128 tag rows invalid, one row in each slot that the picker keeps
for it. A flush row takes its slot ahead of ready walks, so the steps in
flight wait up to 128 cycles while the rows are written.

The walker reports the flush finished (``config_done``) once its last row is
written and the line of each buffer allocated before the flush has landed.
Lines of those buffers skip the cache write, and their waiters replay from
the buffers as usual, also after the flush has finished. The flush does not
wait for those replays, because a replay that ends its walk needs a result
credit, and a stalled result port would then hold the flush and every
configuration write behind it. A fill already in the pipeline when the flush
starts writes its tag row before the first flush row, so the sweep clears
it. Lookups keep flowing during a flush. A cache miss after the flush starts
sends a new read, and its line enters the cache as usual. A line that is
cached after the flush was read after the flush started. The register view
of a flush is given in doc/interface.rst, section 6.3.

7.2 Generation rule
-------------------

The generation field is 8 bits wide. Software must flush before any table's
generation returns to a value that it has held since the last flush finished
(CONTROL.FLUSH read 0) or core reset. The flush is the only invalidation in
this revision (section 4.4).

8 Top-level units
=================

The top holds the units listed in the following table, from the north pins
to the south pins.

===================== ========================================================
Unit                  Work
===================== ========================================================
``stw_match_definer`` Registers the lookup. Holds the eight profiles. Builds
                      the key in two stages.
``stw_dispatcher``    Holds five credits for each walker's new-walk queue.
                      Sends each lookup round robin to a walker with a
                      credit. Drives the shared key bus.
``stw_result_return`` Holds one eight-entry result FIFO for each walker, on
                      credits. Merges the FIFOs round robin to ``result_*``.
``stw_fetch_arbiter`` Takes reads from the four walkers round robin to
                      ``axi_ar*``, with the read ID formed from the walker
                      and the line buffer.
``stw_fill_router``   Registers ``axi_r*``. Drives the shared 512-bit fill
                      bus with one valid for each walker, decoded from the
                      read ID.
``stw_registers``     APB slave on ``apb_clk``. Carries each access into
                      ``clk`` by a four-phase handshake. Holds the profiles,
                      the staging register and the counters, and broadcasts
                      configuration commands to the walkers.
===================== ========================================================

The match definer reads the profile of a lookup once, in its first stage, so
that a profile write never gives one key a mix of old and new fields.
Configuration commands go to the walkers one at a time. The top sends the
next only after all four walkers have returned ``config_done`` for the last. A
walker returns ``config_done`` for a flush once the flush has finished
(section 7.1), so a descriptor or miss action write that follows a flush
waits for the host reads sent before it, never for the result port.
The walker applies a descriptor or miss action write in a kept slot and
returns ``config_done`` in the following cycles.

9 Resets
========

9.1 Reset structure
-------------------

Each reset is asserted asynchronously and released through its own two-stage
reset synchronizer (``stw_reset_sync``). ASAP7 has no scan flip-flop with an
asynchronous reset, so all registers outside the reset synchronizers have a
synchronous reset or none. The clock must therefore run while the reset is
asserted. ``rst_n`` must stay low for at least 8 cycles of ``clk``, and
``apb_rst_n`` for at least 4 cycles of ``apb_clk``. Each walker takes the
top's synchronized core reset, which is synchronous to ``clk`` at its pin.
The walker registers that pin once and distributes the registered reset over
a whole cycle, so it enters and leaves reset one cycle after the pin. The top
waits for ``config_ready`` of every walker, so the extra cycle is not seen at
the block's ports.
In ``test_mode`` the synchronizers pass the reset pin straight through, so
that scan controls the reset.

9.2 Clock gating in reset
-------------------------

Each clock gate takes the synchronized reset of its domain into its enable,
so a gated register bank is clocked while its reset is asserted. A register
whose value matters after a reset has a synchronous reset. These are the
valid, busy, ready and landed bits, waiter counts, pointers, credits,
counters and configuration registers. A register without a reset loads
whatever is at its input while the reset is asserted. Only data registers
whose valid bit is cleared in the same reset are built without one.

9.3 Core reset alone
--------------------

A core reset ends all walks without a result and clears each context, read
slot, line buffer, queue, FIFO, credit, counter, profile, miss action and
the staging register. The host interface is reset with the core, so no read
response is outstanding afterwards. After the release each walker writes all
tag rows and all descriptor rows invalid, one row of each per cycle, which
takes 128 cycles. It then raises ``config_ready``.

The core counts as in reset until all four walkers have raised
``config_ready``. Until then no port of the core accepts a transfer.
``lookup_ready``, ``axi_arvalid``, ``axi_rready`` and ``result_valid`` are
low, and an APB access ends with ``apb_pslverr`` and has no effect. The
credit counts after the reset are given in doc/interface.rst, section 8.

A request that the APB side raised before the core reset is never applied.
After its reset the core side of the handshake acts on a request only after
it has seen the request low. The outcome at the ports, including an access
in the first cycle after the reset, is given in section 7.1 of
doc/interface.rst.

9.4 APB reset alone
-------------------

An APB reset returns the APB side of ``stw_registers`` to idle and leaves
the core running. An access in progress is dropped without a response. The
core side finishes an access that it has already taken, and the four-phase
handshake keeps that acknowledge from completing a later access, so a
configuration write is applied whole or not at all. The outcome at the ports
is given in doc/interface.rst, section 7.2.

10 Clocks, modes and scan
=========================

10.1 Clocks and modes
---------------------

The clocks are listed in the following table.

=========== ========= ======================================================
Clock       Frequency Clocks
=========== ========= ======================================================
``clk``     1.0 GHz   All registers of the walkers and of the top, except
                      the APB side of ``stw_registers``
``apb_clk`` 100 MHz   The APB side of ``stw_registers``
=========== ========= ======================================================

The two modes are listed in the following table.

========= ========= ============= ========= ============================
Mode      ``clk``   ``apb_clk``   scan_en   test_mode
========= ========= ============= ========= ============================
func      1.0 GHz   100 MHz       0         0
shift     100 MHz   100 MHz       1         1
========= ========= ============= ========= ============================

10.2 Timing conditions
----------------------

Setup and hold are closed in both modes under the conditions listed in the
following table. The constraints are written by mode and by clock and
interface.

========================= ===================================================
Item                      Value
========================= ===================================================
Setup corner              SS, 0.63 V, 100 C
Hold corners              SS and FF
On-chip variation         5%
Setup uncertainty         30 ps
Hold uncertainty          10 ps
SRAM derate               10%, on typical-only views (section 11)
North ports               400 ps input and output delay
South ports               500 ps input and output delay
APB ports                 5 ns budget on ``apb_clk``
========================= ===================================================

Timing is closed flat across both levels with extracted parasitics. Each
port of the top is registered close to its pin, and the registers on each
side of the walker boundary are clocked close to the mean arrival of their
level.

10.3 Clock-domain crossings
---------------------------

Only ``stw_registers`` crosses between ``apb_clk`` and ``clk``. The request
and the acknowledge of the four-phase handshake, and the ready status of the
core, each pass a two-stage synchronizer (``stw_sync``). Address and data
are held stable by the handshake while they are sampled, so they cross
without a synchronizer under a maximum delay of one ``clk`` period.

10.4 Scan
---------

The design has full scan. All registers are scanned except the first stage
of each synchronizer and the reset synchronizers. Each walker has 8 chains
and the top has 4 of its own, so the top has 36 scan inputs and 36 scan
outputs. A chain never mixes clocks. The chains are assigned as the
following table shows.

============== ===================== ============ ======
Scan bits      Chains of             Clock        Chains
============== ===================== ============ ======
8w+7 to 8w     walker w (0 to 3)     ``clk``      8
34 to 32       top                   ``clk``      3
35             top                   ``apb_clk``  1
============== ===================== ============ ======

Chains on one clock are balanced in length within each level. Each clock
gate is an ASAP7 integrated clock gate behind ``stw_clock_gate``, and its
test enable is held high by ``scan_en`` or ``test_mode``, so all banks shift
in ``shift`` mode.

11 Memories
===========

Each walker holds eight macros, so the block places 32. They are listed in
the following table with their counts in one walker and in the block, the
area of one macro, and the power taken for one macro in the static IR
analysis.

===================== ================== ====== ===== ============= ===== =====
Memory                Macro              Walker Block Size (um)     um2   mW
===================== ================== ====== ===== ============= ===== =====
Keys                  fakeram7_64x256    1      4     33.25 x 46.80 1,556 5
Walk state, two-port  fakeregfile_64x64  1      4     8.36 x 28.00  234   3
Descriptors           fakeram7_128x64    1      4     16.72 x 21.60 361   4
Tags                  fakeram7_128x64    1      4     16.72 x 21.60 361   4
Entry data            fakeram_256x128    4      16    16.72 x 84.00 1,404 8
Walker total                             8      32                  8,130 48
===================== ================== ====== ===== ============= ===== =====

The 32 macros of the block cover about 32,500 um2 and draw 192 mW.

Each macro sits behind a wrapper (``stw_sram_*``) and has a simulation model
in the repository, because the kit ships only stubs for some of them. The
macros have timing views at the typical corner only, so their timing is
derated by 10% at the slow corner. Timing figures that rest on these views
are estimates.

A macro keeps the poly direction of the kit, so it is placed only in R0, MX,
MY or R180 and never turned by 90 degrees. The signal pins of a fakeram lie
on the left edge of its LEF, on M4. A macro blocks M1 to M4 over its
outline, and M5 crosses it. Each macro is turned so that its pin edge faces
logic or a channel, and not another macro or the walker edge.

12 Floorplan
============

12.1 Die and partitions
-----------------------

The die is an east-west strip of about 3.5 to 1, pinned between the parser
to the north and the host interface to the south. The four walkers sit in
two pairs, one at each end, on either side of a 12 um spine channel. In each
pair the north walker is unflipped and the south walker is flipped about the
spine, so both face it. The east pair is also mirrored east to west, so each
walker turns its inner end, which holds the data block, towards the middle.
The logic of the top fills a centre column between the pairs.

The regions as the flow places them are listed in the following table,
with the lower left corner of each walker. The walker outline follows from
its first synthesis and the depth of its corridor, and the die from the
walker and the 3.5 to 1 strip (section 14.5).

================ ================== ============== ==========================
Region           Size (um)          Origin (um)    Orientation or contents
================ ================== ============== ==========================
Die              795.96 x 227.34    0, 0
``u_walker0``    278.856 x 107.46   0, 119.61      R0, north-west
``u_walker1``    278.856 x 107.46   0, 0.27        MX, south-west
``u_walker2``    278.856 x 107.46   517.104,       MY, north-east
                                    119.61
``u_walker3``    278.856 x 107.46   517.104, 0.27  R180, south-east
Spine channel    278.856 x 11.88,   0, 107.73 and  Top routing and repeaters
                 twice              517.104,
                                    107.73
Centre column    238.248 x 227.34   278.856, 0     All of the top's logic
================ ================== ============== ==========================

The spine channel is a plain channel between partitions and is at most 12 um
wide.

12.2 Walker
-----------

The walker is described in the unflipped master, whose spine edge is the
south edge and whose inner end is the east end. The data macros are 84 um
tall and cannot be turned. They stand flush with the outer (north) edge,
which leaves a corridor along the spine edge. The walker is 107.46 um deep,
so the corridor is 22.14 um deep (section 14.5).

The four data macros stand at the inner end. Each holds one 128-bit slice
of the entry (D0 bits 127 to 0, D1 bits 255 to 128, D2 bits 383 to 256, D3
bit 384, the valid bit). Their arrangement, from the outer end inwards, is
listed in the following table.

=============== ============ ================================================
Column          Orientation  Contents or pins
=============== ============ ================================================
Key macro       R0           Pins face the outer logic
Channel A       20.80 um     Line buffer bits 127 to 0 and the low half of
                             the key compare
D0              R0           Pins face channel A
D2              MY           Pins face channel B
Channel B       41.11 um     Line buffer bits 384 to 128, the high half of
                             the key compare, the action select and the
                             retire register
D1              R0           Pins face channel B
Gap             4.88 um      Address buffers and tie cells of D3
D3              R0           Pins face the gap
=============== ============ ================================================

The channels are set at 20.52, 41.04 and 4.32 um (``WALKER_CHANNEL_WIDTHS``)
and come out a few sites wider, because each data macro and the key macro
steps west until the centres of its pins lie on M5 tracks, at least 0.2 um
from the walker's M5 supply straps, and until the macro edge on the pin
side lies within 0.1 um of the edge of the global router's 0.57 um tile
that holds the pins. Every macro also stands up to one M4 pitch below the
row grid, so that its pin centres lie on M4 tracks. The pins are 24 nm
stubs at the macro's edge, inside its M1 to M4 obstruction.
A tile that the macro covers only in part is open on M4 to the global
router, which then leads guides into the obstruction.

The descriptor, tag and state macros stand along the outer edge further
out, above the picker, the CRC, the tag compare and the context registers.
D3 holds only the valid bit, so it stands at the inner end, out of the way
of every path between the outer logic and the channels. The key compare is
built as two halves that synthesis keeps apart, so that each stands beside
the macro that holds its half and only a one-bit result crosses between the
channels.

No signal crosses a data macro inside the walker. The walker routes M1 to
M5, a macro blocks M1 to M4, and M5 runs north to south. Channel A opens
onto the outer logic under the key macro, which is only 46.8 um tall. Every
path between the two channels runs through the corridor under D0 and D2 on
M2 and M4, about 450 nets in all. The corridor holds no logic of its own. A
repeater in the corridor is placed on each crossing net whose pins all
stand above it, so that the global router finds the corridor (section 14.6).

12.3 Pins
---------

All walker pins are on the spine edge, in front of logic and not in front of
a macro, grouped by interface. The groups are listed in the following table,
from the inner end outwards.

================================================== ==========================
Pins                                               Position on the spine edge
================================================== ==========================
``fill_valid``, ``fill_id``, ``fill_error``        Below channel A
``fill_data`` bits 127 to 0                        Below channel A
``fill_data`` bits 384 to 128                      Below channel B
``retire_*``                                       Below channel B
``dispatch_*``, ``config_*``, ``fetch_*``          In front of the outer logic
``clk``, ``rst_n``, scan and test pins             In front of the outer logic
================================================== ==========================

The top's north pins (``lookup_*``, ``result_*``) lie on the north edge of
the centre column and its south pins (``axi_*``) on the south edge. The APB
pins lie on the west edge at the spine.

12.4 Routing layers
-------------------

The layers are shared between the levels as the following table shows.

========= ============ =======================================================
Layers    Direction    Use
========= ============ =======================================================
M1 to M5  alternating  Walker signals. The walker grid ends on M5.
M6        east-west    Top buses over the spine side of the walkers
M7        north-south  Top signals, crossing the walkers
M8, M9    both         The top's power mesh
========= ============ =======================================================

The top routes M1 to M7 in the centre column and the spine channel, and only
M6 and M7 over the walkers.

13 Clock and power distribution
===============================

13.1 Clock
----------

``clk`` enters at the middle of the south edge. The clock tree of the top
feeds the top registers and their clock gates in the centre column. A
separate repeated branch runs from the clock port up the middle to the
channels between the north and south walkers and out to each pair of
walker clock pins. Delay at the port, ahead of the top's tree, brings the
top's mean register arrival to the walkers' mean register arrival, which
is the branch delay plus the internal insertion delay that each walker's
timing view gives. The registers on port paths sit near their pins, and
their clock arrivals are held close to the mean on both sides of each
boundary. ``apb_clk``
enters at the west end and clocks only the APB side of ``stw_registers``.

13.2 Power grid
---------------

The walker grid ends on M5, whose straps are its power pins. The top grid is
an M8 and M9 mesh, joined by via stacks to the walkers' M5 straps and to the
M5 straps of the top, so that M6 and M7 stay free for signals. The via
stacks are kept out of the M6 bus bands over the walkers. The block is fed
from the bumps of the chip, with each rail on a 50 um pitch and its feed
points on the M9 straps under each bump. Over the data blocks the M8 and M9
straps are widened, and a via stack is placed at each crossing with a walker
M5 strap outside the bus bands.

14 Sizes and margins
====================

14.1 Latency
------------

Latency is counted in ``clk`` cycles from the edge at which a lookup
transfers to the edge at which its result transfers, with ``result_ready``
held high and the block otherwise idle. A one-table lookup that hits the
cache must take at most 22 cycles. The budget is shared as the following
table shows.

=================================================================== ======
Segment                                                             Cycles
=================================================================== ======
North port to key bus (port register, two match stages, dispatch)   4
Key bus to walker pin                                               1
Walker, pin register to retire register, one step                   11
Retire to ``result_*`` (spine, FIFO, port register)                 3
Total                                                               19
Limit                                                               22
=================================================================== ======

The step latency is the increase in that figure for each further table of a
chain that hits. The ready bit is set at the end of S8, so a step recurs
after 9 cycles, one cycle inside the limit of 10.

14.2 Throughput on cache hits
-----------------------------

With all entries cached and four-table chains, each walker issues one step
per cycle, so the block takes one lookup per cycle. Each walker then starts
a walk in one cycle of four. The steps of a walk recur 9, 18 and 27 cycles
after its first, which are 1, 2 and 3 modulo 4, so the four steps of walks
started one cycle in four fall into separate slots and no step waits.

A walk of four steps holds its context for about 40 cycles, so at a quarter
of a lookup per cycle about 10 of the 64 contexts of each walker are in use.
A queue credit is spent in the cycle after its lookup is accepted and comes
back after its walk leaves the queue. At one lookup per cycle each walker
receives every fourth lookup, and about one walk of each walker is on its
way from the pins to its queue, or its credit on the way back, at any time.
When the free slots of a walker come spread, one in four cycles, at most one
more walk waits in its queue. When they come grouped (section 3.3), up to
three walks wait in its queue before each group. ``lookup_ready`` needs two
free credits across the four walkers. The grouped case therefore needs
about 1 + 3 + 2 / 4 credits for each walker, and the five that each walker
holds cover it. The eight result credits cover a loop of up to 32 cycles at
that rate. That loop is a few registers long.

14.3 Throughput on cache misses
-------------------------------

The host read latency L counts from the transfer on ``axi_ar*`` to the
transfer on ``axi_r*``. When misses bind, a read slot is held from the
allocation in S8 to the landing of its line in the walker. That is 7 cycles
longer than L (107 cycles at L = 100 in the bench): the fetch queue, the fetch register, the fetch arbiter and
the ``axi_ar*`` port register on the way out, and the ``axi_r*`` port
register, the fill bus and the walker's fill register on the way back. A
freed slot is then taken again by the next step that reaches S8 with a
miss. A step that finds no free slot blocks its walk. Every blocked walk is
woken when a slot or a line buffer frees, and an issue slot that nothing
else takes (item 5 of section 3.3) sends one blocked walk to try again, so
that while contexts are all taken a step is still on its way to S8 when a
slot frees. The bench measures 29.5 entry fetches per host read latency at
L = 100 with ``MSHR_COUNT`` = 8 (``+test=missbound``, a window of 20,000
cycles that opens 6,000 cycles after the first lookup, once every walker's
contexts have filled), short of the target of 4 x ``MSHR_COUNT`` = 32: the
32 read slots of the block turn over once in 108.5 cycles on average, the
107 of the hold and 1.5 until a step takes the freed slot again. The
case fails below 29.1. Without the retry of item 5 the freed slot waited
for the woken walks' steps, about 12 cycles, and the figure was 27.3. A
slot held until the last replay, about 16 cycles after the landing, would
give only 32 x 100 / 126 = 25.4.

Under this load every walk blocked for a read slot gets its turn, because
woken and blocked walks are taken round robin (section 3.3). With a
lookup offered in every cycle and every lookup missing at L = 100, no
result may come later than 20,000 cycles after its lookup was accepted
(``+test=missbound,missorder``). The bench measures a longest wait of
2,654 cycles over 9,000 lookups.

The read address channel takes at most one read per cycle, so a larger
``MSHR_COUNT`` gains nothing once 4 x ``MSHR_COUNT`` reaches L + 7.

A line buffer is held for about 16 cycles after its landing, until its last
replay. The four line buffers beyond the read slots keep the read slots the
binding limit while (``MSHR_COUNT`` + 4) / (L + 23) is at least
``MSHR_COUNT`` / (L + 7), that is while L is at least 4 x ``MSHR_COUNT`` -
7 cycles. The miss-bound figure is measured with a host latency that meets
this bound.

With ``result_ready`` held low and every lookup missing, each walker retires
a walk into each of its eight result FIFO entries and the result port
register takes one more. Each line buffer then holds a landed line whose walk
replays for want of a result credit, so the block sends exactly 4 x
(``MSHR_COUNT`` + 4 + 8) + 1 = 81 host reads and then stops until the results
move. The bench reads READS during two such holds in a row, with the line
buffers freed in between (``+test=missbound``, phases results_held and
results_held_again), so a line buffer that is never freed leaves the count
short.

14.4 Cells and area
-------------------

The walker is estimated at 24,000 cells and the top at 16,000, about 112,000
cells for the block. The largest register groups of one walker follow from
the sizes above and are listed in the following table, for a
``MSHR_COUNT`` of 16.

============================================ ==========
Register group                               Flip-flops
============================================ ==========
Line buffer data, 20 x 512                   10,240
Line buffer state, 20 x about 50             1,000
Dispatch register and queue, 6 x 280         1,680
Key carried from S2 to S7, 5 x 256           1,280
Miss table, 16 x 64                          1,024
Current table, ready and busy, 64 x 9        576
Fill register                                519
LRU bits                                     128
Other pipeline and port registers, about     1,500
Total, about                                 18,000
============================================ ==========

Raising ``MSHR_COUNT`` by one adds a read slot and a line buffer, which is
about 560 flip-flops and about 300 cells of the replay multiplexer, so about
850 cells. The accepted range of 8 to 24 therefore moves the walker by about
6,800 cells either way, more than any other parameter. In the top the result
FIFOs (4 x 8 x 144 bits), the profiles and the match stages hold most of the
registers.

The estimate, the figures of the first synthesis and those of the RTL at
freeze are listed in the following table. ``MSHR_COUNT`` and the outline
were set from the first synthesis. Cell counts are those of synthesis,
before scan insertion and placement buffers, and the walker's area leaves
out its eight SRAMs (8,130 um2).

==================================== ============ =================== ===================
Item                                 Estimate     First synthesis     RTL freeze
==================================== ============ =================== ===================
Walker cells                         24,000       41,752              40,906
Top cells                            16,000       32,722              32,752
Block cells                          112,000      199,730             196,376
Walker standard cell area            6,000 um2    6,470 um2           6,421 um2
``MSHR_COUNT``                       16           8                   8
Walker outline                       272 x 99 um  278.856 x 107.46 um 278.856 x 107.46 um
Die                                  735 x 210 um 795.96 x 227.34 um  795.96 x 227.34 um
==================================== ============ =================== ===================

The kit's smallest scan flip-flop (SDFHx1) covers 0.36 um2, so the
flip-flops of the table above alone cover about 6,450 um2. The standard cell
estimate of 6,000 um2 is therefore low, and the walker is expected to grow
in length at the first synthesis.

14.5 Utilization and outline
----------------------------

Utilization is counted as sign-off counts it, at the start of placement. It
is the area of the standard cells (scan flip-flops included), the taps and
the macros, over the core area. The walker starts at 54%. The walker macros
cover 8,130 um2, so its core area is (8,130 um2 + standard cells + taps) /
0.54. With the estimate of 6,000 um2 of standard cells this is about 26,200
um2 before taps.

The first synthesis with ``MSHR_COUNT`` at 8 gives 7,760 um2 of standard
cells with scan flip-flops, and the tap cells cover 121 um2. The walker's
core area is therefore (8,130 + 7,760 + 121) / 0.54 = 29,650 um2, taken as
29,550 um2 on the row and site grid (54.2% at the start of placement).

The walker's depth is set by the 84 um data macros and the corridor under
them. A corridor of 22.14 um takes the 450 nets between the channels with
room to spare, so the core is 394 rows (106.38 um) deep and 29,550 / 106.38
= 277.78 um long. With the 0.54 um margins and the M5 pin grid of the
mirrored copies (0.216 um plus a multiple of 0.432 um) the walker is 278.856
x 107.46 um.

The die is two walkers and the 11.88 um spine channel deep, with one row at
each edge: 2 x 107.46 + 11.88 + 0.54 = 227.34 um. At 3.5 to 1 it is 795.96
um long, which leaves a centre column of 795.96 - 2 x 278.856 = 238.25 um.
This outline, 795.96 x 227.34 um for the die and 278.856 x 107.46 um for
the walker, is fixed at RTL freeze.
The top's logic needs about 100 um of it, and the rest carries the spine
buses' drops to the north and south pins.

14.6 Routing tracks
-------------------

The track budgets of the walker corridor and the spine channel are listed in
the following table, at the ASAP7 pitches of 36 nm (M2), 48 nm (M4) and 64
nm (M6). About two thirds of the raw tracks are usable after the grid, pin
access and repeaters.

=============== ======= ============ ========== ======== =======================
Region          Depth   Layers       Raw tracks Usable   Demand
=============== ======= ============ ========== ======== =======================
Walker corridor 22 um   M2, M4       1,070      about    about 450 between
                                                710      channels A and B
Spine channel   12 um   M2, M4, M6   770        about    repeaters and pin
                                                530      drops only
=============== ======= ============ ========== ======== =======================

The buses of one pair need about 1,270 signal wires, not counting clock,
reset and scan: the fill bus (520), the dispatch bus with its valids and
credits (283), two retire buses (292), two fetch buses (98) and the
configuration bus (78). That is more than the spine channel holds, so the
buses run east to west on M6 over the spine side of the walkers, where the
grid's via stacks are kept out. At the 64 nm pitch of M6 they need about 80
um, about 40 um over each walker of the pair. The fill bus runs about 300 um
from the south pins to the far data channel, and the key bus about 300 um to
the outer logic, each in one cycle with repeaters.

14.7 Static IR drop
-------------------

The static drop must stay within 3% on each rail. The static analysis
takes the nominal supply of 0.7 V, so 3% is 21 mV. The drops of the two
levels add, so the limit is shared as the following table shows.

=========== ===== =========== =============================================
Level       Share Drop        Path
=========== ===== =========== =============================================
Walker      0.5%  3.5 mV      From the walker M5 straps to its cells and
                              macros
Top         2.5%  17.5 mV     From the bumps through the M8 and M9 mesh to
                              the walkers' M5 straps
Total       3.0%  21.0 mV
=========== ===== =========== =============================================

The top takes the larger share because its mesh carries the current of the
whole block from the bumps. The densest load is the data block, whose four
macros draw 32 mW over about 140 x 84 um, about 2.7 W/mm2. At that density
the drop of the top over the data blocks is estimated at 2.2 to 2.6% with
straps of even width, and the widened M8 and M9 straps over the data blocks
bring it within 2.5%. Inside the walker a via stack lands at each M5 strap
crossing, so current travels only from the nearest crossing down to the
cells, and the drop inside the walker is estimated at about 0.2%. These
figures are estimates until the static IR run of the top's grid.