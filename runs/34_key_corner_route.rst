.. ==========================================================================
.. 34_key_corner_route.rst
.. Walker routed on the current RTL, top clock tree fixes
.. ==========================================================================

================================================================
Run record 34: walker routed on the current RTL, top clock fixes
================================================================

1 The runs
==========

The build folder was gone again, so the walker was built from synthesis
on the RTL of commit 4c9db72 with the flow of run 138. The runs are listed
in the following table.

=== ============ ======================================================
Run Level        What ran
=== ============ ======================================================
139 stw_walker   ``make walker-grt WALKER_CORES=8`` from synthesis (flow
                 of 93da7d7), then the detailed route at 11 threads,
                 stopped after its 17th iteration
140 stw_walker   the same from synthesis with the key macro's pin corner
                 kept free and the tree's nets on the default wire rule
                 (commit 1e7de89), at 4 threads to global route and 11
                 in the detailed route, then ``make walker-final`` and the
                 sign-off command
141 hagfish_stw  ``make top-place TOP_CORES=4`` on run 139's early views,
                 the clock tree and global route at 4 threads on the
                 views of run 139's clock tree, with the input delay and
                 clock leaf steps of commit 5522fb6
142 hagfish_stw  run 141's placement through the clock tree and global
                 route with the reset synchronizer step of commit 1e7de89
143 stw_walker   the late ECO on run 140's routed walker
                 (``make eco-walker-final``)
=== ============ ======================================================

2 The walker's detailed route (runs 139 and 140)
================================================

Run 139 repeated run 138 exactly up to global route (setup -27.1 ps, TNS
-105.5 ps, hold +8.8 ps, no overflow). Its detailed route went as run
135's had, with violations after each iteration of 28,662, 5,845, 4,546,
794, 390, 265, 227, 202, 177, 142, 133, 127, 107, 82, 81, 80 and 80. The
report after the 5th iteration put 117 violations in the spine-edge strip
in front of channel A (x 150 to 160 um, y 10 to 20 um), 60 of them on the
nets of the tree behind the line buffer data gate
(``clknet_0_u_mshr.g_line[].u_data.gated_clk_room0`` and its leaves),
which carry the tree builder's double-spacing rule, and 118 within 2 um
of the key macro's lower corner on its pin side (x 108.3 to 110.3 um, y
55.8 to 61.0 um), 146 of whose net names were ``u_front.key_read``. By the
15th iteration the strip was clean and 74 of the 80 violations lay at that
corner::

   [INFO DRT-0199]   Number of violations = 80.

The route was stopped there. The channel-side corner of the same macro
has had a keep-out since run 113 for the same kind of fault. Run 140 gives
the pin-side corner the same keep-out, 2.16 um each side of the corner and
8 rows below the halo (``macros.tcl``), and routes every tree net on the
default rule (``post_cts.tcl``: 289 nets), since sign-off judges no
coupling. A strip beside the lowest pins as well left a sliver of row
between it and the halo, and detailed placement then stopped with
DPL-0004 on 11 row-end cells, so that strip was dropped.

The figures of the two walkers are compared in the following table.

================================= ============= =============
Stage                             Run 139       Run 140
================================= ============= =============
Global route setup, TNS           -27.1, -105.5 -7.6, -16.3
Global route hold                 +8.8          +7.7
Detailed route violations         80, stalled   0 after 10
Detailed route time (11 threads)  over 2 h      38 min
================================= ============= =============

The detailed route of run 140 ran 22,800, 3,482, 2,555, 110, 17, 5, 5, 3,
3 and 0. On the extracted route the threshold voltage stage began at setup
-38.2 ps (TNS -2,456.7 ps) and hold -23.2 ps, and ended at setup +9.0 ps
and hold -10.8 ps in its own timing.

3 The walker's sign-off (run 140)
=================================

The fill, the final report and the GDS followed (``make walker-final``).
The sign-off command (``signoff run signoff/stw_walker.toml -j 8``) then
failed slack at one endpoint and clocks only on the pending row that no
longer had a miss::

   fail setup/func/SS: -0.00073 ns (at least 0), config_data[31] to u_config_port.q[31]_reg/D; 1 of 29331 endpoints miss
   fail pending/*: nothing fails under the pending row stw_walker:clocks: remove the row

Port register skew and register clock slew, open since run 132, pass, and
so do hold, DRC, LVS, power, IR, equivalence, rtl, gate-level simulation
(24 of 24), bench (15 of 15), mutants and coverage. The failing path runs
from the port through two HB hold cells (105.4 and 80.0 ps) into the
configuration port register. The flow's own timing reads it at +20.0 ps,
because the port reference register that its SDC picks
(``u_front.u_s4_fields.q[42]``, clocked at 514.3 ps) is 20.8 ps earlier
than sign-off's (``u_mshr.g_line[11].u_data.q[115]``, 535.1 ps). The
threshold voltage stage was run again with a setup margin of 10 ps, and
with the HB cells allowed to change their threshold voltage. It swapped
125 cells to SLVT and 82 to RVT as before, did not reach that path, and
the sign-off figure stayed at -0.73 ps. The pending row for clocks is
removed and the slack row names this path.

The last sign-off run, with ``--record``, which wrote the walker's
figures to ``runs/signoff.csv``, ended::

   SIGNOFF OPEN stw_walker (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its static IR drop is 0.497% on VDD and 0.319% on VSS against the
walker's 0.5% share, its power 87.5 mW, its worst hold +3.2 ps, and its
mutant check caught 26 of 30 and 19 of 20 on the control signals.

The final walker holds 53,391 cells without taps, 3,446 of them SLVT
(6.5%, ``check_slvt.py``), and the project's floorplan and scan checks pass
on it (8 chains, 14,177 flops). Its picture is
``runs/images/stw_walker_routed_run140.png``.

4 The top's clock tree step (runs 141 and 142)
==============================================

Run 136 had missed removal into the core reset synchronizer by 60.7 ps,
hold at 8 scan inputs by 14.1 ps, port register skew at a north port tag
register (64.7 ps after the mean, on a buffer beside it 69.8 um from its
leaf) and clock slew at 36 leaf pins of the fetch arbiter's FIFOs (up to
130.9 ps). The top's tree step (``flow/hagfish_stw/post_cts.tcl``) was
changed in two commits:

- A far register (over 50 um from its leaf driver) moves to a leaf of the
  same clock gate, or of the ungated tree, within 25 um. Leaves that span
  more than 50 um, or reach a register over 50 um from their driver, are
  split into 25 um clusters, each behind one buffer. Run 141: 3 registers
  moved, 26 leaves split by 98 buffers, and no register left far from
  its leaf, where run 136 had buffered 49 of them one by one.
- Buffers go in front of ``rst_n`` and each scan input until the worst
  hold or removal slack of its endpoints clears 30 ps (5522fb6), and,
  since 1e7de89, only while the recovery or setup slack keeps 25 ps of
  room. 1e7de89 also moves the reset synchronizer to the net of the
  ungated tree nearest it that comes closest to 30 ps before the mean.

Run 141 met removal at the tree step with six buffers on ``rst_n``, but
the resizer then made those buffers faster, and the global route read
the reset's recovery bound at -87.4 ps::

   rst_n ... u_core_reset_sync.meta_q_reg/RESETN  1104.3 arrival, 1021.2 required, -83.2 slack
   worst slack max -87.45    worst slack min -22.87    tns max -9406.14

The bound is one period counted from the port reference register, which
sits at 857.8 ps late and 744.6 ps early at the slow corner, while the
synchronizer was clocked at 863 ps. With 5% OCV on about 800 ps of clock
latency, no delay on ``rst_n`` met both checks. In run 142 the
synchronizer moved from 822.8 to 787.4 ps at the tree step, one buffer
went on ``rst_n``, and the global route read removal +21.9 ps and the
reset's recovery -5.2 ps. The global routes are compared in the following
table.

=================================== ========== ========== ==========
Global route, after repair          Run 136    Run 141    Run 142
=================================== ========== ========== ==========
Setup, worst (ps)                   -21.8      -87.5      -78.9
Setup, TNS (ps)                     -175.0     -9,406.1   -1,938.2
Hold, worst (ps)                    -47.6      -22.9      -22.2
Removal into the synchronizer (ps)  -47.4      met        +21.9
=================================== ========== ========== ==========

In run 142, 125 of the 165 failing setup endpoints are north port header
registers fed from ``lookup_valid`` (worst -24.6 ps), whose path carries
three hold buffers (131 ps), and the worst are the configuration index
and data paths from the register file to walkers 2 and 3 (-78.9 and
-36.7 ps), whose launching register sat on a leaf 59 ps after the mean in
run 141. The worst hold at global route is the fill router's AXI read data
against the flow's own 32 ps early margin (-22.2 ps). Neither the causes
of the added hold buffers nor the late configuration register leaf were
traced further, and the top was not taken past global route.

5 Not run
=========

- The top on the routed walker of run 140: its detailed route, GDS and
  sign-off, and so the top's DRC, LVS, power, IR, record and levels
  checks and its scan shift simulation.
- Flat timing, which needs that top.
- The late ECO on run 140's walker (run 143, ``make eco-walker-final``):
  its cones were copied into the routed walker, and its full route was
  stopped in the second detailed route iteration (24,679 violations after
  the first) to leave the machine to the landing checks. Its sign-off did
  not run.
- The cause of the added hold buffers on the top's ``lookup_valid`` paths
  and of the late leaf of the register file's configuration registers
  (section 4).
