.. ==========================================================================
.. 12_walker_gatesim.rst
.. Walker sign-off groups run before the routed database
.. ==========================================================================

=====================================================
Run record 12: walker sign-off before its routed view
=====================================================

1 Run
=====

The logic, layout, decks and timing groups and the gate-level simulation
of ``signoff/stw_walker.toml`` were run (run 51) while the walker's
detailed route (run 49) was still in its later iterations, so every check
that reads the final database or GDS stopped on the missing file::

    ERROR slack        0 of 1 items passed, 0 s
            error run: files.odb: there is no file build/stw_walker/results/asap7/stw_walker/base/6_final.odb
    PASS  size         2 of 2 items passed, 47 s
    FAIL  gatesim      0 of 13 items passed, 273 s

Each of those checks is listed in ``signoff/pending``.

2 Gate-level simulation
=======================

The bench on the walker's synthesized netlist (the rest of the design in
RTL) fails every test from the first random start and from the all-ones
start, and passes from the other two random starts::

    fail synth/test=workload: fails from seed1, ones: BENCH FAIL in phase start:
      result 3995 transferred while rst_n is low, after: CHECK FAILED at cycle 0 (500):
      result 3995 transferred while rst_n is low

The bench holds ``rst_n`` low from time zero and counts a transfer at the
first rising clock edge. The top's ``result_valid`` is its output register
gated by the synchronized core reset, and the synchronizer clears
asynchronously on the falling edge of ``rst_n``. With ``rst_n`` low from
time zero the simulator sees no falling edge, so the synchronizer and the
valid register keep their random starting values until the first clock
edge, and the port shows a transfer before it. The same holds on silicon
only if the pin rises before power is good, which the specification does
not allow. The interface description makes the ports low from the first rising edge
at which ``rst_n`` is low, and says nothing of them before any edge, and
the bench's own check of idle ports in reset already starts after three
edges. The result monitor alone applied the reset rule at the first edge
of the simulation. It now counts no transfer at that edge (run 52), and
the bench on the synthesized netlist then passes all 12 runs from every
start::

    OPEN  gatesim      12 of 13 items passed, 199 s
            error final/build: files.odb: there is no file build/stw_walker/results/asap7/stw_walker/base/6_final.odb

The RTL bench of the top passes its 16 runs with the same figures. The
final netlist has not been simulated, since it does not exist yet.
