.. ==========================================================================
.. 26_walker_slack_top_repair.rst
.. SRAM setup uncertainty, walker slack, shift clocks, top route repair
.. ==========================================================================

==================================================================
Run record 26: walker slack closed, shift clocks, top route repair
==================================================================

1 The runs
==========

Six runs followed record 25. Run 97 repeats the shift-mode sessions of
flat timing on runs 94 and 95 with the fix of section 2. Runs 98 and 99
take run 95's walker through threshold voltage passes only, which move no
wire, with the constraints corrected in section 3. Run 100 is the top's
route repair on run 94's detailed route (section 4), run 101 the ECO
walker's detailed route (section 5), and run 102 flat timing on runs 94
and 99 (section 6). As before, the runs were started by
hand, each in a folder of its own, with the flow of the commits named
below and pinned thread counts.

============================ ========== ==========================================
Stage                        Time       Result
============================ ========== ==========================================
flat timing, shift (run 97)  3 min      every walker register clocked, hold met
walker swaps (run 98)        12 min     23 cells to SLVT, 42 to RVT
walker sign-off, part        20 min     setup +2.3 ps, hold -0.1 ps at 1 endpoint
walker sink buffer (run 99)  10 min     1 clock buffer from LVT to SLVT
walker sign-off, part        10 min     setup +2.3 ps, hold +0.4 ps, clocks pass
walker sign-off, whole       25 min     27 checks pass; ir and electrical open
top repair session (run 100) 12 min     154 hold and 55 slew buffers, 1 clock buffer
top route, incremental       58 min     stopped by DRT-1231 in the third pass
top route, full in guides    80 min     0 violations; open nets, database lost
ECO route, incremental (101) 36 min     stopped by DRT-1231 in the third pass
ECO route, full in guides    160 min    16 violations, stopped in the 16th pass
============================ ========== ==========================================

2 Flat timing in the shift mode (run 97)
========================================

Record 25 listed 12,173 of each walker's 13,884 registers that took no
clock edge in the flat shift session. They are the registers behind clock
gates. The shift mode holds ``scan_en`` and ``test_mode`` at 1, and OpenSTA
passes no rising edge through an ICG whose SE is held at 1, so the gated
registers were untimed in the project's own flat check (sign-off times
them). ``scripts/flat_timing.tcl`` now moves the mode's constants from the
two test ports to the SE pins of the scan flops (64,878 pins) in the shift
sessions. The scan path is still the one timed, and the gates are timed as
open::

   flat scan_enables 64878
   flat walker_clock u_walker0 pin 146.6 mean 442.9 insertion 296.3 registers 13884 unclocked 0

The following table compares the shift sessions on the same databases.

======================== ================ ================ ==========
Figure                   Run 96           Run 97           Limit
======================== ================ ================ ==========
registers clocked        1,711 a walker   13,884 a walker
setup, slow corner       +498.5 ps        +498.5 ps        0
hold, fast corner        +1.5 ps          +0.7 ps          0
hold, slow corner        +27.2 ps         +6.5 ps          0
skew between registers   up to 64.2 ps    up to 72.1 ps    60 ps
======================== ================ ================ ==========

The shift sessions judge the walker port budgets as well, and with every
register clocked they now show the same early misses as the functional
sessions (fill data, configuration data, retire outputs and scan inputs)
and 51 failing figures in all.

3 SRAM setup uncertainty (runs 98 and 99)
=========================================

Run 95 missed setup by 10.5 ps from ``u_cache.s6_data_address_q[2]_reg``
into u_data3's address, while the flow's last figure on the same path and
parasitics was +19.5 ps. The sign-off report shows the 30 ps setup
uncertainty, and the flow's report shows none::

   sign-off   -0.0300    1.5288   clock uncertainty
              -0.0500    1.4882   library setup time
              -0.0105             slack (VIOLATED)
   flow       -50.0     1518.2    library setup time
               19.5               slack (MET)

The walker's flow constraints add 18 ps of hold uncertainty at the SRAM
clock pins (record 21). An uncertainty set on a pin replaces the clock's
for setup too, so every SRAM capture was timed with no setup uncertainty
in the flow since that change. This also accounts for the tag macro's gap
that ``VT_SETUP_MARGIN`` covered (record 25). The flow constraints and the
route repair now set 30 ps of setup uncertainty on those pins again
(commit 6343e19).

Run 98 ran the threshold voltage stage (``vt_eco.tcl``) on run 95's routed
database with the corrected constraints and run 95's budgets replaced by
the current ones. It found 6 setup endpoints below its margin and swapped
23 cells to SLVT and 42 to RVT::

   vt_eco: before          worst slack max -10.46   tns max -34.39
   vt_eco: after, 23 cells to SLVT and 42 to RVT, 14 pins over the slew limit
                           worst slack max 5.11     worst slack min -5.22

At sign-off every setup item passed, ``dispatch_credit`` included, and one
hold endpoint missed by 0.1 ps. It is the scan input of the register
behind the clock sink buffer, which the setup swaps had made SLVT, so its
hold time grew. The clock sink buffer is now SLVT
(``CLOCK_SINK_BUFFER = BUFx4_ASAP7_75t_SL`` in the walker's configuration),
which brings that register's clock closer to the balanced tree. Run 99
swapped the one buffer on run 98's database by the same command, and the
walker's slack check passes at every mode and corner. The whole sign-off
command then ran on run 99 at 4 jobs, and every check passed but two::

   PASS  slack        36 of 36 items passed, 572 s
   PASS  gatesim      24 of 24 items passed, 1260 s
   PASS  drc          3 of 3 items passed, 1465 s
   OPEN  ir           0 of 2 items passed, 833 s
   OPEN  electrical   7 of 13 items passed, 571 s
   SIGNOFF OPEN stw_walker (not signed off): 27 passed; open: ir, electrical

The project's scan shift simulation passed on run 99's database (13,884
flops through 8 chains), and its SLVT share is 6.8% (3,314 of 48,433
cells).

=========================== ============== ============== ============== ==========
Figure                      Run 95         Run 98         Run 99         Limit
=========================== ============== ============== ============== ==========
setup, slow corner          -10.5 ps (2)   +2.3 ps        +2.3 ps        0
output setup                -2.2 ps        met            met            0
hold, fast corner           -0.2 ps (1)    -0.1 ps (1)    +0.4 ps        0
clocks                      pass           pass           pass
slew pins, slow corner      1              1              1              0
drop, VDD                   0.58%          0.58%          0.58%          0.5%
routing, DRC, LVS           pass           pass           pass
function, equiv, netlist    run 87 only    not run        pass
=========================== ============== ============== ============== ==========

The pending row ``stw_walker:slack`` was removed. The one slew pin at the
slow corner (0.341 ns at ``u_resolve.u_s7_line_entry.q[277]_reg/D``) and
13 at the fast corner up to 0.324 ns need a stronger driver or a buffer,
so they wait for a repair session with a detailed route. The walker's IR
drop waits for the strap pair of record 24, which needs a rebuild from
the floorplan.

4 Top route repair (run 100)
============================

Run 100 is the top's route repair stage (``TOP_ROUTE_REPAIR = 1``) on a
copy of run 94's detailed route, with run 95's walker views in the
repair session and run 99's from the route on (one abstract). The
functional SDC of that copy took the new setup-only false path from the
scan inputs (commit 2d3f244) by an appended line, since the stage reads
the constraints that the global route wrote. The repair session ran at 4
threads on extracted parasitics::

   route_eco: before
   worst slack max -4.27
   worst slack min -15.17
   route_eco: u_registers.u_register_file.u_request_sync.meta_q_reg/CLK clock slew 102.8 ps, buffered
   [INFO RSZ-0034] Found 629 slew violations.
   [INFO RSZ-0039] Resized 267 instances.
   [INFO RSZ-0038] Inserted 55 buffers in 362 nets.
   [INFO RSZ-0046] Found 225 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 154 hold buffers.
   route_eco: 503 cells new, moved or resized, 973 nets changed, 737 wires removed

The slack before the repair is the detailed route's, ahead of the
threshold voltage swaps. The hold repair stopped at -3.7 ps on
``u_fill_router.fill_data[332]_reg/D``, whose setup leaves it no room. The
figures after the repair (setup -4.1 ps, hold -37.0 ps at
``u_walker3/scan_in[4]``) read the changed nets on the placement estimate,
which is lighter than the spine's extracted nets, so they are not the
route's. The incremental detailed route then ran at 10 threads. Its first
pass took 20 minutes and left 6,420 violations, and its third pass
stopped on a scan enable pin::

   [ERROR DRT-1231] Pin u_match_definer.port_header_q\[209\]_reg/SE does not have access point
   route_eco_route: wires of net22166 removed for u_match_definer.port_header_q\[209\]_reg/SE
   route_eco_route: wires of all 45541 signal nets removed, guides kept

The full route in the kept guides ran for 80 minutes at 10 threads (37.3
GB at its peak) and ended with no violation, but the stage's last check
found nets without wires, and the session stopped before it wrote the
database::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0001] Found 0 pin violations.
   Error: route_eco_route.tcl, 99 route_eco_route: the design has unrouted nets

The open nets were not listed, and the routed database was lost. Run 94's
own detailed route passed the same check in the platform's script, so the
open nets come from the repair, most likely a net that the repair made
and that got no guide. ``route_eco_route.tcl`` now lists the open nets
(``design_is_routed -verbose``) and writes the routed database apart
before it stops. A new top route would have needed two more hours, which
this session did not have, so the top's figures stay run 94's.

Every incremental route of the stage so far has stopped at DRT-1231 on
the SE pin of a scan flop (runs 95, 100 and 101), on the walker and at
the top, with or without new cells next to it. The SE pin of SDFHx1 is
one M2 shape on the track next to the cell's lower rail (y from 0.036 to
0.054 um), so it has few access points, and kept wires of neighbouring
nets can take all of them. The router's pin access on those pins was not
read.

5 ECO detailed route (run 101)
==============================

The ECO's cone database of run 92 went to detailed routing at 10 threads
with the two attempts of ``flow/eco.mk``. The incremental attempt removed
the wires of the changed nets and stopped in its third pass on a scan
enable pin::

   [INFO DRT-0199]   Number of violations = 9363.
   [INFO DRT-0199]   Number of violations = 2226.
   [ERROR DRT-1231] Pin u_resolve.u_s7_fields.q\[44\]_reg/SE does not have access point
   route_eco_route: wires of net7506 removed for u_resolve.u_s7_fields.q\[44\]_reg/SE
   route_eco_route: wires of all 47640 signal nets removed, guides kept

The second attempt routed every signal net again inside the kept guides.
It fell from 29,515 violations after the first pass to 91 after the
twelfth, then stood at 16 after the thirteenth, fourteenth and fifteenth
passes (the last a stubborn tiles pass). It was stopped in the sixteenth
pass after 2 h 40 min, because the top's route needed the memory and a
session ends at eight hours. Run 95 routed the repair's 196 changed cells
clean in 25 passes, so the ECO's 552 new cells, placed in the free sites
counted by record 21, leave places that the router cannot finish. The
violations were not read, since the router writes its report only at the
end. The next try should write the router's report on a stop (or cap the
passes), read where the 16 lie, and give the ECO's cells placement padding
where they crowd a pin. The ECO's finishing, its sign-off at both levels,
flat timing and hand-off views were not run.

6 Flat timing on runs 94 and 99 (run 102)
=========================================

Flat timing ran on run 94's top and run 99's walker in both modes and
corners (4 sessions, 12 threads, about 5 minutes). The walker's changes
since run 95 are threshold voltage swaps and one clock buffer, so the
figures are those of runs 96 and 97::

   func slow: setup  WNS     -87.2 ps   TNS       -276.0 ps       19 violating endpoints
   func fast: hold   WNS       0.7 ps   TNS          0.0 ps        0 violating endpoints
   shift fast: hold  WNS       0.7 ps   TNS          0.0 ps        0 violating endpoints
   FLAT TIMING FAIL

Hold is met in both modes at both corners. The 19 setup misses are the
top's paths of record 25. Of the walker port budgets, 10 late figures are
missed (``config_index[0]`` at 672.1 ps against 660 ps, ``dispatch_valid``
at 500.4 ps against 480 ps) and the early figures of 3,415 ports, and
boundary skew between registers reaches -72.1 ps against 60 ps. These
are the top's side, which run 100 was to repair, and they stay open.

7 Layout picture
================

The README's picture is run 94's routed top, written by ``make
top-image-routed`` (``flow/common/layout_image.tcl``) on run 94's final
database and scaled to 1,200 pixels with ImageMagick
(``convert -resize 1200x -colors 128``) into
``images/hagfish_stw_routed_run94.png``.
