.. ==========================================================================
.. 30_port_clocks_rebuild.rst
.. Walker and top built again with the port register clock delays counted
.. from the mean of all registers
.. ==========================================================================

==========================================================================
Run record 30: both levels built again with the port clock change
==========================================================================

1 The runs
==========

The build folder of record 29 was lost with its machine a second time,
so both levels were built again from an empty folder, on the committed
files of commit b46eb86 (305eb73 changed only a record and the pending
list): the flow of record 29 with ``flow/common/port_clocks.tcl``
counting each port register's clock from the mean of all registers of
its clock (commit a40c4f4).

=== ============ ======================================================
Run Level        What ran
=== ============ ======================================================
124 stw_walker   ``make walker-final WALKER_CORES=8`` from synthesis,
                 ``make walker-views-final``, and the sign-off command
125 hagfish_stw  ``make top-place TOP_CORES=4`` on run 124's early
                 views, then ``make -o top-place top-grt`` and ``make
                 -o top-place -o top-grt top-final`` at 10 threads on
                 its routed views, and a part of the sign-off command
126 stw_walker   run 124 from synthesis with a flow-only fanout limit
                 of 64 loads, stopped at global route, in a build
                 folder of its own
127 stw_walker   the ECO's cones (``make eco-walker-cones``) in run
                 124's routed walker, and ``make eco-walker-equiv-all``
128 both         ``python3 scripts/check_flat_timing.py`` on runs 125
                 and 124
=== ============ ======================================================

2 The slew estimate of nets with many loads (runs 124 and 126)
==============================================================

Run 119's sign-off read 16 fast-corner pins over the 0.32 ns slew limit,
all on ``net5570``, whose 97 loads lie in a box of 35 by 10 um behind one
BUFx10 (record 29 section 3). Run 124 repeats run 119 up to its clock
tree, so the same net stands in its global route. A probe session read
the global route's parasitics (the SPEF that ``global_route.tcl`` writes
after its design repair) and listed every net of 64 loads or more by its
worst load slew over both corners. The worst five were::

   net5573 fanout 80 worst 230.5 ps at _38631_/A1
   net5570 fanout 97 worst 227.7 ps at place5577/A
   net5576 fanout 83 worst 224.7 ps at _38452_/A1
   net7375 fanout 66 worst 223.8 ps at u_walk_queue.g_entry[2].u_entry.q[259]_reg/SE
   net7299 fanout 70 worst 212.5 ps at u_front.u_s4_fields.q[79]_reg/SE

``place5577/A`` read 227.7 ps there and 331.7 ps on run 119's extracted
parasitics, 46% more. The flow's slew margin of 20% (256 ps) was set
from run 108, whose worst pins came out of extraction 9% over the limit,
so it let this pin pass, and a margin that covered it would have to
exceed 32% on every net of the walker (321 input pins read over 224 ps). The other nets of
the list passed sign-off in run 119, so the gap differs from net to net.

The corridor repeater input that failed at the slow corner in run 119
(``corridor_place1_3677887/A``, 323.6 ps) read only 45.0 ps in the same
probe. Its net runs 44 um, from ``wire13466`` at (150.0, 23.2) um to the
repeater at (182.1, 11.3) um; a gap of that size is no margin question,
and was not traced further.

Run 126 put a fanout limit of 64 loads into the flow's part of the
walker's constraints (``set_max_fanout 64`` under ``SCAN_PINS_FREE``)
and took the walker from synthesis to global route at 7 threads. The
placement's repair found 63 fanout violations and inserted 1,664 buffers
in 197 nets (1,879 in 194 in run 124). At global route no net had more
than 64 loads and the worst of them read 187.8 ps, but the tree's mean
register clock came out at 540.3 ps (520.0 in run 124), and the global
route ended with setup -11.15 ps (TNS -25.4 ps) and hold +6.64 ps,
against +4.53 ps and +12.13 ps in run 124. Read on the route's
parasitics before the timing repair, the worst paths run from
``u_front.s2_new_q_reg`` through its two-stage fanout tree into the CRC
registers (-7.8 ps), and from the resolve stage into
``u_resolve.u_s8_action`` (-4.3 ps). The change was not adopted, since
the walker would then need another round on setup before its detailed
route; run 124 went on without it.

3 The walker (run 124)
======================

Synthesis, placement and the clock tree repeated run 122: the clock
delays step delayed 123 port registers against the mean of all 13,892
registers (520.0 ps), the tree step added 731 hold buffers and the global
route 612, and the global route ended with no overflow, setup +4.53 ps and
hold +12.13 ps. The detailed route took 2 h 16 min at 8 threads, beside
runs 125 and 126, with a peak of 23.9 GB, and ended with no violation in
the router's ninth iteration (26,743, 4,796, 3,791, 305, 46, 12, 12, 1,
0). On the extracted route the threshold voltage stage read setup at
-58.5 ps and hold at -6.1 ps, moved 147 cells to SLVT and 195 to RVT,
and ended at +5.12 ps and +3.01 ps with 36 pins over the slew limit. The
whole build, from synthesis to the routed views, took 2 h 57 min.

The sign-off command (``signoff run signoff/stw_walker.toml -j 4
--record``, 31 minutes) ended::

   SIGNOFF FAIL stw_walker (not signed off): 26 passed; failed: clocks;
   open: electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The clocks check failed on one item alone, the pending row that its run
still carried: "nothing fails under the pending row stw_walker:clocks:
remove the row". Its other ten items pass. The port register clock skew
is 38.3 ps at the slow corner (``u_resolve.u_retire.q[46]_reg`` at 437.5
ps against the mean of 475.8 ps), 35.2 ps at the typical and 32.3 ps at
the fast, all within 50 ps, and the register clock slew is 48.8 ps
against 60 ps. The row was removed. The figures:

====================== ================= ================= =========
Figure                 Run 119           Run 124           Limit
====================== ================= ================= =========
setup, slow corner     +7.253 ps         +5.119 ps         0
hold, fast corner      +1.512 ps         +2.433 ps         0
port register skew, SS 61.2 ps           38.3 ps           50 ps
slew pins, SS/TT/FF    1 / 0 / 16        23 / 20 / 33      0
drop, VDD and VSS      0.497%, 0.300%    0.498%, 0.299%    0.5%
router and DRC         0, 0              0, 0              0
placed cells           50,393            50,546
SLVT share             7.6%              7.7% (3,888)      28%
mutants, control       27/30, 18/20      27/30, 18/20
lines, branches        100%, 99.3%       100%, 99.3%       90%
====================== ================= ================= =========

The surviving mutants are 17, 19 and 29, and among the control mutants
95 and 108, with one more proved equivalent. The project's own checks
on the final database pass: SLVT share (``check_slvt.py``, 3,888 of
50,546 cells), the floorplan and scan targets (``check_floorplan.py``)
and the scan shift simulation (``check_scan_shift.sh``).

Slew. The pins over the limit lie on three nets. ``net7011`` has 42 loads
behind an SLVT BUFx8 and reads up to 0.3482 ns at ``_51262_/B2`` at the
fast corner, its pins spanning 46.4 um of half-perimeter; ``net5570``,
the net of section 2, reads up to 0.3412 ns at ``place5577/A`` (227.7 ps
in the global route estimate), its 98 pins spanning 44.8 um; and
``_09583_``, the output of the SDFHx1 ``u_cache.u_s5_key.q[238]_reg``,
whose three pins span 103.5 um, reads 0.3466 ns at the corridor repeater
``corridor_place1_2887808/A`` at the slow corner. The
fanout limit of run 126 would have taken ``net5570`` apart but not the
other two, so the gap between the global route estimate and extraction
on such nets is the cause to find next, by comparing the two net by net.

The routed walker, drawn by ``make walker-image-routed`` and reduced with
``convert -resize 1200x -colors 128``:

.. image:: images/stw_walker_routed_run124.png
   :alt: Routed walker of run 124

4 The ECO's cones on run 124 (run 127)
======================================

``make eco-synth`` applied the ECO's three patches exactly and
synthesized the patched walker, and ``make eco-walker-cones`` copied the
changed registers' cones into run 124's routed walker::

   eco_cones: 15 registers, 345 cells removed, 578 added, 188 reused, 1280 nets changed, 702 wires removed
   eco_cones: 923 of 50554 instances changed (1.83%), largest legalization move 9.85 um

The whole-walker proof against the patched synthesis (``make
eco-walker-equiv-all``) ended with ``eco_equiv: PASS, all 15441 points
are equal``. The cone database was not routed in detail (section 6).

5 A CI run stopped by the mutant check
======================================

A CI run on a clean clone of commit b46eb86, with an empty HOME, passed
17 of its 18 steps in 12 min 19 s. The step of the top's function checks
(``signoff run signoff/hagfish_stw.toml --only
lock,design,bench,mutants,coverage -j 4``) failed with::

   ERROR mutants      0 of 1 items passed, 92 s
           error run: the bench did not start: prlimit: failed to execute
           .../mutants/bench0/test=config.sh: Text file busy

The same command, run again in the same clone with an empty HOME, passed
all five checks in 11 min 28 s: 29 of 30 mutants caught, 15 of 20 among
the control mutants (survivors 90, 93, 94, 99 and 108), lines 99.4% and
branches 98.9%. The error comes from inside the sign-off command: the
kernel refuses to start a file that some process still holds open for
writing, and the script is one that the command writes itself. It was
seen once in the CI runs of this project. CI runs the command once and
does not retry it.

6 The top on run 124 (run 125)
==============================

``make top-place TOP_CORES=4`` placed the top on run 124's early views
while the walker was routed. Once run 124's routed views were written,
``make -o top-place top-grt TOP_CORES=10`` built the top's clock tree
(18 trunk buffers; top register mean 735.5 ps and walker registers 741.5
ps at the slow corner) and its global route. The tree step's repair
inserted 4,357 hold buffers, and the global route's repair 921 buffers
in 1,104 nets and 152 hold buffers. The global route ended with no
overflow (M6 at 14.9% of its tracks), setup -8.22 ps (TNS -75.7 ps) and
hold -18.86 ps, the hold figure against the flow's own minimum input
delay of -32 ps at the AXI read inputs, where the specification gives 0.
``make -o top-place -o top-grt top-final TOP_CORES=10`` then started the
detailed route at 03:57. It took 1 h 20 min at 10 threads with a peak of
39.8 GB and ended with no violation in the router's iteration 17,
counting from 0 (22,295, 3,253, 2,215, 22, 5 and 5 in iterations 0 to 5,
1 from iteration 6 to 16). The
threshold voltage stage read setup at -24.08 ps and hold at -26.34 ps on
the extracted route, moved 112 cells to SLVT and 122 to RVT, and ended
at setup +1.01 ps and hold -18.18 ps, again against the flow's early AXI
window, with 41 pins over the slew limit in the flow's own extraction.
On the final database the SLVT share is 6.5% (3,002 of 46,525 cells) and
the floorplan check passes.

.. image:: images/hagfish_stw_routed_run125.png
   :alt: Routed top level of run 125

A part of the sign-off command ran on the routed top (``signoff run
signoff/hagfish_stw.toml -j 8 -D views=build/stw_walker/views-final
--only slack,clocks,electrical,parasitics,corners,routing,placement,sdc,
constrained,exceptions,ir``, 13 minutes), an ``--only`` run and so no
sign-off::

   SIGNOFF FAIL hagfish_stw (not signed off): 8 passed; failed: clocks;
   open: slack, electrical; not run: lock, design, bench, coverage,
   mutants, gatesim, size, equiv, rtl, structure, crossings, frozen,
   macros, grid, antenna, power, drc, lvs, rebuilt, levels, goals,
   faults, record

The clocks check failed on its demand to drop the pending row for the
register clock slew of run 94; all its 16 other items pass: register
clock slew 43.9 ps at the typical corner against 60 ps, and port
register skew 47.6 ps at the slow corner (``u_fill_router.fill_data[31]_reg``
against the mean of 666.9 ps), 46.1 ps at the typical and 45.7 ps at
the fast, against 50 ps. The row was removed. Setup is met (+5.7 ps at
the slow corner). Hold misses by 3.7 ps at the fast corner at 3 of
21,794 endpoints, from ``scan_in[13]`` into ``u_walker1/scan_in[5]`` and
its like, and by 0.3 ps at the slow corner into
``u_fill_router.fill_valid[1]_reg/SI``; removal misses by 4.3 ps at the
fast corner from ``rst_n`` into ``u_core_reset_sync.sync_q_reg`` (2
endpoints). 25 pins are over the slew limit at the slow corner, 34 at
the typical and 41 at the fast, worst ``_34437_/B`` at 0.3626 ns; their
nets were not traced. The static drop is 1.42% of VDD (at ``u_walker3``)
and 1.38% of VSS against 2.5%, and the routing, parasitics, corners,
placement and constraint checks pass. DRC, LVS and the function checks
were not run on this layout; the function checks on the same RTL ran in
CI (section 5).

The project's flat timing check (``python3 scripts/check_flat_timing.py
--jobs 2 --threads 2``) read both levels with run 124's walker netlist
and parasitics in each walker instance and ended ``FLAT TIMING FAIL``:
setup -178.1 ps (TNS -3,968.6 ps) at 94 endpoints at the slow corner in
the functional mode, not traced, with the walkers' interface paths down
to -82.5 ps (``u_walker0/u_mshr.fetch_valid_q_reg`` into the fetch
arbiter's spine register, and the same for each walker); hold -1.7 ps at
5 endpoints at the fast corner in both modes; and 173 port budget and
boundary skew figures missed, the skew up to -95.2 ps against 60 ps at
``u_walker0``'s fetch group at the fast corner.

7 Not run
=========

The ECO's cone database of run 127 was not routed, since its route
needs about 25 GB and the top's detailed route held up to 39.8 GB of
the machine's 47 GB. So the ECO's finish, its sign-off at both levels, its
flat timing and the hand-off views were not run on the mended RTL. The
top's sign-off was not run on the
mended RTL in full: DRC, LVS, the function checks on the layout and the
rest listed above were left out for time, and the flat setup paths
were not traced. The walker with a fanout limit (run 126) was not
routed.
