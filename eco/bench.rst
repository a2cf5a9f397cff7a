.. ==========================================================================
.. bench.rst
.. Bench and cases for the generation compare
.. ==========================================================================

=======================================
Generation compare: bench and cases
=======================================

1 Design
========

The generation compare makes a cached entry count only when its stored
generation equals the generation that the step read from the table's
descriptor. The bench side of the change is delivered as
``eco/bench.patch``, which applies to main with ``patch -p1 -F0`` at the
root of the repository. It was first made against ec3da98 and was made
again on the bench case ``configrate`` of commit 73442a2 and on the cases
``cachedinvalid`` and ``joinstall`` of commit aac5d4d, with the same
content apart from those cases. The frozen model, testbench, cases and
configuration on this branch are left as they are, so the frozen design is
still tested as frozen until the patch is applied together with the RTL
change.

The patch touches the files listed in the following table.

============================= ==================================================
File                          Change
============================= ==================================================
``model/stw_model.py``        Generation compare behind the switch
                              ``compare_generation``, off by default, in
                              ``EntryCache``, ``serial_reads``, the new
                              ``LineBuffers`` and ``outcomes_across_update``
``model/gen_cases.py``        Three new cases, written with the switch on. The
                              sixteen case files of main come out byte for
                              byte as before.
``tests/test_model.py``       Nine tests of the new rules (class
                              ``GenerationTest``)
``tests/cases/``              ``generation_update.txt``,
                              ``generation_order.txt`` and
                              ``generation_edges.txt``, generated
``tb/stw_tb.sv``              Line latencies, host memory and error events, a
                              judged rate window
``tb/stw_tb_host.sv``         Latency chosen per line, cleared with the host
                              memory
``design.json``               Bench run list (section 4)
``designs/stw_walker.json``   Bench run list (section 4)
============================= ==================================================

2 Cases
=======

Each case is one file in ``tests/cases/``. Host memory changes in the
middle of traffic, and the descriptor write that moves the table to its
next generation follows. A lookup accepted after that APB write has ended
must return the newest outcome. A walk that surely waits on a line of the
old generation must finish with that line. Any other lookup may return the
old outcome, the new one or a mix of the two. The cases are listed in the
following table.

================== ================================================ ===========
Case (lookups)     Checks                                           Frozen RTL
================== ================================================ ===========
generation_update  Four tables are rewritten and moved on, one per  Fails in
(2,049)            phase, under four host and result settings.      update_24
                   Cached hits, misses that join in two partitions,
                   and a busy flow whose old reads take 500 cycles
                   are in flight at each change. Every line of the
                   changed table is read again, changed or not.
                   Lines of the four other tables are never read
                   again, so they keep hitting.
generation_order   Table 40 has one bucket, and every four-table    Fails in
(3,547)            chain passes through it. Generation 6 sends one  change_twice
                   read per partition that takes 1,200 cycles.
                   Generation 7 follows while those are out, and
                   its reads take 20 cycles, so the newer line
                   lands first. Walks accepted inside
                   generation 6 must return the middle version.
                   Once both lines have landed, 2,000 cycles of the
                   chains must reach 1,000 lookups per 1,000 cycles
                   with no host read at all.
generation_edges   A table moves on after A B A in one set, and its Fails in
(1,797)            refill must replace A's own way, so B is read    same_way_bump
                   0 times. Walks wait 600 cycles on an old line
                   while the table moves on. The old line's reads
                   end in error after the change. A flush starts,
                   lines are read again, and the table then
                   changes. The old generation comes back after a
                   whole flush.
================== ================================================ ===========

3 Testbench additions
=====================

The case file format gains the records, events and settings listed in the
following table. The format is described at the top of
``model/gen_cases.py``.

================================= ===========================================
Item                              Meaning
================================= ===========================================
``Y line count latency``          The next count reads of the line take the
                                  given latency, without jitter, so a case
                                  chooses the order in which two reads of one
                                  line return
``T index line line entry``       Host memory line written in traffic
``T index errors line count``     Error count of a line replaced in traffic
``S measure 3``                   Lookups per 1,000 cycles in the window,
                                  printed without a figure
``S rate_min value``              Rate that the window must reach
================================= ===========================================

Runs that name several case files use the testbench's own mechanism
(``+test=flush,flushstall``). Each later file starts after a core reset that
also empties the host memory, and the line latencies are cleared with it.
Phase numbers, and the seeds derived from them, continue across the files
of a run. ``generation_order`` and ``generation_edges`` therefore run with
other random streams than in a run of their own, and both were also run
alone (section 5).

4 Bench runs
============

Sign-off allows twelve bench runs, and the frozen bench uses all twelve,
with ``config`` and ``configrate`` already in one run and ``flush`` and
``flushstall`` in another.
``+test=corereset`` and ``+test=apbreset`` therefore share one run
(``+test=corereset,apbreset``). The three new cases share the twelfth
(``+test=generation_update,generation_order,generation_edges``). The same
list is set in ``design.json`` and ``designs/stw_walker.json``, and the
ECO's ``designs/stw_walker_eco.json`` and ``designs/hagfish_stw_eco.json``
name the same runs, with the generation cases by their path into the
patched copy.

5 Results
=========

5.1 Frozen RTL
--------------

The patch was applied with ``patch -p1 -F0`` to a scratch copy of ec3da98
without the RTL change, and ``signoff run signoff/hagfish_stw.toml --only
design,bench -j 3`` was run there. It gives the results listed in the
following table. The walker's configuration was not run on the frozen RTL.

==================================== ========================================
Check or run                         Result
==================================== ========================================
design                               Pass, 14 of 14
The ten runs of main kept as they    Pass. Workload figures unchanged (1,000
were                                 lookups per 1,000 cycles, 18 cycles per
                                     hit lookup, 9 per step, 29.1 host reads
                                     per latency in the miss-bound case)
``+test=corereset,apbreset``         Pass
New generation run                   Fail, in ``update_24``
==================================== ========================================

``generation_update`` runs first, with the seeds of a run of its own.
``generation_order`` and ``generation_edges`` were run alone on the frozen
RTL, with the bench that this sign-off run had built. Each case stops at
its first failure, as listed in the following table.

================== ==========================================================
Case               First failure on the frozen RTL
================== ==========================================================
generation_update  Tag 0193, a flow on an empty bucket of table 24, accepted
                   after the write of generation 2 had ended, returned the
                   miss action of its stale cached line instead of the new
                   entry's action.
generation_order   Tag 0146, the owner of table 40's line accepted inside
                   generation 6, returned the first version's action from
                   the stale cached line. The frozen walker never reads the
                   line again.
generation_edges   In ``same_way_bump`` A's line was read 0 times in every
                   set, against 4 due, because the stale way still hit.
================== ==========================================================

The later parts of ``generation_edges`` were judged one at a time on 9fd4033
with the earlier patch, in scratch variants that accept any outcome in the
other parts. Those variants are not committed and were not run again. On
the frozen RTL, lookups accepted after the write joined the old read and
returned its old entry (``wait_change``) or its host read error action
(``error_change``), and lines read after the flush started but before the
change stayed cached (``flush_change``). ``flush_reuse`` was not judged
alone, because on the frozen RTL it starts from the stale lines that
``flush_change`` leaves.

5.2 Checks seen to fail
-----------------------

The rate judgement failed on a scratch copy of ``generation_order`` whose
steady phase was offered at a gap of one lookup. The window took 1,000
lookups in 2,000 cycles, and the bench stopped with the following line.

.. code-block:: text

   BENCH FAIL in phase steady: 500 lookups per 1000 cycles in the window, at least 1000 due

The nine model tests were run with the earlier patch on scratch copies of
the model with one fault each, and this patch carries the model and its
tests unchanged. With the switch ignored, 6 of them failed. With the
refill taking the LRU way instead of the same tag's way, 3 failed. With
``outcomes_across_update`` ignoring the compare, 1 failed.

5.3 With the RTL change
-----------------------

``make eco-source`` was run in a checkout of ec3da98 with this patch. It
applied ``eco/rtl.patch`` (SHA-256 beginning 250597dbb08c),
``eco/doc.patch`` and this patch to ``build/eco/src`` without offset or
fuzz. ``python3 tests/test_model.py`` passed there, 33 tests. ``signoff
run --only lock,design,bench -j 3`` was then run from the checkout with
``signoff/stw_walker_eco.toml`` and ``signoff/hagfish_stw_eco.toml``. The
results are listed in the following table.

==================================== ========================================
Check or run                         Result
==================================== ========================================
lock                                 Not applicable, no lock to compare
design, top and walker               Pass, 14 of 14 at each level
bench, top                           Pass, 16 of 16, all twelve runs
bench, walker                        Pass, 15 of 15, all twelve runs
Workload figures                     1,000 lookups per 1,000 cycles, 18
                                     cycles per hit lookup, 9 per step, 29.1
                                     host reads per latency (291 tenths)
New generation run                   Pass, in 0.77 s of wall time against
                                     the bench's limit of 40 s
==================================== ========================================

Main's own configuration (``signoff/hagfish_stw.toml``) gave the same
design and bench results on the same checkout, with the same figures. Each
generation case also passed when run alone with the top-level bench of the
ECO run.

The generation run gives the following figures.

* ``generation_update``: each update phase read the changed table's lines
  again (95 to 99 host reads), and lines of the other tables were not read.
* ``generation_order``: ``change_twice`` made 8 reads of the shared line.
  The steady phase then took 2,000 lookups in its 2,000-cycle window
  (1,000 per 1,000 cycles) with no host read. With the earlier patch on
  9fd4033, a scratch copy of the bench that printed each read showed the
  generation 6 reads landing after the generation 7 reads. The read times
  were not printed again.
* ``generation_edges``: ``same_way_bump`` read A's line 4 times in each of
  the 24 sets (96 reads) and B's not at all. ``wait_change`` and
  ``error_change`` each made 8 reads of their line.

Coverage, mutants and gate-level simulation were not run, and no fault was
put back into the RTL change to see the new cases fail on it.

5.4 On five queue credits
-------------------------

``make eco-source`` was run again on commit 8819107, whose walker has five
new-walk queue entries and credits, with the patch made again on the case
``configrate``. All three patches applied without offset or fuzz. ``signoff
run signoff/stw_walker_eco.toml --only lock,design,bench -j 3`` then
passed, the bench with 15 of 15 items, ``config,configrate`` included. The
workload figures were 1,000 lookups per 1,000 cycles, 18 cycles per hit
lookup and 9 per step, and the miss-bound figure 28.6 host reads per
latency (286 tenths), as on the frozen walker. The top's ECO configuration
was not run on that commit.

6 Assumptions
=============

The rules leave some outcomes open, and the cases accept either of them.

* A descriptor write may take effect in the cycle that a step reads the
  descriptor, or one later. A lookup accepted while the APB write is in
  flight may therefore return the old, the new or a mixed outcome.
* A step that reads the old generation may take a line read before or
  after host memory changed, because the host takes a line's contents at
  the address transfer.
* A walk whose outcome is strict was accepted at least ten lookups ahead of
  the events, or, in ``generation_order``, at least 50 lookups after the
  first write ended and ten before the second started. Each APB write in
  traffic took 67 to 80 cycles on the frozen RTL.
* Exact read counts rest on round-robin dispatch, as in the frozen cases.
  Lookups are offered in batches of four, or an odd number of flows is
  looked up over four passes or more.

5.5 On the blocked walk retry
-----------------------------

The bench and document patches were made again on commit 1aac62e, whose
bench has the miss-bound case's least-figure setting and whose
specification has the picker's fifth item. ``make eco-source`` then
applied all three patches without offset or fuzz, and ``signoff run
signoff/stw_walker_eco.toml --only lock,design,bench -j 3`` passed (3
checks), with the miss-bound figure 29.5 host reads per latency (295
tenths), as on the frozen walker.

5.6 On the staging register case
--------------------------------

Commit f16b8e0 added lines to the generator's ``corereset`` case, which
moved two of the bench patch's hunks in ``model/gen_cases.py`` by 8 lines.
The bench patch was made again on that commit with the same content.
Applied there, its generator writes every case file of main byte for byte
as before, ``corereset`` included. ``make eco-source`` then applied all
three patches without offset or fuzz, and ``signoff run
signoff/stw_walker_eco.toml --only lock,design,bench -j 3`` passed (3
checks, 15 of 15 bench items).

5.7 On the missorder case and the round-robin picker
----------------------------------------------------

Commit 82cebd8 added the bench case ``missorder``, the phase setting
``max_wait`` and two lines of the generator's header, and commit 4c9db72
added two walker files to the source lists, so the bench patch no longer
applied exactly. The doc patch moved by three lines with section 3.3 of
the specification. Both were made again on commit cc135d8 with the same
content, and the bench patch once more on commit a57b28c, whose two new
``missbound`` phases moved its last two generator hunks by 20 lines. Applied there, the bench patch's generator writes every case file
of main byte for byte, ``missorder`` included. ``make eco-source`` then
applied all three patches without offset or fuzz, and ``signoff run
signoff/stw_walker_eco.toml --only lock,design,bench -j 3`` passed all
three checks, the bench with 15 of 15 items, ``missbound,missorder``
among them.
