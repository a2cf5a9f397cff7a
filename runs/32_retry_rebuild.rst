.. ==========================================================================
.. 32_retry_rebuild.rst
.. Blocked walk retry, corridor band, walker clock and setup ECO
.. ==========================================================================

==========================================================================
Run record 32: blocked walk retry, corridor band and walker ECO stage
==========================================================================

1 The runs
==========

The build folder of the earlier runs was gone, so both levels were built
again from synthesis on the RTL of commit 80e10a7 (section 2), with the
corridor band of commit 1aac62e (section 3) and the top's hold margin of
commit 72d41bc.

=== ============ ======================================================
Run Level        What ran
=== ============ ======================================================
132 stw_walker   ``make walker-grt WALKER_CORES=8`` from synthesis, the
                 detailed route at 11 threads, ``make walker-final
                 WALKER_CORES=12`` from it, ``make walker-views-final``
                 and the sign-off command
133 hagfish_stw  ``make top-place TOP_CORES=4`` on run 132's early
                 views, then the clock tree and global route at 10
                 threads on its routed views, stopped at global route
134 stw_walker   run 132's threshold voltage database through the new
                 clock and setup ECO stage (``flow/common/setup_eco.tcl``
                 and an incremental route), fill, GDS and the sign-off
                 command
=== ============ ======================================================

2 Miss-bound figure in steady state
===================================

The ``missbound`` case measured a window of 4,000 cycles from 2,000
cycles after the first lookup, which ends before every walker's 64
contexts have filled. Measured over 20,000 cycles from 2,000 cycles after
the first lookup, commit a673a5e (five queue credits) gave 27.26 host
reads per host latency of 100, below the 29.1 stated before the queue
change.

A step that misses in S8 with every read slot taken blocks its walk, and
``stw_context_store`` woke blocked walks only when a read slot or line
buffer freed. With five credits the queues keep every context taken, so
no new walk starts between the runs of reads, and a freed slot waits for
the woken walks' steps to pass S0 to S8. The mend (commit 80e10a7) gives
an issue slot that nothing else takes to the lowest blocked walk, which
tries its step again: a new fifth item in the picker's order
(specification 3.3). Both edits are in ``stw_context_store`` and
``stw_picker``; the queue depth stays at five.

A probe in a scratch copy of the bench (not in the repository) printed
each read slot's allocation and landing in every walker. Over the window
the slot is held 107 cycles at L = 100 (107 to 110), 7 cycles beyond L,
where specification 14.3 had said 10; the text is corrected.

The case now opens its window 6,000 cycles after the first lookup, runs
it for 20,000 cycles with 9,000 lookups, and fails below 29.1 (bench
setting ``measure_least_tenths``) as well as more than 0.1 away from the
stated figure:

=========================================== ===========================
RTL                                         Host reads per latency
=========================================== ===========================
a673a5e context store and picker on 80e10a7  26.92, the case fails
80e10a7                                      29.48 (stated 29.5)
=========================================== ===========================

The first build of the mend lost a walk when a retry and a freed slot
met in one cycle (its wake bit was not set in that branch): the bench's
random cases stopped on the watchdog with results pending, and the
missbound figure read 29.32. The mend as committed sets the bit in both
branches. With it the whole bench passes at both levels, ``configrate``
among them (1,000 lookups in each of its 200 windows).

3 Corridor band
===============

Run 131's corridor put each wall's repeaters eight to a row in a band just
below the wall's foot, and its detailed route stood at 4 violations at
the key macro's right corner. Commit 1aac62e gives each crossing net a
row of its own, the lowest driver the lowest row, and leaves the two rows
under the foot free. In run 132 the placement pass repeated 479 nets: the
tag wall's 13 in 15 rows below its foot at 85.30 um, and the key wall's
231 over all of its 217 rows below 59.90 um, so that the key wall is
spread as in run 129. Its detailed route ended with no violation after
the 25th iteration (29,585, 5,269, 4,521, 636, 187, 75, 49, 43, then 0 to
2 from the 9th to the 24th), in 2 h 5 min at 11 threads, the first 25
minutes of it beside a CI run.

The key wall's spread has a cost: the worst paths of run 132 run from the
key macro's read data through three of its corridor repeaters into
``u_front.u_crc.u_partial`` (section 4), whose XNOR trees stand on the
other side of the wall from their registers.

4 The walker (run 132)
======================

Synthesis gave 42,026 cells (41,701 in run 129). The global route read
setup -28.4 ps (TNS -373.3 ps) and hold +7.3 ps after its repair, with no
overflow; its worst paths were the CRC paths of section 3 (a report in a
session of its own on ``grt.odb``). On the extracted route the threshold
voltage stage read setup -59.2 ps and hold -9.5 ps, moved 410 cells to
SLVT and 101 to RVT, and ended at setup -23.9 ps (TNS -52.0 ps, 5
endpoints, where no cell had a faster twin left) and hold +3.2 ps.

The sign-off command on run 132 (``signoff run signoff/stw_walker.toml -j
4 --record``) ended ``SIGNOFF FAIL``: 26 checks passed, DRC, LVS,
equivalence, rtl, gate-level simulation, bench, mutants (26 of 30, 18 of
20 on the control signals), coverage (100% of lines, 99.3% of branches),
routing, electrical (no pin over the slew limit) and drop (0.497%) among
them. Two failed:

- slack, on the pending list: setup -23.9 ps at 4 of 29,310 endpoints
  (``u_front.u_keys.u_macro/rd_out[207]`` to
  ``u_front.u_crc.u_partial.q[67]_reg/D``); output hold -4.7 ps at the
  fast corner at 20 of 203 retire outputs (``u_resolve.u_retire.q[83]_reg``
  to ``retire_action[83]``).
- clocks: port register skew 61.8 ps at the slow corner against 50
  (``u_resolve.u_retire.q[76]_reg`` 62 ps ahead of the mean of 505.9 ps,
  58 of 950 port registers over) and 53.7 ps at the typical corner; clock
  slew 60.5 ps at one retire register's clock pin at the typical corner
  against 60.

Its picture is ``runs/images/stw_walker_routed_run132.png`` (``make
walker-image-routed``, scaled to 1,200 pixels). Its own floorplan, scan
shift and SLVT checks pass (SLVT 3,659 of 52,123 cells, 7.0%).

The retire registers sit on one gated branch whose routed arrival came
out early, which also explains the output hold misses at their outputs.
The threshold voltage stage cannot move a clock, and the route repair
stage, which has the port clock delays, has never ended on a routed
walker, so a new stage was written (section 5).

5 Clock and setup ECO stage (run 134)
=====================================

``flow/common/setup_eco.tcl`` (``make walker-setup-eco``, between the
threshold voltage stage and the fill) works on extracted parasitics of the
routed walker. It gives port registers far ahead of the mean clock delay
buffers (``port_clocks.tcl``, as after the tree), buffers clock pins whose
slew passes ``CLOCK_SLEW_SLOW``, repairs setup with a 5 ps margin and then
hold with 3 ps, legalizes only the new and resized cells, and leaves the
changed nets for an incremental route (``route_eco_route.tcl``).

On run 132's threshold voltage database it delayed 639 port registers,
buffered 5 retire register clock pins (56.3 to 68.9 ps), resized 6 cells
and added one hold buffer; 696 cells were new, moved or resized and 752
nets changed. On the extracted parasitics of the unchanged nets it then
read setup -6.0 ps (TNS -10.6 ps) and hold +4.1 ps. A first version
re-read the extraction after each delay buffer, which took 20 s a buffer,
and was stopped; the stage now reads it once after them.

The incremental route did not finish. Its first attempt stopped after
about 30 minutes at 10 threads with DRT-1231 on
``u_miss_table.g_entry[0].u_action.q[54]_reg/SE``, a pin of no changed
net, with 1,399 violations open in the first iteration; the second,
with that net's wires removed as well, stopped after 20 minutes at DRT-1231
on ``u_mshr.g_line[11].u_data.q[140]_reg/SE``. The third, with that net's wires removed as well, passed the first iteration (2,350 violations) and stood at 1,785 at 70% of the second when the session's runs were stopped. So run 134
has no routed database and no sign-off, and the make rule's attempts
(route the changed nets; again with the stopped pin's net; then every
signal net in the kept guides) are as written in ``flow/walker.mk`` but
were not seen to end.

6 The top (run 133)
===================

The top was placed at 4 threads on run 132's early views: placement repair
found 1,677 slew violations and inserted 2,781 buffers in 1,601 nets
(2,383 and 4,041 in run 130). A timing report on the placed database with
ideal clocks read no setup miss. The clock tree ran on run 132's routed
views with the hold margin of 12 ps (commit 72d41bc; 6 ps before), and
its repair inserted 5,902 hold buffers and reported RSZ-0064 (hold not
repaired everywhere within the margin).

The global route step's first run, at 10 threads, crashed in its setup
repair with signal 11 in ``grt::GlobalRouter::removeNet`` under
``rsz::UnbufferMove::removeBuffer``, at setup -35.4 ps (163 endpoints,
worst ``u_walker3/dispatch_key[55]``). Commit 5689505 keeps every buffer
in the top's repair (``SKIP_BUFFER_REMOVAL = 1``, as in the walker), and
the step ran again from the clock tree database at 6 threads. Before its
repair it read setup -166.6 ps and hold -52.6 ps with no overflow.
The repair had not ended (about 45,000 of its moves, 1,094 violating
endpoints in its last line) when the session's runs were stopped, so run
133 has no figures after that repair.

7 Not run
=========

- The top's detailed route, its sign-off command (DRC, LVS, equivalence
  and function checks on a layout among them) and flat timing on the
  current RTL: run 133 did not reach a detailed route, and a top route of
  about 40 GB could not run beside the walker's ECO route within the
  session.
- The late ECO's layout on the current RTL (its route is a full walker
  route of about 80 minutes and 25 GB).
- A review of the blocked walk retry by anyone apart from its author.
- New cases for the walker mutants that survive on the current RTL (17,
  19, 20, 29; 95 and 108 on the control signals).
- The miss-bound figure at other host latencies than 100 on the retry.
