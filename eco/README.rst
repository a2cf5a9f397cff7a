.. ==========================================================================
.. README.rst
.. Generation compare ECO on the walker partition
.. ==========================================================================

======================
Generation compare ECO
======================

1 Change
========

The frozen walker stamps each filled tag and each line buffer with the
descriptor's generation but never compares it, so a live table update
leaves stale entries in the entry cache. This ECO adds the compare in three
places:

1. A step hits a way only when the way's generation equals the generation
   that the step read from the descriptor. A way whose tag matches with
   another generation is a miss, and the fill of that tag replaces it.
2. A miss joins a line buffer only when the table, the bucket and the
   generation all match. The generation is compared in the S7 search,
   beside the table and bucket, so only the match registers change.
3. The first replay of a line writes the cache only when the line's
   generation equals the generation that the replay read from the
   descriptor. The compare is made in S4 on registered inputs, and its
   registered result gates the tag, data and LRU writes.

The outline, pins, macro placement and step latency (9 cycles) are kept.
The LRU update, the data read and the choice of way follow the tag match
alone, as before, so the 128 LRU registers stay out of the ECO. A step that
finds a stale way therefore also marks it used, which costs at most a less
apt victim choice until the fill of that tag. The rules, and the outcome
wherever a generation change meets other requests, are given in sections
4.2 to 4.4, 5.2, 7.2 and 7.3 of the patched doc/specification.rst and in
sections 3.2, 4 and 6 of the patched doc/interface.rst.

2 Applying the patches
======================

The frozen RTL and documents stay as they are. The patches apply to a copy
of the repository, from its root:

.. code-block:: sh

   patch -p1 < eco/rtl.patch
   patch -p1 < eco/doc.patch

The RTL patch changes ``stw_entry_cache.sv``, ``stw_mshr.sv``,
``stw_step_resolve.sv`` and ``stw_walker.sv`` in ``rtl/walker``. The
documentation patch changes ``doc/specification.rst`` and
``doc/interface.rst``. Both were first made against commit 9fd4033 and
were made again on the flush change of commit 27f4467. ``make eco-source``
applies them to a copy of the checkout and fails on any offset or fuzz.

3 Registers
===========

The registers whose input logic changes are listed in the following table,
by their names in the synthesized and routed netlists. No register is added
and none is renamed. The port ``s7_gen_q`` that ``stw_step_resolve`` gains
is a wire from the unchanged register ``u_resolve.u_s7_fields.q[7:0]_reg``.

================================== ================ =========================
Register                           RTL signal       New input term
================================== ================ =========================
``u_cache.s5_fill_q_reg``          ``s5_fill_q``    ``s4_gen == s4_line_gen``
``u_cache.u_s6_fields.q[54]_reg``  ``s6_cache_hit`` Way generation equals
                                                    ``s5_gen_q``
``u_mshr.match_q[0]_reg`` to       ``match_q``      Line generation equals
``u_mshr.match_q[11]_reg``                          ``search_gen``
``u_mshr.same_key_q_reg``          ``same_key_q``   ``search_gen`` equals
                                                    ``request_gen``
================================== ================ =========================

These are 15 registers. A yosys equivalence run on the netlists before and
after, read as the flow reads the RTL and taken before mapping, with every
register output as a cut point, proves the input logic of the other 13,869
registers unchanged. The 13,884 register names match those of the flow's
synthesized walker.

4 Checks
========

The checks were run on a copy of commit 9fd4033 with both patches applied.
Their results are listed in the following table.

===================================== =======================================
Check                                 Result
===================================== =======================================
``verilator --lint-only``, walker     No warning
``read_slang``, walker and top        Both elaborate without warning
Sign-off ``design`` and ``bench``     Pass, all 12 bench runs. Figures as
                                      frozen: 1000 lookups per 1000 cycles,
                                      18-cycle hit lookup, 9-cycle step, 31
                                      fetches per host latency
Register equivalence                  15 registers differ, as in section 3
===================================== =======================================

The bench never changes a generation in traffic except in its ``config``
run, where table 114 moves from generation 0 to 7. The phase with that
write now sends 108 host reads instead of 64, because entries cached under
generation 0 are read again, and every result still matches.

The cell counts of one synthesis before and after are listed in the
following table. The SRAMs are black boxes in all three.

=============================================== ======= ======= ======
Synthesis                                       Before  After   Change
=============================================== ======= ======= ======
``read_slang``, ``synth -top stw_walker``       39,405  39,805  +400
As the flow reads it, before mapping            39,573  39,833  +260
As the flow reads it, mapped to ASAP7           36,963  36,991  +28
=============================================== ======= ======= ======

The sizes of the fan-in cones of the 15 registers are listed in the
following table. The routed netlist is the walker's ``6_final.v``.

=============================== =============== =================
Netlist                         Cells in cones  Used only by them
=============================== =============== =================
Routed walker, before           662             509
Mapped synthesis, before        592             526
Mapped synthesis, after         785             707
=============================== =============== =================

The routed walker has 47,565 cells. The new cones hold about 1.7% of that,
and replacing the 509 cells used only by the old cones with about 707 new
ones changes about 2.6%, before any buffers that the repair adds.

Static timing, gate-level simulation, coverage, mutants, the flow and the
ECO on the routed database were not run. In the synthesis the hit compare
adds one cell level to the path from the tag macro to ``s6_cache_hit_q``,
and the join compare one level to ``match_q`` and ``same_key_q``. Bench
cases that change a generation in traffic are not part of this change.

5 Layout
========

The change is brought into the walker's frozen routed database by copying
the new input logic of the 15 registers from a synthesis of the patched
RTL. The stages are make targets in ``flow/eco.mk``, with their files in
``$(BUILD)/eco``. They are listed in the following table.

======================== ====================================================
Target                   Result
======================== ====================================================
``eco-source``           ``src``, a copy of the tracked files with the three
                         patches applied. An offset, a fuzz or a reject
                         fails.
``eco-synth``            ``stw_walker/synth.v``, from the copy's own
                         ``config.mk`` and ``synth.tcl``
``eco-walker-cones``     ``stw_walker/cones.odb``, the cones copied into the
                         walker's ``5_route.odb`` (``ECO_FROM_RESULTS``)
``eco-walker-equiv``     Proof of the copied cones (section 5.2)
``eco-walker-equiv-all`` Proof of the whole walker (section 5.2)
``eco-walker-drt``       ``stw_walker/drt.odb``, the changed nets routed in
                         detail
``eco-walker-repair``    ``stw_walker/repaired.odb``, hold and slew buffers.
                         The later stages take it only with
                         ``ECO_ROUTE_REPAIR = 1``.
``eco-walker-vt``        ``stw_walker/vt.odb``, threshold voltage swaps
``eco-walker-route``     ``stw_walker/routed.odb``, with fill cells
``eco-walker-final``     ``6_final.odb`` and ``6_final.gds`` in the results
======================== ====================================================

The route, repair, threshold voltage and finishing stages run the walker's
own scripts on the ECO's results.

5.1 Cone copy
-------------

``flow/common/eco_cones.py`` runs under ``openroad -python`` and reads the
register list ``eco/registers.txt``. A register missing from either the
ECO netlist or the database stops it. For each register the D pin is
disconnected, and its fan-in cone is copied from the ECO netlist back to
register outputs, SRAM outputs, walker inputs and ties. Buffers of the
ECO netlist are passed through. Registers and SRAMs are found by instance
name. Inputs are taken from the input buffers that the flow placed.

Before a gate is made, a gate of the same function (the cell name without
drive and threshold voltage) whose inputs carry the same nets, looking
through buffers, is reused. Gates left without a load are then removed,
repeatedly. New cells and nets are named ``eco_cellN`` and ``eco_netN``.
Each new cell is placed at the mean of the pins it connects, and only the
new cells are legalized. Every net whose connections changed loses its
wires inside an incremental global route, and ``5_2_eco_cones.odb`` is
written for the detailed route.

The change must stay under 3% of the walker's instances (1,447 of 48,251),
counting added and removed cells. The cone copy stops before the route
when the share is over ``ECO_CHANGE_LIMIT`` (3 by default).

5.2 Proof
---------

``flow/common/eco_equiv.py`` compares the next-state functions of the 15
registers in the database's netlist with those in the ECO synthesis. The
cones are cut at register outputs, SRAM outputs and inputs, which are
matched by name, and a yosys miter over the library models is proved by
SAT. The D pin is compared, which is the scan flop's next state with
``scan_en`` at 0. ``eco-walker-equiv-all`` compares the whole walker the
same way, point by point: every register, every clock gate and macro
input, and every output except ``scan_out``.

5.3 Sign-off
------------

``signoff/stw_walker_eco.toml`` includes the walker's limits and reads the
patched copy through ``designs/stw_walker_eco.json``. Its ``[frozen]``
table compares the final layout with the database that the cone copy
started from.

The bench opens its cases in ``tests/cases`` below the project's root,
where the three generation cases do not exist until the bench patch is
applied there. The ECO's design file therefore names them by a path into
the copy (``+test=../../build/eco/src/tests/cases/generation_update,...``),
which ties it to the default build folder.
