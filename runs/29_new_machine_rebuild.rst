.. ==========================================================================
.. 29_new_machine_rebuild.rst
.. Both levels and the ECO built again from an empty build folder
.. ==========================================================================

==========================================================================
Run record 29: both levels built again on a new machine
==========================================================================

1 The runs
==========

The build folder of runs 116 to 118 was lost with its machine, so the
walker, the top and the ECO were built again from an empty folder, on the
committed files of commit 560de87 (the flow of commit 6dc3934). The
walker's flow is pinned to 12 threads, and the run repeated run 116 step
for step.

=== ============ ======================================================
Run Level        What ran
=== ============ ======================================================
119 stw_walker   ``make walker-final WALKER_CORES=12`` from synthesis,
                 ``make walker-views-final``, and the whole sign-off
                 command with ``--record``
120 hagfish_stw  ``make top-place TOP_CORES=3`` on run 119's early views,
                 then ``make -o top-place top-final TOP_CORES=10`` on its
                 routed views
121 stw_walker   the ECO (``make eco-walker-cones``) on run 119's routed
                 walker
122 stw_walker   run 119 from its placement with the port register clock
                 delays counted from the mean of all registers, stopped
                 at global route
=== ============ ======================================================

2 The walker (run 119)
======================

Synthesis, placement, clock tree and global route took 15 minutes; the
tree step added 718 hold buffers and the global route 579, and the global
route ended with no overflow, setup +0.31 ps and hold +11.71 ps, as in
run 116. The detailed route ended with no violation in the router's
iteration 16, after 92 minutes at 12 threads with a peak of 24.8 GB. The
threshold voltage stage moved 103 cells to SLVT and 195 to RVT and left
17 pins over the slew limit, and the mean register clock arrival of the
routed views is 497.4 ps at the slow corner, 384.2 ps at the typical and
320.0 ps at the fast, all as in run 116.

The sign-off command (``signoff run signoff/stw_walker.toml -j 4
--record``, 34 minutes) ended::

   SIGNOFF OPEN stw_walker (not signed off): 26 passed; open: clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

Its figures equal run 116's: setup +7.253 ps, hold +1.512 ps, static
drop 0.497% of VDD (at an SRAM clock buffer) and 0.300% of VSS against
0.5%, power 87.3 mW, 40,769 cells synthesized and 50,393
placed, 9,193.6 um2 of cell area, 445,539 um of wire, no router or DRC
violation, lines 100% and branches 99.3% covered, and 27 of 30 mutants
caught (survivors 17, 19 and 29), 18 of 20 among the control mutants
(survivor 95, one proved equivalent).

3 What the two open checks read
===============================

Port register clock skew. Sign-off's clocks check reads each port
register's clock against the mean of all the walker's register clock
pins, 474.5 ps at the slow corner over 13,884 pins in run 119. The
retire register's 144 flops hang on one gated branch and clock at 413.3
to 473.0 ps, with a median of 415.9 ps. ``flow/common/port_clocks.tcl``
counted each port register from the port registers' own mean instead. In
run 119's tree step that mean was 503.4 ps, on placement parasitics with
the 5% late derate, while the mean of all registers was 520.0 ps (run
122's tree step, on the same placement), so the retire register read
about 20 ps ahead, inside the margin of 35 ps, and got no delay::

   port_clocks: 953 port registers on clk, mean clock arrival 503.4 ps
   port_clocks: 0 port registers delayed, 5 clocked more than 35 ps after the mean

Against the mean of all registers the same step reads it about 37 ps
ahead, and sign-off reads it 61.2 ps ahead on the routed walker, so the
tree step's estimate reads this branch about 24 ps later, relative to
the mean, than sign-off does on the final layout. In sign-off the latest
register clock of the walker arrives at 520.4 ps, 45.9 ps after the
mean, and ``fill_id_q[2]_reg``, the latest port register in record 28's
scratch session, at 496.2 ps.

Slew. Sign-off's own timing run at the slow and the fast corner, with its
parasitics, reads ``net5570`` as follows. Its 97 loads lie in a box of 35
by 10 um (x 79.8 to 114.6 um, y 12.6 to 22.0 um) beside its driver, an
SLVT BUFx10 whose output switches in 76.7 ps at the slow corner and 15.7
ps at the fast. The far loads see 318.0 ps at the slow corner and 331.7
ps at the fast, so the wire, not the driver, sets the slew there. Most
loads are AND2 and AO221 inputs, whose slow-corner Liberty limit is 4,000
ps (the kit's SIMPLE, AO and OA libraries; its INVBUF library and every
fast-corner library give 320 ps), so only the fast corner fails them.
The corridor repeater input ``corridor_place1_3677887/A`` reads 323.6 ps
at the slow corner and 173.6 ps at the fast. The walker has 59 other
nets of more than 64 loads, none over the limit, so a fanout limit in the
flow would change many nets to mend one.

4 Port register clock delays from the mean of all registers (run 122)
======================================================================

``port_clocks.tcl`` now counts each port register's clock from the mean
of all the registers of its clock, as sign-off does. Run 122 took run
119's placed walker through the clock tree and global route with that
change alone, in a build folder of its own at 4 threads::

   port_clocks: 953 port registers on clk, mean clock arrival of its 13892 registers 520.0 ps
   port_clocks: u_resolve.u_retire.q[51]_reg clock 483.2 to 503.8 ps against the mean 520.0
   port_clocks: 123 port registers delayed, 0 clocked more than 35 ps after the mean

The 123 registers delayed are as many as sign-off read over the limit at
the slow corner in run 119. Each took one BUFx2 and now reads about 16
ps ahead of the mean in the tree step; with the gap of about 24 ps seen
in run 119, sign-off would read about 40 ps, inside the limit by about
10 ps. A smaller ``PORT_SKEW_MARGIN`` would widen that, but it sits in
``config.mk``, whose change rebuilds the walker from its floorplan, and
was not tried. The tree step added 731 hold buffers (718 in run
119) and the global route 612 (579). The global route ended with no
overflow (M3 41.8% of its tracks), setup +4.53 ps (+0.31 ps in run 119),
TNS 0 and hold +12.13 ps (+11.71 ps). Run 122 was not routed in detail,
so whether sign-off then reads the retire register within 50 ps of the
mean was not seen.

5 The ECO's cones (run 121)
===========================

``make eco-source`` applied the ECO's three patches exactly, and ``make
eco-walker-cones`` copied the changed registers' cones into run 119's
routed walker::

   eco_cones: 15 registers, 345 cells removed, 578 added, 188 reused, 1280 nets changed, 702 wires removed
   eco_cones: 923 of 50401 instances changed (1.83%), largest legalization move 9.85 um

The whole-walker proof of the result against the patched synthesis
(``make eco-walker-equiv-all``) ended with ``eco_equiv: PASS, all 15441
points are equal``. The cone database was not routed: its route, a
global and detailed route of every signal net in one session, needs
about as much memory as the walker's own detailed route, and the top's
detailed route held 37 GB of the machine's 47 GB while it ran.

6 The top on run 119 (run 120)
==============================

``make top-place TOP_CORES=3`` placed the top on run 119's early views,
and ``make -o top-place top-final TOP_CORES=10`` took it on from there
with run 119's routed views. The global route ended with no overflow,
setup -4.86 ps (TNS -32.3 ps) and hold -20.05 ps, the hold figure
against the flow's own minimum input delay at the AXI read inputs,
-32 ps where the specification gives 0; the detailed route started at
22:23 and ended with no violation at 23:55. The threshold voltage stage
moved 43 cells to SLVT and 75 to RVT and left no pin over the slew
limit. The machine was replaced while the final report and the GDS were
being written, so the routed top was lost before any sign-off ran.

7 The slew experiment (run 123)
===============================

Run 123 took the walker from synthesis to global route with a flow-only
``set_max_transition`` of 320 ps on the design, which would bring the
slow corner's 4,000 ps limit of the AND, AO and OA libraries down to the
fast corner's. It was stopped by the machine's replacement before it
reached global route, and gave no figure.
