.. ==========================================================================
.. 28_rtl_mends_layout.rst
.. Walker and top built again with the flush and register handshake mends
.. ==========================================================================

==========================================================================
Run record 28: both levels built again on the mended RTL
==========================================================================

1 The runs
==========

Commit 27f4467 mends the flush rule in ``stw_mshr`` and the register
handshake in ``stw_register_file`` (README, RTL freeze), and commit
2aed38f makes the fill router's line register load in every cycle. The
walker's flow took three changes with the first: a hold margin of 12 ps
(6 before) and a slew margin of 20% for the extraction gaps that run 108
left at sign-off, and a BUFx4f (BUFx12f before) as the second clock buffer
at an SRAM pin, which had been the walker's worst static drop. Both levels
were built again from synthesis, since the RTL of both changed.

=== ============ ======================================================
Run Level        What ran
=== ============ ======================================================
113 stw_walker   ``make walker-final WALKER_CORES=12`` from synthesis;
                 stopped in its detailed route
114 hagfish_stw  ``make top-place TOP_CORES=3`` from synthesis, on the
                 early views of run 113's placed walker
115 stw_walker   run 113 with the key macro's corner kept free; stopped
                 in detailed placement (DPL-0033)
116 stw_walker   run 115 with the free corner below the macro's halo,
                 through ``make walker-final WALKER_CORES=12``
=== ============ ======================================================

2 Detailed route stuck at the key macro's corner (run 113)
==========================================================

Run 113's global route ended with no overflow, setup -15.6 ps (TNS -27.6 ps)
and hold +11.5 ps after its repair. The detailed route came down to 142
violations in 5 passes and to 11 in 16, and then stood at 7 to 11 violations
for more than 35 passes over 5 hours, at about 10 minutes a pass. The run
ended with the session in its 53rd pass. Six of the last seven violations
lay within 1 um of the lower corner of the key macro on the channel A side
(143.3 to 144.2 um, 59.5 to 59.9 um), in the report of pass 50::

   violation type: Short
           srcs: net:corridor_place1_net_3677775 net:corridor_place1_net_1467554
           bbox = (143.3110, 59.8140) - (143.4830, 59.8320) on Layer M2
   violation type: Metal Spacing
           srcs: net:corridor_place1_net_2727680 net:clknet_0_u_front.u_crc.u_partial.gated_clk
           bbox = (143.6530, 59.4960) - (143.6540, 59.5200) on Layer M4

The seventh was an M2 spacing fault at the pin edge of ``u_data0``. The
nets at the corner are corridor repeater nets, which come up channel A
and turn under the key macro, and a clock root net. A scratch script read
the global route's database in a box of 7 by 5 um at that corner (140 to
147 um, 57 to 62 um): 65 hold buffers (HB4xp67), 37 scan flops, most of
them of the S3 and S4 key registers, and 10 clock buffers and loads. The
tree step had added 2,239 hold buffers and the global route 784. Run 108,
with a hold margin of 6 ps, had routed clean in 7 passes.

3 The corner kept free (runs 115 and 116)
=========================================

``flow/stw_walker/macros.tcl`` now puts a placement blockage at that
corner: 2.16 um on each side of the macro's edge and 8 rows deep. In run
115 it reached into the macro's halo, and the tap cell step put three
row-end cells (``PHY_EDGE_ROW_217_2_Left`` to ``219``) off the rows, which
the detailed placement check stopped on (DPL-0033). In run 116 it starts
below the halo and its edges stand on the site and row grid (141.156 to
145.530 um, 56.970 to 59.130 um).

Run 116's tree step added 718 hold buffers and its global route 579 more.
The global route ended with no overflow (M2 36.5%, M3 41.9% of the
tracks), setup +0.31 ps, TNS 0 and hold +11.71 ps after the repair.

4 Walker to GDS and its sign-off (run 116)
==========================================

The detailed route ended with no violation after its 16th pass, in 94
minutes at 12 threads with a peak of 24.8 GB. On the extracted parasitics
the threshold voltage stage read setup at -39.8 ps (TNS -1,068.1 ps) and
hold at -7.6 ps, and ended at setup +8.35 ps and hold +0.06 ps with 103
cells to SLVT and 41 to RVT. The sign-off command then read the walker's
output hold at -1.7 ps (``u_resolve.u_retire.q[96]_reg`` to the port
``retire_action[96]``, 2 of 203 output endpoints, at the fast corner).

The stage now takes a hold margin (``VT_HOLD_MARGIN``, 3 ps at the walker,
set in ``flow/walker.mk``), and it ran again from the routed database with
4 threads, followed by fill and GDS. Its hold pass moved 195 cells to RVT
and ended at +1.77 ps, setup unchanged at +8.35 ps::

   vt_eco: hold pass 0, 176 failing endpoints, 188 cells to RVT
   vt_eco: hold pass 1, 10 failing endpoints, 7 cells to RVT
   vt_eco: after, 103 cells to SLVT and 195 to RVT, 17 pins over the slew limit

The whole sign-off command ran on that database with ``--record``
(``signoff run signoff/stw_walker.toml -j 4 --record``, about 31 min).
Its figures are listed in the following table, beside run 108's.

============================ ====================== ======================
Figure                       Run 108                Run 116
============================ ====================== ======================
Setup, slow corner           +5.6 ps                +7.3 ps
Hold, fast corner            -1.5 ps (2 endpoints)  +1.5 ps
Slew over 0.32 ns, SS/TT/FF  7 / 0 / 0 pins         1 / 0 / 16 pins
Static drop                  0.596% VDD (fails)     passes
Port register clock skew     passes                 61.2 ps SS, 52.1 ps TT
Power, typical corner        not read               87.3 mW
Cells synthesized            40,630                 40,769
Router violations            0                      0
============================ ====================== ======================

The slack, ir, DRC, LVS, equivalence, rtl, gate-level simulation, bench,
mutants and coverage checks pass. Two checks stay open:

- Slew: one pin at the slow corner, the input of a corridor repeater
  (``corridor_place1_3677887/A``, 0.3236 ns) driven by an LVT scan flop,
  and 16 at the fast corner, all on ``net5570``, a net of 97 loads behind
  an SLVT BUFx10 (``place5579``; 0.3317 ns at ``place5577/A``). The
  threshold voltage swaps can do no more on either; splitting the net
  needs a repair session with a detailed route.
- Port register clock skew: 61.2 ps at the slow corner against 50 ps, 123
  of 950 port registers over. The early side is the retire register's
  gated tree (``u_resolve.u_retire.q[138]_reg`` at 413.3 ps against the
  mean of 474.5 ps). A scratch session on the final database with the
  slow corner's Liberty and the final SPEF read that register 35.3 ps
  ahead of the mean, just inside ``PORT_SKEW_MARGIN`` (35 ps), so
  ``port_clocks.tcl`` left it alone; sign-off reads it 26 ps further out.
  The late side reaches +52 ps in the same session (``fill_id_q[2]_reg``).
  A smaller margin needs the walker built again from its clock tree, which
  was not run.

5 The top on the routed walker's views (run 117)
================================================

Run 117 took run 114's placed top through ``make -o top-place top-final
TOP_CORES=10``, with its clock tree and global route on the views of run
116's routed walker. The global route's repair ended with setup -8.2 ps
(TNS -35.7 ps) and hold -24.8 ps at the slow and fast corners. The worst
hold endpoint is ``u_fill_router.fill_error_reg/D`` from the port
``axi_rresp``, whose minimum input delay in the flow's constraints is
-32 ps. The detailed route counted 22,431 violations after its first
pass and was in its second when the machine was replaced. The database
was lost and the run has no later figure.

6 The ECO's cones on the rebuilt walker (run 118)
=================================================

``make eco-source`` applies the ECO's RTL, document and bench patches to
the mended RTL exactly. The ECO's changed register cones, copied into run
116's routed walker by ``flow/common/eco_cones.py``, change 923 of 50,401
instances (1.83%), with a largest move of 9.85 um, and the project's
whole-walker equivalence check (``flow/common/eco_equiv.py``) passes on
the result. That database was not routed.

7 Not run
=========

- The ECO walker's detailed route, finishing and sign-off.
- The top's finishing and sign-off on the mended RTL, and flat timing
  across both levels on the mended RTL.
