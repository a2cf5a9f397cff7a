.. ==========================================================================
.. 27_clean_rebuild_sram_taps.rst
.. Walker rebuilt from synthesis: scan input hold and SRAM clock taps
.. ==========================================================================

===================================================================
Run record 27: walker rebuilt from synthesis, SRAM clock taps moved
===================================================================

1 The runs
==========

Every earlier database was lost with the build machine, so the walker was
built again from synthesis with ``make walker-final WALKER_CORES=12``, as
``make signoff`` builds it. The build takes the strap pair of record 24,
the SRAM setup uncertainty and the SLVT clock sink buffer of record 26
from its first stage. None of the three had been through a whole build.
The new machine ran synthesis to global route in 20 min, against more than
an hour before.

Runs 103 to 106 were judged at global route, and the changes of sections
2 and 3 went into the next run each time. Only the tree and global route
were run again after a change to the tree step, and the whole build after
the change to the SDC. The figures are the global route step's own, after
its repair, on the route's parasitics.

======= ===================================== ========= ========= ========= ===================
Run     Change                                WNS (ps)  TNS (ps)  Hold (ps) SRAM clock slew (ps)
======= ===================================== ========= ========= ========= ===================
103     none (commit 7c10511)                 -55.7     -686.3    -14.7     not read
104     scan input setup-only false path      -24.5     -201.3    +6.1      not read
105     SRAM taps in a window, any distance   -3.5      -3.5      +6.0      320.4 (D3)
106     window for late SRAMs, buffer halfway +4.2      0.0       +3.0      260.9 (D3)
107     window for late SRAMs, second buffer  +6.6      0.0       +3.9      73.2 (D2)
======= ===================================== ========= ========= ========= ===================

Run 103 went on into detailed routing before its figures were read, and
was stopped there.

2 Hold at the scan inputs
=========================

In run 103 the hold repair left three endpoints, the first flops of scan
chains 1 to 3::

   [DEBUG RSZ-repair_hold]  input995/Y hold_slack=-9.630/-14.658 setup_slack=103.687/96.502 fanouts=1
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``scan_in[2]`` reaches ``u_picker.u_contexts.table_q[39][3]_reg/SI``
through its input buffer alone. The port's hold budget of 40 ps counts
from the mean register clock, while that flop is clocked 66 ps after the
reference register, on the ungated register tree behind the tree builder's
eight delay buffers. A hold buffer of the kind the repair uses costs up to
80 ps at the slow corner (an HB4xp67 placed by hand gave +7.3 ps of hold
and left 15.5 of the 96.5 ps of setup), so the repair found no room. The
setup check is the functional mode's at 1 GHz, from a port whose only
load is an SI pin. As at the top (record 26), a scan input is captured
only in scan shift, at 100 MHz, where the shift mode checks its setup. The
walker's SDC now sets a setup-only false path from ``scan_in*``, with that
reason, and keeps the hold check. In run 104 the hold repair met every
endpoint (+6.1 ps).

3 SRAM clock taps
=================

The walker's SRAMs are taken off the tree builder and joined after it to
the nearest net that no clock gate drives (``post_cts.tcl``). In runs 103
and 104 the worst setup paths run from the walk state macro's read data
into ``u_resolve.u_s8_action``, as in the builds of record 24 with the
strap pair. The macro's nearest tap was a leaf of the ungated register
tree, which the tree builder delays by about 240 ps to match the gated
branches (``CTS-0036 inserted 80 delay buffers``), so the macro was clocked
at 608.5 ps and its capture register at 496.1 ps::

   clkbuf_leaf_66_clock_room0_net_regs/Y (BUFx24_ASAP7_75t_L)   539.5
   u_resolve.u_walk_state.u_macro/rclk (fakeregfile_64x64)       608.5
   u_resolve.u_s8_action.q[52]_reg/CLK (SDFHx1_ASAP7_75t_L)     1496.1
                                                                 -24.5   slack (VIOLATED)

The inputs of that macro had at least 309.4 ps of setup, so its clock can
come much earlier. ``post_cts.tcl`` now finds the first clock arrival
among the registers that capture each SRAM's read data, and an SRAM whose
nearest tap clocks it at or after that capture joins the nearest tap
whose clock arrives 100 to 200 ps before it. The taps now include the
inputs of the tree's own buffers, which lie along its branches. Three
trials settled the rest:

- Run 105 applied the window to every SRAM at any distance. It met setup
  within 3.5 ps, but the data macros moved to taps up to 185 um away, and
  one BUFx12f at the tap left 320.4 ps of clock slew at D3.
- Run 106 moved only the SRAMs that were late, and placed the buffer
  halfway. D0 and D3 still had 236.7 and 260.9 ps.
- Run 107 keeps one buffer at the tap and adds a second one at the SRAM's
  pin where the wire is longer than 40 um.

In run 107 the four data macros keep their nearest tap (440.8 ps, first
capture at 492.3 ps). The tag, descriptor, key and walk state macros
move::

   post_cts: u_resolve.u_walk_state.u_macro/rclk first capture at 494.5 ps, tap at 301.3 ps
   post_cts: u_resolve.u_walk_state.u_macro/rclk on clknet_leaf_1_clock_room0_net, 99.2 um away

The following table gives the SRAM clock pins in run 107 at the slow
corner, on the global route's parasitics.

=================== ============ =========== ===============
SRAM clock pin      Arrival (ps) Slew (ps)   Tap (um away)
=================== ============ =========== ===============
D0 ``clk``          613.9        27.7        64.3
D1 ``clk``          538.2        26.9        65.5
D2 ``clk``          520.4        73.2        30.7
D3 ``clk``          636.6        27.8        87.1
tags ``clk``        480.3        26.7        56.4
descriptors ``clk`` 484.0        26.7        52.2
keys ``clk``        494.6        28.2        59.8
walk state ``wclk`` 408.9        26.9        99.2
walk state ``rclk`` 408.3        27.4        99.2
=================== ============ =========== ===============

The worst setup endpoint is now the tag macro's write data (+6.6 ps) and
the worst hold endpoint the fill port register ``u_fill_port.q[330]_reg``
(+3.9 ps, under the repair's 6 ps margin).

4 Walker to GDS and its sign-off (run 108)
==========================================

Run 107's database went on through ``make walker-final WALKER_CORES=12``
and ``make walker-views-final``. The detailed route ended with no
violation after 7 passes in 1 h 27 min (24.8 GB peak). On its extracted
parasitics the threshold voltage stage read setup at -63.3 ps (TNS
-2,580.9 ps) and hold at -11.0 ps, against +6.6 and +3.9 ps at global
route. It closed setup with 158 cells to SLVT and moved 116 cells to RVT
for hold. The paths behind that gap were not traced::

   vt_eco: before
   worst slack max -63.30
   worst slack min -11.00
   vt_eco: setup pass 14, 8 failing endpoints, 3 cells to SLVT
   worst slack max 5.64
   vt_eco: hold pass 2, 2 failing endpoints, 0 cells to RVT
   worst slack min -1.47
   vt_eco: after, 158 cells to SLVT and 116 to RVT, 7 pins over the slew limit

The whole sign-off command ran on the result with ``--record`` (about 27
min at ``-j 4``)::

   SIGNOFF FAIL stw_walker (not signed off): 25 passed; failed: slack; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares it with run 99, the last walker signed off
in full, which was run 87's placement with a route repair on extracted
parasitics and two scratch passes on top of it.

============================ ====================== ======================
Figure                       Run 99                 Run 108
============================ ====================== ======================
Setup, slow corner           +2.3 ps                +5.6 ps
Hold, fast corner            +0.4 ps                -1.5 ps (2 endpoints)
Slew over 0.32 ns, SS/TT/FF  1 / 1 / 13 pins        7 / 0 / 0 pins
Static drop VDD / VSS        0.58% / 0.53%          0.596% / 0.341%
Worst drop at                walk state macro       SRAM clock buffer
Clock slew, worst sink       not read               50.5 ps
Cells placed                 48,433                 47,363
SLVT share                   6.8%                   6.6% (own check)
Router violations            0                      0
Sign-off checks passed       27                     25
============================ ====================== ======================

The strap pair moved the worst drop off the walk state macro, and VSS is
now within its share. VDD is worst at ``sram_clock_buffer_168056``
(16.2, 104.49 um), a BUFx12f that ``post_cts.tcl`` added at an SRAM's
clock pin in the top row (4.17 mV, 0.596%). The two hold misses are a
scan path inside one MSHR line buffer
(``u_mshr.g_line[0].u_data.q[266]_reg/QN`` to ``q[259]_reg/SI``), which
the global route's repair had left at +3.9 ps, under its 6 ps margin. The
slew misses are seven pins at the slow corner (0.350 ns at ``_60274_/A``,
0.343 ns at a corridor repeater's input). Each of the three needs cells
added on the routed database, which is the route repair stage whose
incremental route has stopped at DRT-1231 in every attempt so far.

5 Top at global route (run 109)
===============================

The top was built again from synthesis on run 108's views (the placed
walker's for synthesis and placement, the routed walker's from the tree
on) with ``make top-grt TOP_CORES=10``, and with two changes to its flow:

- ``flow/hagfish_stw/post_cts.tcl`` buffers every register clock pin more
  than 50 um from its clock driver beside the register. Run 94 left the
  first APB request synchronizer stage 127 um from its leaf (98.6 ps of
  clock slew at the typical corner), and the route repair, which buffered
  it in run 100, does not run at the top. Six pins were buffered, that
  stage among them at 71.9 um.
- ``SLEW_MARGIN`` is 40 instead of 20, because run 94 still had 23 pins
  over the slew limit on nets that extraction read up to 55% heavier than
  the global route's estimate.

The step ended far from closure, so the top was not routed::

   worst slack max -30.72
   worst slack min -17.87
   tns max -2646.69
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1 hold buffers.

The hold repair inserted and took back several hundred buffers. It keeps
a buffer only when the design's worst setup slack does not get worse,
and that slack was already negative. The worst setup and hold endpoints
are the same kind of register, ``u_fill_router.fill_data`` behind the AXI
read inputs: setup -26.8 ps at ``fill_data[40]`` from ``axi_rvalid`` and
hold -17.9 ps at ``fill_data[342]`` from ``axi_rdata[342]``. The port
delays count from a reference register's clock, at 781.0 ps (late) at the
slow corner and 403.9 ps (early) at the fast one, while the capture
registers take their clock early for setup and late for hold. The top's
clock reaches its registers between 735.5 and 874.3 ps at the slow corner
(378.6 to 476.3 ps at the fast), because the post-tree step delays the
whole tree by about 400 ps to meet the walkers' register mean (747 ps),
and the 5% derates act on all of it with no reconvergence credit for the
reference. The AXI window of 500 ps late and -32 ps early is then too
narrow at both ends. The third group is the result FIFO's entry gates,
whose enables come from the core reset synchronizer through a fan-out
tree (-30.7 ps at a gating check).

A second build from the same floorplan with ``SLEW_MARGIN=20`` on the
command line, at 8 threads (run 112), ended its global route at setup
-48.5 ps (TNS -132.0 ps) and hold -17.3 ps, with 3 far clock sinks
buffered. The larger margin is therefore not what breaks the AXI window,
and it stays. Where the window moved since run 94 was not found.

The fix belongs to the top's tree and its port reference: less insertion
at the top, or the reference register taken from the registers that
capture the AXI inputs. Neither was tried.

6 Detailed route of an unchanged walker (run 110)
=================================================

Every route repair so far stopped at DRT-1231 on a scan flop's SE pin, and
clearing the named pin's net only moved the stop to the next pin. Run
110 asked whether the edits cause it. The route step of the repair
(``route_eco_route.tcl``) was run in a session of its own, at 3 threads,
on run 108's ``drt.odb`` exactly as the stock detailed route wrote it,
with no cell, net or wire changed. The pin access step found the same
528 unique instance patterns and 28,293 groups as the first route, and
the router stopped after 37 min in its first pass::

   [ERROR DRT-1231] Pin u_resolve.u_s8_action.q\[101\]_reg/SE does not have access point

The stop therefore comes from the router reading a finished route in a
new session, not from the repair's cells. In the router's source (the
detailed router's net initialization, read for this record), DRT-1231 is
raised when a wire of a net ends on a pin shape inside a routing window
while every access point of that pin lies outside the window. A route repair in a session of
its own cannot avoid it by clearing single nets, which is what runs 95,
100 and 101 saw. Two ways remain: the repair and its route in the
session of the first detailed route, as the stock flow does for its
antenna repair, or every net routed again in the kept guides, which costs
a full route.

7 ECO cones on the rebuilt walker (run 111)
===========================================

The ECO stage found its objects on run 108's routed walker by query, as
review finding R21 asks, with no change to its scripts. ``make
eco-walker-cones`` copied the patched synthesis' cones of the 15 changed
registers into it::

   eco_cones: 15 registers, 377 cells removed, 552 added, 217 reused, 1249 nets changed, 697 wires removed
   eco_cones: 929 of 47371 instances changed (1.96%), largest legalization move 7.53 um

The change stays under the 3% limit (1.92% on run 87's walker, run 92).
The incremental global route of the stage warned of congestion
(``GRT-0115``), which was not read further. ``make eco-walker-equiv``
proved the copied cones equal to the patched synthesis::

   eco_equiv: 15 points, 815 cells in the synthesized cones, 811 in the database cones, 640 cut points
   eco_equiv: PASS, all 15 points are equal

The cones were not routed, since run 110 shows that the route in a new
session stops at DRT-1231 whatever was changed.

8 Not done
==========

- The walker's hold, slew and drop misses of run 108 were not repaired.
  The drop at the new SRAM clock buffer may fall with a smaller second
  buffer or one placed off the top row, which was not tried.
- The gap between run 107's global route (+6.6 ps) and the extracted
  setup after the detailed route (-63.3 ps) was not traced.
- The top was not routed, and no flat timing, top sign-off or scan shift
  simulation ran on the new databases.
- The ECO was not routed, finished or signed off, and no hand-off views
  were built.
