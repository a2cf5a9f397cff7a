.. ==========================================================================
.. design_review.rst
.. Design review findings and their cover
.. ==========================================================================

=========================
Hagfish-STW design review
=========================

1 Findings
==========

The architecture now given in doc/specification.rst was reviewed before
design work by reviewers who had only the requirements and that
architecture, and each fault was reported with a failing case worked
through it.

Each fix is part of the specification, in the section named in the row.
Runs named ``+test=NAME`` are runs of the top-level testbench
``tb/stw_tb.sv``. Each run named below passes on the RTL, and was also
run on a scratch copy of the RTL with the finding's fault put back, where
it failed as the row says. A test or run marked planned does not exist
yet, so the row is not covered until it lands and passes. The findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A walk joins a line buffer after its line has landed. The only
       wake-up was at the landing, so the walk hangs and holds its context
       and credit, or later replays another table's line and returns a
       wrong action.
     - Serious
     - Each line buffer has a landed flag and a waiter count. A join in or
       after the landing cycle makes the walk ready at once. The buffer
       frees when the count reaches 0 (section 5.2).
     - ``+test=joins``, 14 latency and spacing cases with joins before, in
       and after the landing cycle. With the fault planted in a copy of the
       RTL the run stops on its watchdog.
   * - R2
     - At one lookup per cycle no slot is spare. With new walks issued on
       arrival, one step repeated for lack of a result credit delays one
       step in four for as long as traffic lasts, and a descriptor write
       never finds a slot, so the APB access hangs.
     - Serious
     - The picker owns all slots. New walks wait in a four-entry queue
       counted by the dispatcher's credits, and a configuration command
       takes the next slot ahead of walks (section 3.3).
     - ``+test=workload``, with single-cycle drops of ``result_ready`` and
       two descriptor writes at full rate, each of which must end within
       1,000 cycles. With the fault planted the write took 2,390 cycles and
       the run failed.
   * - R3
     - A new walk takes the slot kept empty for a fill's tag write and
       reads the tag row in the cycle of the write. Either the tag write is
       lost while the data write goes ahead, which leaves a new line under
       an old tag, or the walk compares a row that it never read.
     - Serious
     - The picker never gives a kept slot to a step (sections 3.3 and 3.6).
     - ``+test=joins``, with three sets holding four entries each at full
       rate. With the kept slot given away the run returns a wrong action.
   * - R4
     - A host read returns SLVERR. The first replay writes the undefined
       line into the cache under a valid tag, and the next lookup of that
       bucket hits it.
     - Serious
     - A line enters the cache only when its response is OKAY. Its waiters
       end with the host read error action (sections 4.3 and 5.3).
     - ``+test=errors``, with error data that would give a wrong action if
       cached, then a lookup of the same bucket that must read again. With
       the fault planted the run fails.
   * - R5
     - Clock gates stay closed during reset, so synchronous resets never
       reach gated banks. FIFO pointers stay unknown after power-up, and a
       core reset leaves profiles and MSHRs as they were, so later misses
       hang.
     - Serious
     - Each clock gate takes the synchronized reset of its domain into its
       enable (section 9.2).
     - ``+test=corereset``, which fails with a clock gate held shut in
       reset, and ``scripts/check_fourstate.sh`` (Icarus), in which no
       control output may be unknown after reset.
   * - R6
     - The 8-bit generation wraps. An entry cached in a quiet set matches
       the descriptor's generation again after 256 updates and hits,
       even with a generation compare.
     - Serious
     - A flush command reruns the tag sweep in kept slots, waits for all
       earlier line buffers to free and keeps their lines out of the cache.
       Software flushes before a generation returns to a value used since
       the last flush (section 7).
     - ``+test=flush``, with a flush under a busy flow followed by lookups
       that must read again. With the tag sweep left out the run fails. A
       generation change with lines in flight is tested once the
       generation compare is added.
   * - R7
     - With all walker pins at the inner end, 551 wires cross the 14 um
       strip under the data block, which has about 450 usable tracks on M2
       and M4 (123%).
     - Serious
     - Dispatch, configuration and fetch pins face the outer logic, fill
       pins the data channels and retire pins the second channel. The top
       carries its buses over the walker on M6. At the real logic size D3,
       which holds only the valid bit, moved to the inner end, channel A
       opens onto the outer logic under the key macro, the walker grew to
       a 22 um corridor under D0 and D2, and each net that crosses the
       corridor gets a repeater in it (sections 12.2, 12.3 and 14.6).
     - The walker's global route ends without overflow after placement
       (runs/06, run 15) and after the clock tree with repair (runs/09,
       runs 32, 36, 38 and 49). Runs 35, 36, 39, 41 and 48 stopped at
       macro pin access (records 09 and 11). With the macros' pins on M4
       tracks and their edges on the router's tiles, the detailed route
       of run 49's global route ended with no violation after nine
       iterations (run 53, runs/14), and sign-off's routing and DRC
       checks pass on it (run 60). From an empty build the walker again
       routed without a violation, and sign-off's routing, DRC and LVS
       pass (runs 71 and 74, runs/17). R7 is closed for the walker.
       ``scripts/check_floorplan.py`` holds the pin sides and groups in
       CI.
   * - R8
     - Fakeram pins lie on the left edge of the LEF. With the orientations
       first chosen, D0 faced the walker edge and both channels lay between
       sides without pins.
     - Serious
     - Every data macro is turned so that its pins face a channel or its
       own gap: D0 R0, D1 R0, D2 MY and D3 R0 in the unflipped master
       (section 12.2).
     - ``scripts/check_floorplan.py`` in CI (macro orientation and the
       side that each data macro's pins face), which fails on a damaged
       copy (``scripts/check_floorplan_fails.sh``).
   * - R9
     - One pair needs about 1,270 wires along the spine, but the 12 um
       spine channel has about 530 usable tracks on M2, M4 and M6.
     - Serious
     - The buses run on M6 over the spine side of the walkers, with the
       grid's via stacks kept out of those bands. The channel holds only
       repeaters and pin drops (section 14.6).
     - Global route of the placed top: 0 overflow after 15 rip-up
       rounds (runs/08, run 27), once ``flow/hagfish_stw/fastroute.tcl``
       stops the router from halving M6 over the walkers' M5 obstruction.
       With that halving the bands kept 3 of 9 M6 tracks a gcell and the
       route ended with 29,288 overflows (run 18). The top's first
       detailed route (run 66, runs/15) left 8 shorts and 235 spacing
       violations on M6 after its second iteration and was not saved.
       The top then routed with no violation in runs 67 and 76, and
       sign-off's routing and LVS checks pass on the final top of this
       build (run 78, runs/18) and on the top of the clean ``make
       signoff`` (run 83, runs/19). Its DRC finished there and reports two
       rules, whose first markers lie at the top's own M5-to-M8 via stacks
       in the centre column. R9 stays open until the top's DRC passes.
   * - R10
     - With a 2% share for the top, the IR drop fails over the data blocks.
       Each block draws 32 mW at about 2.7 W/mm2, and the top's mesh is
       estimated to drop 2.2 to 2.6% there.
     - Serious
     - Shares of 0.5% in the walker and 2.5% at the top, M8 and M9 widened
       over the data blocks, and a via stack at each crossing with a walker
       M5 strap (sections 13.2 and 14.7).
     - The static IR estimate of the top's grid on the placed top
       (runs/03), 2.23% on VDD. Sign-off's static IR check on the routed
       walker reads 0.98% on VDD and 0.96% on VSS against the 0.5% share
       (run 60, runs/14), and 0.97% and 0.91% on the rebuilt walker (run
       74, runs/17), so the walker's share is not met. The drop lies in
       the spine bus band, which is fed only through its M5 straps from
       above. The top's check read 2.9% on VSS at ``u_walker2`` (runs 78
       and 83) with supply sources written for a smaller die; with the
       sources of the built die it reads 2.00% on VDD and 1.88% on VSS
       (run 79, runs/19), within the top's share. Open for the walker.
   * - R11
     - The table count is off by one, so a walk can visit a ninth table.
     - Minor
     - At most eight tables. A jump in the eighth ends the walk with the
       chain error action (section 2.3).
     - ``+test=chains``, with chains of one to eight tables that pass and
       of nine that end with the chain error. Without the limit the run
       fails.
   * - R12
     - Miss-bound throughput falls short because an MSHR is held from the
       miss to its last replay. With L = 100 and 16 MSHRs the block makes
       4 x 16 / 116 = 0.55 fetches per cycle, not 0.64.
     - Minor
     - The read slot frees when the line lands. The ``MSHR_COUNT`` + 4 line
       buffers free after the last replay (sections 5.1 and 14.3).
     - ``+test=missbound``, which measures fetches per host latency in
       steady state, fails below 29.1 and checks the stated figure: 29.5
       against 32. The read slot is also held for the 7 cycles of port and
       fill registers beyond L, so the target is missed (section 14.3).
   * - R13
     - The utilization arithmetic does not reproduce the outline, and the
       standard cell area is low.
     - Minor
     - Utilization is counted as sign-off counts it, from the first
       synthesis, and the outline follows (sections 14.4 and 14.5).
     - The first synthesis record (runs/01), ``make walker-ci`` and
       ``scripts/check_floorplan.py`` (utilization 54.1%) in CI.
   * - R14
     - A line buffer whose line never enters the cache keeps taking joins.
       Under a busy flow new waiters join faster than replays finish, so
       the count never reaches 0. One error response then gives all later
       packets of the flow the error action without a new read. After a
       flush, lookups keep joining the old buffers, take stale entries and
       the flush never ends.
     - Serious
     - A line buffer closes to new joins when its response is an error,
       and all open buffers close when a flush starts. A later miss to
       that bucket sends a new read (section 5.4).
     - ``+test=errors``, with a busy flow through an error response and
       240 later lookups that must all succeed, and ``+test=flush``, whose
       FLUSH bit must clear under a busy flow. Each fails with its fault
       planted.
   * - R15
     - Two walks wait on one line and the result port has no credit. Each
       replay lowers the waiter count, and the repeat of a replay lowers it
       again, so the buffer frees and is reused while both walks need it.
       They then compare their keys with another line and return the miss
       action.
     - Serious
     - The count falls only when a replay retires its walk or moves it to
       the next table. A replay repeated for lack of a result credit leaves
       the count and the buffer unchanged (section 5.3).
     - ``+test=backpressure``, with four walks per partition waiting on one
       line while results stall for 900 cycles. With the count lowered by
       a repeated replay a read ID is reused while outstanding and the run
       fails.
   * - R16
     - The miss table is not listed among the state that a core reset
       clears, so software and the reference model can take it as kept.
       During reset a gated bank without reset loads the configuration
       bus, so a table miss after the reset returns a wrong action.
     - Serious
     - A core reset clears all 16 miss actions to 0 by synchronous reset.
       Software reloads them before it writes a valid descriptor
       (section 6).
     - ``+test=corereset``, with a table miss after a core reset alone and
       before the miss table is reloaded, which must return the zero
       action. Without the reset the run fails.

2 Late ECO findings
===================

The plan of the late ECO (the generation compare) was read against the
specification, the interface and the walker RTL as built. No case was
found in which a lookup returns a wrong action. The ECO's cases are in
``eco/bench.patch`` and run on a copy with the patches applied
(``eco/bench.rst``). A row whose run is marked open is not covered yet.
The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - Step X reads generation 5, misses and allocates line A. The
       generation is written to 6, step Y allocates line B, and B lands
       and fills first. A lands later and replaces that way with
       generation 5, so every later step misses and joins B, whose waiter
       count never reaches 0, and throughput falls to 0.8 lookups per
       cycle.
     - Serious
     - A line's first replay writes the cache only when the line's
       generation equals the one the replay read from the descriptor,
       compared on registered S4 inputs; otherwise tag, data and LRU
       writes are skipped (``eco/rtl.patch``, ``eco/doc.patch``).
     - ``generation_order`` case: two reads of one bucket across a
       generation change, newer line first, then a steady stream that must
       hit at full rate. Fails on the frozen RTL, passes with the patch.
   * - R18
     - Cells added to a routed walker left 834,077 and then 2,626 route
       violations, the second after DRT-1231 on an untouched net, and a new
       synthesis would rename every gate.
     - Serious
     - The route repair stage runs in sessions of its own on extracted
       parasitics, locks every other cell, removes only the changed nets'
       wires and, after DRT-1231, routes every signal net again inside the
       kept guides in a fresh session (``flow/common/route_eco.tcl``,
       ``route_eco_route.tcl``). The ECO copies only the changed
       registers' fan-in cones (``flow/common/eco_cones.py``).
     - Open: on run 87's walker the stage added 190 cells and routed clean
       in the full route, with routing, DRC and LVS passing at sign-off
       (run 95, record 25); the incremental route stopped at DRT-1231
       again, and the ECO's own cones (run 92, 1.92% of instances) did not
       route: the incremental route stopped at DRT-1231 on a scan enable
       pin, and the full route in the kept guides stood at 16 violations
       for three passes and was stopped (run 101, record 26). A detailed
       route of run 108's routed walker in a session of its own, with
       nothing changed, also stopped at DRT-1231 on an SE pin (run 110,
       record 27), so the stop comes from the router reading a finished
       route in a new session, not from the added cells.
       On the RTL of 27f4467 the cones in run 124's routed walker (run
       127, 1.83% of instances) proved equal and were not routed (record
       30). The ECO has no layout on the RTL of 80e10a7.
   * - R19
     - A generation compare on the S8 request would lengthen the longest
       S8 path.
     - Minor
     - The generation is compared in the S7 MSHR search beside the table
       and bucket; only the match registers change (``eco/rtl.patch``).
     - Open: the ECO's timing at sign-off.
   * - R20
     - The frozen walker keeps no room for the change.
     - Minor
     - Free area is counted near the S5 compare and the MSHR search
       (``flow/stw_walker/eco_room.tcl``).
     - Record 21 section 9: 1,050 and 698 um2 free within 5 um of the
       cones, for about 800 new gates.
   * - R21
     - The ECO's start database is not final while the walker's hold and
       drop fixes are open.
     - Minor
     - The frozen walker is closed first, and the ECO stage finds its
       objects by query.
     - Open: the stage (``flow/eco.mk``) finds the cones by query and ran
       on run 124's routed walker (run 127, record 30). The frozen walker
       on the current RTL (run 140, record 34) passes every sign-off item
       but one setup path, which misses by 0.73 ps, and the ECO's layout
       on it has not finished.

3 Bench findings
================

Faults found with the bench on the built RTL are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - Every lookup misses at L = 100 and a lookup is offered in every
       cycle. The picker took the lowest woken context first, and an idle
       slot retried the lowest blocked walk, so each freed read slot went
       to a low context and a walk in a high context waited until the
       load stopped.
     - Serious
     - Woken walks and the retry of blocked walks are chosen round robin
       over the 64 contexts (specification 3.3, items 3 and 5).
     - ``+test=missbound,missorder``, which fails when a result is more
       than 20,000 cycles late. It fails on the earlier picker at the
       273rd lookup. The longest wait on the mend is 2,654 cycles.
