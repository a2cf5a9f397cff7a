.. ==========================================================================
.. 31_queue_credits_rebuild.rst
.. Five queue credits, the slew margin and the walker pin edge bound
.. ==========================================================================

==========================================================================
Run record 31: five queue credits, slew margin and walker pin edges
==========================================================================

1 The runs
==========

The walker's new-walk queue and the dispatcher's credits went from four to
five for each walker (commit 8c9803c). Both levels were then built again
from synthesis with two flow changes, each from a probe of the layout of
record 30: the walker's slew margin of 35% (section 3) and a 200 ps
transition bound on every walker input pin, carried by the walker's views
(section 4).

=== ============ ======================================================
Run Level        What ran
=== ============ ======================================================
129 stw_walker   ``make walker-grt WALKER_CORES=8`` from synthesis,
                 then ``make walker-final WALKER_CORES=12`` from the
                 global route, ``make walker-views-final`` and the
                 sign-off command
130 hagfish_stw  ``make top-place TOP_CORES=4`` on run 129's early
                 views, then ``make -o top-place top-grt TOP_CORES=10``
                 on its routed views, stopped at global route
131 stw_walker   run 129 again from placement with the corridor change
                 of section 5 (commit 3a09136), in a build folder of its
                 own, ``make walker-final WALKER_CORES=12`` and the
                 sign-off command
=== ============ ======================================================

2 Lookup rate after a configuration write
=========================================

A descriptor or miss action write takes one slot in every walker. With
four-table chains at one lookup per cycle, that can leave a walker's free
slots three in a row every 12 cycles, since every step comes back ready 9
cycles after the last and goes ahead of new walks. The walker then needs
up to three walks waiting in its queue before each group. With four
credits for each walker the dispatcher's free count fell to one once in
23 or 24 cycles, and ``lookup_ready`` dropped with it.

Scratch copies of the bench, outside the repository, ran a stream of one
cached four-table flow with 39 write pairs at varied phases and counted the
lookups taken in the 1,000 cycles from 300 cycles after each write. A
probe also summed the four queues and read the free count in those
windows, and the miss-bound case was run on each depth.

===== ================================ ========= ========= ===============
Depth Windows under 1,000, three runs  Queued,   Free,     Miss-bound
                                       most      least     figure
===== ================================ ========= ========= ===============
4     35, 21 and 0 of 38               9         1         29.1 (1,162)
5     0, 0 and 0                       12        2         28.6 (1,144)
6     0, 0 and 0                       16        2         27.2 (1,086)
8     0, 0 and 0                       not read  not read  26.8 (1,070)
===== ================================ ========= ========= ===============

The miss-bound figure is the host reads in its 4,000-cycle window, per host
latency of 100. Deeper queues admit more walks while every walk misses.
With six credits, walker 0 held 59.7 of its 64 contexts on average against
49.4 with four, so a freed read slot more often waits for a woken walk to
reach S8 (744 cycles of 4,000 with a slot free, against 430). Five credits
were taken, since they hold the rate with the smallest loss, and the stated
miss-bound figure is now 28.6. A picker rule that started at most one new
walk in four cycles was also tried on four credits. It left most windows
far under 1,000, and was dropped.

The bench case ``configrate`` (200 writes, ``+test=config,configrate``)
fails on four credits at its 31st write (961 lookups) and passes on five,
with 1,000 in all 200 windows.

3 Walker slew: the estimate and extraction
==========================================

A probe of run 124's routed walker compared each net's slew from the
global route estimate with the sign-off extraction. The per-micron layer
figures of the flow agree with the extraction within a few percent on
capacitance and read resistance higher, so they are not the cause. The
worst pins differ for two other reasons. The detailed router chains the
loads of nets with many loads (``net7011`` and ``net5570``), so the path to
the far pin runs about twice the Manhattan distance through 58 to 74 vias,
with 27 to 37% more resistance than the estimate's tree. A 76 um M5 run in
the corridor (``_09583_``) carries 37% more capacitance than estimated,
mostly coupling. All three read 249 to 254 ps in the estimate, just inside
the 256 ps that the 20% margin allows.

Over the 278 nets whose extracted slew at the slow corner passes 200 ps,
extraction reads the worst pin a median 1.10 and at most 1.48 times the
estimate (1.83 at the fast corner). Where the estimate reads 200 ps or
more, the ratio is at most 1.41, so the walker's margin is now 35%, a
target of 208 ps that extraction can raise to about 293 ps.

4 Walker pin edges at the top
=============================

Flat timing on runs 125 and 124 (run 128) failed setup by up to 178.1 ps
at 94 endpoints. A trace in the same tool gave three groups:

========================================= ========= ========= ==========
Group                                     Endpoints Worst, ps TNS, ps
========================================= ========= ========= ==========
Top to walker, ``config_index/data``      62        -178.1    -3,624.2
Top to walker, ``config_valid`` gates     4         -55.6     -165.0
Top to walker, ``dispatch_valid[3]`` gate 1         -42.6     -42.6
Top, ``axi_rdata`` into the fill router   27        -9.8      -136.8
========================================= ========= ========= ==========

The clocks agree between flat timing and the top's own timing within 0.4
ps. The top's last nets into the walkers delivered edges of 332 to 959 ps
(617 ps on the worst path) into the walkers' input buffers, which then took
374 ps where the walker's own sign-off, with a BUFx4 at each pin, gives
177 ps. The views' setup figures are scalars written with ideal edges, and
their pins had no transition limit, so neither level saw it. With the
edges at the walker's first cells held to 200 ps, the same flat session
read -60.2 ps at 13 endpoints before any repair.

The views now carry the bound (``flow/stw_walker/abstract.tcl``): the slow
and typical views are written with a 200 ps transition at every data
input, which raised their setup figures by 26 to 70 ps (56 ps on average)
on run 124, and each input pin but ``clk`` has ``max_transition`` 200.
The top's placement repair then found 2,383 slew violations and inserted
4,041 buffers in 2,254 nets, against 820 and 323 in run 125.

The 27 AXI endpoints fail only in flat timing, whose mean register clock,
the reference of the port delays, takes in the walkers' 55,536 registers
and moves 15.5 ps later than the top's own. They were left as they are.

5 The walker on five queue credits (run 129)
============================================

Synthesis gave 41,701 cells (40,769 in run 124), 281 registers more for
the fifth queue entry. Placement, the clock tree and the global route ran
at 8 threads. The clock tree step left setup at -48.7 ps (+10.7 ps in run
124), and the global route at -23.3 ps with a TNS of -205.8 ps (+4.5 ps
and 0.0), with no overflow. The detailed route took 80 minutes at 12
threads, peak 25.7 GB, and ended with no violation in its 17th
iteration. The threshold voltage stage read setup at -47.9 ps and hold at
-12.9 ps on the extraction, and left -43.3 ps and -4.0 ps with no pin over
the slew limit.

The sign-off command ended::

   SIGNOFF FAIL stw_walker (not signed off): 26 passed; failed: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

The electrical check failed only on its demand to remove the pending row
for slew, since no pin is over the limit at any corner (23, 20 and 33 in
run 124). The row was removed. The slack check failed on::

   fail setup/func/SS: -0.043268 ns, u_cache.u_tags.u_macro/rd_out[37] to
   u_cache.u_tags.u_macro/wd_in[37]; 13 of 29308 endpoints miss
   fail hold/func/FF: -0.001044 ns, u_mshr.g_line[5].u_data.q[170]_reg/QN
   to u_mshr.g_line[5].u_data.q[168]_reg/SI; 1 of 29316 endpoints miss
   fail output_hold/func/FF: -0.000732 ns, u_resolve.u_retire.q[79]_reg/QN
   to retire_action[79]; 3 of 203 endpoints miss

The routed walker is shown in ``images/stw_walker_routed_run129.png``.

All 13 setup misses are tag compare paths, from the tag macro's read data
through the compare to its write data in the same cycle. On the worst,
the compare's gates stand on both sides of the tag macro, at heights of
92 to 100 um, and the corridor step gave six of its nets repeaters under
the macro at heights of 17 to 69 um, whose detours took 260 ps of the
path's 963 ps. Under the tag macro, whose foot is 85 um up, the step had
spread 45 repeaters over every row down to the core's edge (24 in run
124, where the path met timing).

6 Corridor repeaters below the foot (run 131)
=============================================

``flow/stw_walker/corridor.tcl`` now puts each wall's repeaters in the
band of rows just below its foot, eight to a row, as many rows as its
crossings need plus two. Run 131 repeated run 129 from placement with that
change alone. At global route it read setup -1.14 ps (TNS -1.14 ps), hold
+11.6 ps and no overflow, and the tag compare paths read +4.9 ps and more
on the route's parasitics.

Its detailed route at 12 threads ran beside a CI run for its first 35
minutes. The router's violations fell 27,123, 5,015, 4,241, 461, 162, 112,
95, 82, 81, 81, 81, 6, 6 and then stood at 4 from the 14th iteration
to the 26th, where it was stopped as not converging. The 81 of the tenth iteration lay almost all at the right
corner of the key macro (``u_front.u_keys.u_macro``, x 143.4 um, y 60
um), where the crossing nets of that wall now climb round the macro in a
band of rows just below its foot. The last four were metal spacing and
end-of-line rules on M3 and M4 at that corner and at the data macro D2.
The walker's sign-off was not run on it.

7 The top on the bounded pins (run 130)
=======================================

The top was placed on run 129's early views and took its clock tree and
global route on run 129's routed views, at 10 threads. The global route
had no overflow. Its design repair found 1,140 slew violations and
inserted 1,942 buffers in 1,119 nets. Setup was repaired to +11.1 ps, the
hold repair then inserted 408 buffers, and the step ended at setup -53.5
ps (TNS -1,030.8 ps) and hold +3.9 ps, against -8.2 ps and -18.9 ps in
run 125. A probe session on the route's slow parasitics read the worst
endpoints at the north port registers (``u_result_return.data_q``, -31.0
ps, and ``u_match_definer.port_header_q``, -27.6 ps), with one walker
input, ``u_walker3/dispatch_key[161]``, at -26.9 ps. The top was not
routed in detail, because its route needs about 40 GB and could not run
beside run 131's, and both would not fit in the session.

8 Not run
=========

- Run 131's sign-off and the project's own checks on it, since its
  detailed route was stopped at 4 violations.
- The top's detailed route, its sign-off and flat timing on the current
  RTL, since the top's route (about 40 GB) could not run beside run 131's
  (25 GB) and both would not fit in the session.
- The ECO's layout on the current RTL.
- No review of the queue change by anyone apart from its author was run.
