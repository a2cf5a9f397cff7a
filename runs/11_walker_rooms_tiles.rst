.. ==========================================================================
.. 11_walker_rooms_tiles.rst
.. Walker clock rooms and macro pins on router tile edges
.. ==========================================================================

===============================================================
Run record 11: walker clock rooms and pins on router tile edges
===============================================================

1 Rebuild with the strap clearance
==================================

The walker of commit 48e3b8d (run 40: D1 at 239.328 um, its pins 0.72 um
from the nearest M5 strap) placed at +12.0 ps, but its clock tree and
global route step read::

    before repair   worst slack max -360.22   worst slack min -321.71
    after repair    worst slack max -277.79   worst slack min -205.71
                    tns max -20911.43

The worst path ran from ``u_front.u_s4_key`` to ``u_cache.u_s5_key``
through ten HB4xp67 hold buffers, 1,400 ps at the slow corner. With the
route's parasitics the capturing clock gate stood 300 ps after the
launching one at the fast corner, behind two corridor repeaters of the
clock tree whose nets the router took under D0 and D2::

    35.3  106.7 ^ corridor_cts1_97795/Y (BUFx24_ASAP7_75t_L)
   141.9  248.7 ^ clkbuf_leaf_11_clk/Y (BUFx24_ASAP7_75t_L)
    22.9  271.5 ^ delaybuf_2_clk/Y (BUFx24_ASAP7_75t_L)
   160.8  432.3 ^ corridor_cts1_297815/Y (BUFx24_ASAP7_75t_L)
    70.1  502.4 ^ u_cache.u_s5_key.u_gate.u_gate/GCLK (ICGx2_ASAP7_75t_R)

A long wire has the same delay at both corners while a buffer is about
1.8 times slower at the slow corner and an HB4xp67 about 3.5 times, so
hold repair against such a skew at the fast corner costs several times
its delay in setup at the slow corner. Sixteen nets of the tree crossed
the D0 and D2 wall: three of the top of the tree and thirteen below clock
gates whose registers lay on both sides of it.

2 Clock rooms
=============

``flow/stw_walker/clock_rooms.tcl`` runs before the tree is built. It cuts
the walker at the middle of each macro wall whose foot lies in the lower
half of the core (180.97, 247.26 and 268.86 um), copies every clock gate
whose registers lie in more than one room into each further room (the
copy shares the gate's clock, enable and test enable), and hangs each
room's sinks from a BUFx24 root buffer in the corridor. The tree builder
then makes one subtree per room, and only the root net runs through the
corridor.

On the placement of run 40 (run 42, a trial) the global route step read::

    before repair   worst slack max  -32.97   worst slack min -19.21
    after repair    worst slack max   -0.09   worst slack min   5.88

with 447 hold buffers in the step, against 4,843 in run 38, and no
overflow.

3 D1 and the router's tiles
===========================

The detailed route of run 40 (run 41) stopped again at D1, 12 times in the
first iteration, in every worker along D1's west edge::

    [ERROR DRT-0255] Maze Route cannot find path of net cache_data\[133\] in
      worker of routeBox ( 239400 23940 ) ( 243390 27930 ).
    Failed to find a path between pin u_cache.u_data1.u_macro/rd_out[32]
      and source aps:
    ( 309 372 3 ) (Idx) / ( 239400 31980 ) (coords)

The source is an M4 point at x = 239.400 um, the edge of a 0.57 um tile of
the global router, 72 nm inside D1's M1 to M4 obstruction. D1's pins
(239.328 to 239.352 um) lie in a tile that the macro covers for only its
last 72 nm, so the router took that tile as open on M4 and led guides
across its east edge into the macro. The pin-side edge of every macro
that routed lies within 0.1 um of the edge of its pins' tile:

=========== =========== ============= ================ =============
Macro       Orientation Pin-side edge Tile open before Routed
                        (um)          the edge (nm)
=========== =========== ============= ================ =============
D0          R0          164.160       0                yes
D2          MY          197.782       8                yes
D1          R0          239.328       498              no (runs 39, 41)
D1          R0          240.192       222              no (run 39)
D3          R0          260.496       6                yes
Key         R0          110.106       96               yes
=========== =========== ============= ================ =============

The tag, descriptor and state macros keep their first places, where they
routed, and were not put to this rule. The step search in
``flow/stw_walker/floorplan.tcl`` now also asks for at most 0.1 um of
open tile before the pin-side edge, which moves D1 west by 0.432 um to
238.896 um (commit 7cfce71).

4 Rebuild with both
===================

The walker of commits af394ab and 7cfce71 placed at +9.9 ps (run 43). Its
clock tree and global route step (run 44) read, without overflow::

    before repair   worst slack max -259.44   worst slack min -13.40
    after repair    worst slack max  -24.44   worst slack min   5.61
                    tns max -271.37

The remaining setup misses end at ``u_resolve.u_s8_action``, read from
the walk state macro, whose clock joins the register tree 150 ps after
the clock gate of ``u_s8_action``. The detailed route started from this
database.

5 Pins between the M4 tracks
============================

The detailed route of run 44 (run 48) reported no error at D1 in its first
iteration, but six at the key macro before it was stopped at 60%::

    Failed to find a path between pin u_front.u_keys.u_macro/rd_out[132]
      and source aps:
    ( 336 735 1 ) (Idx) / ( 107730 66339 ) (coords)

On the row grid every macro's pin centres lay off the M4 tracks (start
12 nm, pitch 48 nm): the data macros' by half a pitch and the key macro's
by 12 nm. A wire on a track then only touches a pin's edge, and every pin
hangs on a via from its one M5 track. The stock macro placer snaps a
macro so that its pins lie on the tracks of their layer, while this
walker's macros are placed by script on the row grid. Each macro now
steps down by less than an M4 pitch until its pin centres lie on M4
tracks (data macros at 22.656 um, the key macro at 59.904 um, the tag and
descriptor macros at 85.296 um and the state macro at 78.816 um), and the
walker was rebuilt with that (run 49).

The rebuilt walker placed at +11.0 ps. Its clock tree took 1,582 hold
buffers and its global route step 299 more, and the step read, without
overflow::

    before repair   worst slack max  -36.12   worst slack min -14.93
    after repair    worst slack max   -6.17   worst slack min  -1.44
                    tns max -15.49

6 Detailed route
================

The detailed route of run 49 finished its first iteration after 68
minutes at 8 threads (19.7 GB) with no DRT-0255 error, the first walker
route to do so::

    [INFO DRT-0199]   Number of violations = 25672.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Short                0      1   2037    125    879     47    835     48    188
    [INFO DRT-0267] cpu time = 07:43:42, elapsed time = 01:08:20, memory = 19586.88 (MB)

The later iterations converged slowly, each taking about an hour at 8
threads:

========= ========== ==========
Iteration Violations Minutes
========= ========== ==========
0         25,672     68
1         4,286      75
2         3,354      55
========= ========== ==========

The route was stopped in its fourth iteration, when the session ended, so
no DRC count, extraction or routed timing exists yet. The next route should
have the machine to itself at 14 threads.
