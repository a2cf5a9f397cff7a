.. ==========================================================================
.. interface.rst
.. Ports, registers and ordering rules of Hagfish-STW
.. ==========================================================================

=================================
Hagfish-STW interface description
=================================

1 Overview
==========

Hagfish-STW (top level ``hagfish_stw``) takes one parsed header vector per
packet on its north edge and returns the steering action found by walking a
chain of hash tables held in host memory. Host reads leave on an AXI4 read
port on the south edge. Software configures the block over APB on the west
edge. Four copies of the partition ``stw_walker`` (``u_walker0`` to
``u_walker3``) do the walks.

Every port of the core is sampled and driven on the rising edge of ``clk``.
The APB port is sampled and driven on the rising edge of ``apb_clk``, which
is asynchronous to ``clk``. Bit 0 of every bus is its least significant bit.

2 Top-level ports
=================

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table.

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
clk            in    1     Core clock, 1.0 GHz
rst_n          in    1     Core reset, active low, asserted asynchronously
apb_clk        in    1     APB clock, 100 MHz, asynchronous to clk
apb_rst_n      in    1     APB reset, active low, asserted asynchronously
scan_en        in    1     Scan shift enable, 0 in functional mode
test_mode      in    1     Test mode, 0 in functional mode
scan_in        in    36    Scan chain inputs
scan_out       out   36    Scan chain outputs
============== ===== ===== ==================================================

Both resets are released inside the block through two-stage synchronizers,
so a reset takes effect at once and ends two to three cycles of its own
clock after the pin rises. Registers are reset synchronously, so ``rst_n``
must stay low for at least 8 ``clk`` cycles and ``apb_rst_n`` for at least
4 ``apb_clk`` cycles, with the clocks running.

Scan bits ``8w+7`` to ``8w`` carry the eight chains of walker ``w``. Bits
34 to 32 carry the top's chains on ``clk`` and bit 35 its chain on
``apb_clk``.

2.2 Lookup port (north)
-----------------------

The lookup and result ports are listed in the following table. Both use a
valid and ready handshake. A transfer takes place on a rising edge of
``clk`` where valid and ready are both high. Once valid is high it must stay
high, with its data unchanged, until the transfer.

=============== ===== ===== =================================================
Port            Dir   Width Description
=============== ===== ===== =================================================
lookup_valid    in    1     Lookup request valid
lookup_ready    out   1     Block accepts a lookup
lookup_header   in    512   Parsed header vector, 32 words of 16 bits
lookup_profile  in    3     Match profile, 0 to 7
lookup_tag      in    16    Packet tag, returned with the result
lookup_table    in    7     First table of the walk
result_valid    out   1     Result valid
result_ready    in    1     Parser accepts the result
result_tag      out   16    Packet tag of the lookup
result_action   out   128   Steering action
=============== ===== ===== =================================================

Word ``j`` of the header is ``lookup_header[16*j+15:16*j]``. Results leave
in any order. The tag is the only link between a lookup and its result, and
exactly one result is returned for each accepted lookup, unless a core reset
intervenes.

2.3 Host read port (south)
--------------------------

The host read port carries the AXI4 read address and read data channels,
limited to the signals that the block uses. Each read is one beat of 64
bytes, aligned to 64 bytes. Integration ties ARLEN to 0, ARSIZE to 6 and
ARBURST to INCR, and may ignore RLAST, which the block does not read.

============= ===== ===== ===================================================
Port          Dir   Width Description
============= ===== ===== ===================================================
axi_arvalid   out   1     Read address valid
axi_arready   in    1     Read address ready
axi_arid      out   8     Read ID
axi_araddr    out   48    Byte address of the entry, bits 5:0 zero
axi_rvalid    in    1     Read data valid
axi_rready    out   1     Read data ready
axi_rid       in    8     Read ID, as sent on axi_arid
axi_rdata     in    512   Entry, byte 0 in bits 7:0
axi_rresp     in    2     Response, 0 (OKAY) or an error
============= ===== ===== ===================================================

The read ID is ``{1'b0, walker[1:0], line[4:0]}``, where ``line`` is the
walker's line buffer, 0 to 11, so bit 4 of the line field is 0. The host may return
responses in any order. It must return exactly one response for each
address transfer, with the ID that was sent, and must never return an ID
that is not outstanding. No two outstanding reads carry the same
``axi_arid``. ``axi_rready`` is high whenever the core is out of
reset and its sweep has ended, so the read data channel is never stalled by
the block. A response with ``axi_rresp`` other than 0 ends every walk that
waits for that entry with the host read error action.

2.4 APB port (west)
-------------------

The APB port follows the AMBA APB protocol with wait states and error
response.

============= ===== ===== ===================================================
Port          Dir   Width Description
============= ===== ===== ===================================================
apb_psel      in    1     Select
apb_penable   in    1     Enable (access phase)
apb_pwrite    in    1     Write
apb_paddr     in    12    Byte address, bits 1:0 ignored
apb_pwdata    in    32    Write data
apb_prdata    out   32    Read data
apb_pready    out   1     Ready
apb_pslverr   out   1     Error response
============= ===== ===== ===================================================

Every register lives in the core clock domain. An access is carried into
the core by a four-phase request and acknowledge handshake, so it takes
several ``apb_clk`` cycles. An access ends with ``apb_pslverr`` high, and
has no effect, when its address is not in the register map or when the core
is in reset or in its reset sweep.

3 Data formats
==============

3.1 Match key
-------------

Each profile holds sixteen field selectors. Field ``i`` of the 256-bit key
is ``key[16*i+15:16*i]``. It equals header word ``select[i]`` when the
field is enabled, and 0 when it is disabled. Key byte ``b`` is
``key[8*b+7:8*b]``.

3.2 Table descriptor
--------------------

Each of the 128 tables has a 64-bit descriptor, laid out as the following
table shows.

========= ======== ============================================================
Bits      Field    Description
========= ======== ============================================================
41:0      base     Line address of bucket 0 (byte address bits 47:6)
46:42     size     log2 of the number of buckets, 0 to 22
50:47     miss     Index of the table's miss action, 0 to 15
58:51     gen      Generation of the table's contents
62:59     -        Reserved, written as 0
63        valid    Descriptor valid
========= ======== ============================================================

A descriptor is invalid when ``valid`` is 0 or ``size`` is greater than 22.

3.3 Bucket and entry address
----------------------------

The bucket of a key in table ``T`` is the low ``size`` bits of the CRC-32
of 33 bytes: key bytes 0 to 31 in order, then one byte holding ``T``. The
CRC is the one of IEEE 802.3 as zlib computes it (reflected, polynomial
0x04C11DB7, initial value and final XOR 0xFFFFFFFF). The entry's line
address is ``base + bucket``, modulo 2^42, and its byte address is 64 times
that.

3.4 Entry
---------

An entry is the 64 bytes returned by one host read.

========== ========= ===========================================================
Bits       Field     Description
========== ========= ===========================================================
255:0      key       Key that the entry matches
383:256    action    128-bit action
384        valid     Entry valid
511:385    -         Ignored
========== ========= ===========================================================

3.5 Action
----------

The low bits of an action give its opcode. A jump names the next table. The
rest of an end action is returned unchanged to the parser.

========= ========= ===========================================================
Bits      Field     Description
========= ========= ===========================================================
1:0       opcode    0 end, 1 jump, 2 end (reserved), 3 error
14:8      next      Next table, for a jump
127:2     -         Returned as stored, for an end
========= ========= ===========================================================

The block makes an error action when a walk cannot finish. It has opcode 3,
the cause in bits 11:8, the table of the failing step in bits 22:16, and
zeros elsewhere.

======= ================= =====================================================
Cause   Name              Condition
======= ================= =====================================================
1       descriptor        The step's table has an invalid descriptor
2       host read         The entry's host read ended with axi_rresp not 0
3       chain             The eighth table of a walk gives a jump
======= ================= =====================================================

An entry or miss action with opcode 3 is returned unchanged, as an end
action. Software should not store opcode 3, so that errors stay
distinguishable.

4 Walk
======

A lookup starts a walk at ``lookup_table`` with the key that its profile
builds from its header. Each step of the walk works on one table ``T``:

1. The descriptor of ``T`` is read. If it is invalid, the walk ends with the
   descriptor error action.
2. The bucket and the entry's address are computed (section 3.3).
3. The entry is read, from the partition's entry cache or from host memory.
   If the host read fails, the walk ends with the host read error action.
4. The step hits when the entry is valid and its key equals the lookup key.
   The step's action is then the entry's action. Otherwise it is the miss
   action ``{64'b0, miss_table[miss]}``.
5. A jump continues the walk at table ``next``. A jump from the eighth table
   of a walk ends the walk with the chain error action instead. Any other
   opcode ends the walk, and the action is returned.

Host memory is expected to stay unchanged while entries of it may be
cached. Software that changes a table's entries flushes the entry cache
afterwards (section 6.3) and before relying on the new contents.

5 Registers
===========

The register map is listed in the following table. Addresses are byte
addresses. Reserved bits read as 0 and ignore writes. A write to a
read-only register is ignored and ends without error.

=============== ======== ====== ===============================================
Address         Name     Access Description
=============== ======== ====== ===============================================
0x000           ID       RO     0x53545701
0x004           CONTROL  RW     Bit 0 FLUSH: write 1 to start a flush; reads 1
                                while a flush runs
0x010           LOOKUPS  RO     Lookup transfers, modulo 2^32
0x014           RESULTS  RO     Result transfers, modulo 2^32
0x018           READS    RO     Read address transfers on ``axi_ar*``, modulo
                                2^32
0x01C           ERRORS   RO     Result transfers with opcode 3, modulo 2^32
0x100 - 0x17C   PROFILE  RW     Profile ``p``, word ``q`` at 0x100 + 16p + 4q
0x200 - 0x27C   MISS     WO     Miss action ``m``: low word at 0x200 + 8m,
                                high word at 0x204 + 8m
0x400 - 0x7FC   DESC     WO     Descriptor ``t``: low word at 0x400 + 8t,
                                high word at 0x404 + 8t
=============== ======== ====== ===============================================

A transfer is counted within two ``clk`` cycles.

Byte ``f`` of profile word ``q`` selects key field ``4q + f``: bits 4:0 give
the header word and bit 7 enables the field. Bits 6:5 are reserved.

Miss actions and descriptors are 64 bits wide and are written as two words.
A write to a low word is held in one staging register shared by both
arrays. A write to a high word then applies ``{high, staging}`` to the
entry in every partition at once. Reads of the MISS and DESC ranges
return 0. The APB write to a high word ends once every partition has
applied it. The staging register keeps its value until the next low-word
write.

After a core reset every counter, profile word, miss action and the
staging register are 0, and every descriptor is invalid. A table miss
after a core reset and before its miss action is written returns the
all-zero action. Software writes the miss actions that its tables use
before it writes a valid descriptor.

An APB write to a MISS or DESC high word, or to CONTROL, ends within 1,000
``clk`` cycles of its setup phase, whatever the lookup and result traffic.
Time in which the host holds ``axi_arready`` low, or has not answered a read
sent before a running flush, adds to this bound.

6 Ordering and concurrency
==========================

6.1 Lookups
-----------

A lookup is sent to one partition, which does all of its steps. Lookups
can finish in any order. Two lookups that reach the same table and bucket
in one partition while the entry is not cached share one host read. The
first to miss sends the read and the others wait for it, whether they
arrive before, in or after the cycle in which the entry lands, until a
flush starts or, for a read that ends in error, until the cycle after it
lands. All of them take the entry that was read, or the host read error
action. A lookup accepted more than 30 cycles after an error response has
been transferred does not wait on that read. Lookups in different
partitions read the same entry separately.

A lookup whose walk finds an entry cached never reads host memory. The
number of host reads that other lookups cause is otherwise not specified,
except that a read that ended in error never enters the cache, so the next
lookup that needs that entry reads it again.

6.2 Configuration writes in traffic
-----------------------------------

A profile write takes effect for lookups accepted after the APB write has
ended. A lookup accepted while the write is in flight uses either the old
or the new profile, never a mix of the two.

A descriptor or miss action write reaches every partition together and is
applied by each between two steps. A step uses the whole old or the whole
new value. A walk accepted after the APB write has ended uses only the new
value. A walk in flight may use the old value in one step and the new value
in a later one.

A descriptor write that changes ``base`` or ``size`` does not remove the
entries cached under the old value, because the cache is indexed by table
and bucket. Software flushes after such a write (section 6.3) before
relying on it.

6.3 Flush
---------

Writing 1 to CONTROL.FLUSH invalidates every cached entry in every
partition. The APB write ends once the command has been sent, and
CONTROL.FLUSH reads 1 until each partition has finished. A partition
finishes once its tag sweep has ended and every host read that was sent
before the flush has landed. A flush does not wait for the walks that wait
on those reads, so the result port does not hold it. An entry whose read
was sent before the flush never enters the cache, and no later lookup waits
on it. A walk that waited on such a read takes its entry, also when it
replays after the flush has finished. Every other step that starts after
the flush has finished takes an entry that was read from host memory after
the flush started. Lookups keep flowing during a flush and their results
are correct. A read of CONTROL that starts after the write of FLUSH has
ended returns FLUSH = 1 unless the flush has finished, which takes at least
128 cycles. With no host read outstanding from before it, a flush finishes
within 160 ``clk`` cycles of the end of its APB write. A write of 1 while a
flush runs is ignored.

Because the generation field is 8 bits wide, software must flush before
any table's generation returns to a value that it has held since the last
flush finished (CONTROL.FLUSH read 0) or core reset.

7 Resets
========

7.1 Core reset
--------------

A core reset (``rst_n`` low) ends every walk without a result and clears
every context, read slot, line buffer, queue, FIFO, credit, counter,
profile, miss action and the staging register. The host interface is reset
together with the core, so no read response is outstanding afterwards.
After the reset is released a sweep writes every tag and descriptor row
invalid, which takes 128 cycles. The sweep ends, and ``lookup_ready`` and
``axi_rready`` rise, at most 136 ``clk`` cycles after ``rst_n`` rises. From
the first rising edge of ``clk`` at
which ``rst_n`` is low until the sweep has ended in every partition,
``lookup_ready``, ``axi_arvalid``, ``axi_rready`` and ``result_valid`` are
low. An APB access that starts within three ``apb_clk`` cycles of ``rst_n``
falling may still complete normally. Such an access has no effect after
the reset. Later ones end with ``apb_pslverr`` until the sweep has ended. A
lookup offered in the first cycle in which ``lookup_ready`` is high is
accepted and processed normally. The APB side learns that the core is
ready through a synchronizer, so an access that starts within three
``apb_clk`` cycles of the sweep's end may still end with ``apb_pslverr``.

7.2 APB reset
-------------

An APB reset (``apb_rst_n`` low) alone returns the APB side to idle. An
access in progress is dropped without a response. The core side finishes
the access that it had already taken, and the four-phase handshake keeps
that acknowledge from completing a later access. A configuration write is
therefore applied whole or not at all. While the APB side is in reset and
for two ``apb_clk`` cycles after ``apb_rst_n`` rises, ``apb_pready`` is
low. An access that starts in the first cycle after the reset ends is
held with ``apb_pready`` low until the APB side is out of reset and any
earlier handshake has closed, then completes normally.

8 Partition ports
=================

The walker ``stw_walker`` connects only to the top. Every interface runs on
valid and credit and is registered on both sides of the boundary, so no
combinational path crosses it. ``rst_n`` of the walker is already
synchronous to ``clk``, and the walker registers it once, so it enters and
leaves reset one cycle after its pin.

=============== ===== ===== ===================================================
Port            Dir   Width Description
=============== ===== ===== ===================================================
clk             in    1     Core clock
rst_n           in    1     Core reset, active low, synchronous
scan_en         in    1     Scan shift enable
test_mode       in    1     Test mode
scan_in         in    8     Scan chain inputs
scan_out        out   8     Scan chain outputs
dispatch_valid  in    1     New walk
dispatch_key    in    256   Match key
dispatch_tag    in    16    Packet tag
dispatch_table  in    7     First table
dispatch_credit out   1     One new-walk queue entry freed
retire_valid    out   1     Finished walk
retire_tag      out   16    Packet tag
retire_action   out   128   Action
retire_credit   in    1     One result FIFO entry freed
fetch_valid     out   1     Host read request
fetch_id        out   4     Line buffer of the read
fetch_addr      out   42    Line address
fetch_credit    in    1     One fetch queue entry freed
fill_valid      in    1     Host read response for this walker
fill_id         in    4     Line buffer of the response
fill_error      in    1     Response was not OKAY
fill_data       in    385   Entry bits 384:0
config_valid    in    1     Configuration command
config_command  in    2     0 descriptor, 1 miss action, 2 flush
config_index    in    7     Table, or miss action in bits 3:0
config_data     in    64    Descriptor or miss action
config_done     out   1     Command applied, or flush finished
config_ready    out   1     Reset sweep has ended
=============== ===== ===== ===================================================

Each valid and each credit is a one-cycle pulse. After a reset the top
holds 5 credits for each walker's new-walk queue, and each walker holds 8
result credits and 2 fetch credits. The top sends a new configuration
command only after every walker has returned ``config_done`` for the last
one.
