.. ==========================================================================
.. 33_round_robin_rebuild.rst
.. Round-robin picker, gated branch delays, top on the current RTL
.. ==========================================================================

==========================================================================
Run record 33: round-robin picker, gated branch delays, top on current RTL
==========================================================================

1 The runs
==========

The build folder of the earlier runs was gone, so both levels were built
again from synthesis on the RTL of commit 4c9db72, which takes woken and
blocked walks round robin (section 2).

=== ============ ======================================================
Run Level        What ran
=== ============ ======================================================
135 stw_walker   ``make walker-grt WALKER_CORES=8`` from synthesis (flow
                 of commit cc135d8, port register clock delays from 20 ps
                 ahead of the mean), then the detailed route at 11
                 threads, stopped in its 11th iteration
136 hagfish_stw  ``make top-place TOP_CORES=4`` on run 135's early views,
                 the clock tree and global route at 4 threads on the
                 views of run 135's clock tree (commit 77614f8), and the
                 detailed route at 10 threads (``make top-drt``)
137 stw_walker   run 135's placement through the clock tree and global
                 route at 3 threads with the capture branch delay of
                 ``gated_skew.tcl`` (commit 9842a21)
138 stw_walker   the same with the port register branch delay added and
                 the port register margin back at 35 ps
=== ============ ======================================================

2 Picker order and the bench
============================

Under sustained misses the lowest woken context always issued first, so a
walk in a high context could wait for as long as the load lasted. The
``missorder`` case (9,000 lookups that all miss at L = 100, offered in
every cycle) fails when a result is more than 20,000 cycles late. On
eed2595 it fails at the 273rd lookup; with the bound raised to 200,000 its
longest wait there is 50,291 cycles. Commit 4c9db72 takes woken walks
(``stw_round_robin_candidate``) and the idle-slot retry
(``stw_round_robin_first``) round robin, and the longest wait becomes
3,078 cycles. The case first held 15,000 lookups; it was cut to 9,000
(about 30,000 cycles, a 1.7 MB case file), which still fails on the
earlier context store at the 273rd lookup, and gives a longest wait of
2,654 cycles on the mend. The miss-bound figure stays at 29.5 and every other case
passes at both levels.

The walker's mutant check then caught 25 of its 30 mutants, below the 85%
it needs. Two survivors are in the new pointer logic (a pointer bit flipped
on a take, and one bit of the retry pointer ignored). Both give the same
longest wait as the mend (2,715 and 3,001 cycles), so no bound on the wait
can see them, and no case observes the exact order of picks. A third
survivor, a line buffer whose waiter count starts at 3 and is never freed,
is caught by two new ``missbound`` phases with results held, which must
read exactly 81 host reads (specification 14.3; 77 with the mutant, 80
with a hand-made mutant on one line buffer). The walker's check then
passes with 26 of 30 and 19 of 20 on the control signals, and the top's
with 27 of 30 and 15 of 20.

The probe behind those phases measured a line buffer held about 10 cycles
after its landing at L = 22 to 26, where section 14.3 of the specification
says about 16. That text was not changed.

3 The walker (run 135)
======================

Synthesis gave 43,380 cells (42,026 in run 132). At the tree step 77 port
registers, most of them the retire register's, were delayed at their own
clock pins (``port_clocks: 77 port registers delayed``). The global route
read, after its repair::

   worst slack max -20.30
   worst slack min 8.43
   tns max -91.19

A report in a session of its own, with the route run again, put the worst
paths into ``u_front.u_crc.u_partial``::

   u_front.s2_new_q_reg/CLK          571.2   launch clock
   place6438/Y (BUFx24, 140 loads)   766.8
   corridor_place1_1477405/Y        1032.3   key wall repeater
   corridor_place1_1807438/Y        1447.2   key wall repeater
   u_front.u_crc.u_partial.q[52]_reg/CLK  475.9 + 1000  capture clock
   slack                             -36.6

The capture clock, behind the partial register's clock gate, arrives 95 ps
before the launch clock of the S2 control register, which the tree builder
delays with nine buffers on its ungated leaf. The two corridor repeaters
add about 200 ps, as in run 132.

The detailed route did not converge. Its violations after each iteration
were 28,428, 5,528, 4,699, 794, 407, 363, 312, 225, 210, 207 and 198,
where run 132 had reached 43 after its 8th. The report after the 5th put
150 of its 363 violations at the key macro's lower left corner (x 100 to
120 um, y 40 to 80 um) and 146 in the spine-edge strip at x 140 to 160
um, y 0 to 20 um. That strip holds 1,558 cells over 80% of its area and 44
of the 77 port register delay buffers. The route was stopped after about
2 h 15 min, so that the top's detailed route could have the memory, and
run 135 has no routed database.

4 Gated branch delays (runs 137 and 138)
========================================

``flow/stw_walker/gated_skew.tcl`` runs after the tree, before the port
register delays. It gives a clock gate's output delay buffers in two
cases: the gate's registers are mostly port registers clocked more than 10
ps ahead of the mean of all registers, or they capture a path within 40 ps
of a setup miss from a launch clocked more than 10 ps later, as long as
the paths they launch keep their slack.

In run 137 (capture branches only) the CRC partial registers' gate took
one buffer (22.6 ps), and the global route read setup -10.5 ps (TNS -44.4
ps) and hold +10.2 ps, against -20.3 ps and +8.4 ps in run 135. The
session report with the route run again put the worst CRC endpoint at
-4.4 ps against -36.6 ps.

In run 138 the retire register's gate, 28.1 ps ahead of the mean, took two
buffers and ended 12.0 ps behind it, and the port register step then
delayed no register at its own pin, where run 135 had delayed 77::

   gated_skew: u_resolve.u_retire.u_gate.u_gate, 77 of 77 registers at ports, 28.1 ps ahead of the mean, 2 buffers, -12.0 ps after
   port_clocks: 0 port registers delayed, 33 clocked more than 35 ps after the mean

The global route of run 138 read setup -27.1 ps (TNS -105.5 ps) and hold
+8.8 ps after its repair. A session report with the route run again put
the CRC endpoints at -44.7 ps and the worst path from
``u_cache.s6_data_address_q`` through three corridor repeaters to the D3
address pin at -71.7 ps, where the same report on run 137 read -4.4 ps and
-37.5 ps. Runs 137 and 138 differ only in the port register branch delay
and the port margin. A report that routes again moves by tens of
picoseconds between such runs, so the cause of the difference was not
found. The D3 address path is the walker's next setup limit either way.

Neither run was taken through the detailed route.

5 The top (run 136)
===================

The clock tree's repair at a hold margin of 12 ps had inserted 5,902 hold
buffers in run 133, most of them on the buses into the walkers, and the
global route then read setup -166.6 ps. The margin is 6 ps again, as in
run 125. The clock tree and the global route now read walker views made
from the walker's own clock tree on placement estimates
(``make walker-views-cts``), so that they need not wait for the routed
walker. Their mean register arrivals are 574.0 ps at the slow corner,
454.7 ps at the typical and 387.3 ps at the fast.

The global route had no overflow. Its repair took 62 minutes for the slew
repair alone (2,250 buffers in 1,273 nets) and then read::

   worst slack max -21.75
   worst slack min -47.61
   tns max -174.97

The hold repair inserted only 9 of the buffers it tried, because setup was
already negative. The hold misses are the core reset synchronizer's
removal (-47.4 ps), the AXI read inputs into the fill router (-19 to -35
ps, with the flow's 32 ps early margin on those inputs) and scan inputs
into the walkers (-26.4 ps).

The detailed route ended with no violation after its 7th iteration
(20,358, 2,896, 1,678, 15, 3, 3, 0) in 1 h 19 min 40 s at 10 threads,
with a peak of 39.9 GB. The threshold voltage stage then ran on the
extracted route with the same walker views, since the routed walker's do
not exist::

   vt_eco: before            setup -48.29 ps, hold -91.44 ps, TNS -269.47 ps
   vt_eco: setup pass 0, 22 failing endpoints, 87 cells to SLVT
   vt_eco: hold pass 0, 471 failing endpoints, 488 cells to RVT
   vt_eco: after             setup +0.74 ps, hold -69.41 ps, 3 pins over the slew limit

Fill and the final report followed (``do-finish``). The GDS was not
written, since the merge needs the routed walker's GDS. The final
database holds 54,014 standard cells without taps, 3,820 of them SLVT
(7.1%, ``check_slvt.py``), and the project's floorplan check passes on
it. Its picture is ``runs/images/hagfish_stw_routed_run136.png`` (``make
top-image-routed`` with the clock tree's views, scaled to 900 pixels).

The sign-off command ran on run 136 with the clock tree's walker views
(``signoff run signoff/hagfish_stw.toml -j 10 -D
views=build/stw_walker/views-cts``)::

   fail setup/func/SS: -0.002891 ns (at least 0), axi_rdata[296] to u_fill_router.fill_data[296]_reg/D; 1 of 21763 endpoints miss
   fail removal/func/SS: -0.060691 ns (at least 0), rst_n to u_core_reset_sync.meta_q_reg/RESETN; 2 of 4 endpoints miss
   fail hold/func/FF: -0.014122 ns (at least 0), scan_in[12] to u_walker1/scan_in[4]; 8 of 21794 endpoints miss
   fail slew/func/SS: 3 pins over; worst place25056/A 0.3486 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.064713 ns (at most 0.05), u_match_definer.port_tag_q[5]_reg/CLK at 0.8003, mean 0.7356; 2 of 1171 port registers over
   fail slew/func/TT: 130.89 ps (at most 60), u_fetch_arbiter.gen_walker[1].u_fifo.spine_data_q[24]_reg/CLK; 36 of 9349 pins over
   SIGNOFF FAIL hagfish_stw (not signed off): 20 passed; failed: crossings, power, ir, drc, lvs, clocks, record; open: slack, electrical, levels

Equivalence, rtl, gate-level simulation (24 of 24), bench (16 of 16),
mutants (27 of 30, 15 of 20 on the control signals), coverage, routing,
grid, macros, parasitics, corners and the constraint checks pass. DRC,
LVS, power and IR stopped at the missing walker GDS. The crossings check
found 32 unlisted crossings from the scan ports into the walkers' chain
inputs: the functional constraints make those ports false paths for
setup, so sign-off takes them as asynchronous. They are now listed as a
static crossing with that reason, and the crossings check alone, run
again on the same database, passes (11 of 11). The record check fails
because the top's recorded figures were not renewed on these views.

Against the figures stated before the mends, the top's slew is 3 pins at
the slow corner (23 before 27f4467, 25 in run 125). The removal miss is
worse than run 125's -4.3 ps, and the hold repair at global route did not
reach it (section 5). In sign-off's report the port delay counts from a
result FIFO register clocked at 683.0 ps, the reset pin reaches
``u_core_reset_sync.meta_q_reg`` 106 ps later, and that synchronizer's
clock arrives at 805.4 ps on a late leaf of the register tree, so the
removal check misses by 60.7 ps. Either a delay on the reset net or an
earlier leaf for the synchronizer would mend it; neither was tried. Flat timing was not run, so the -87.2 ps at 19
endpoints of before 27f4467 has no new figure to compare with.

6 Not run
=========

- The walker's detailed route on the current RTL with the gate delays
  (runs 137 and 138 stopped at global route), its sign-off, its routed
  views and its GDS.
- The top's DRC, LVS, power and IR checks, which need the routed walker's
  GDS, and the top's GDS itself. The top's scan shift simulation, which
  needs the routed walker's database.
- Flat timing and the late ECO's layout on the current RTL.
- A mend of the top's removal miss into the core reset synchronizer and
  of its hold misses at scan inputs.
- Cases that observe the exact order of the picker's round-robin picks,
  for the walker's surviving mutants 14 and 17.
