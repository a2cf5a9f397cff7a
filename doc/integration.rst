.. ==========================================================================
.. integration.rst
.. Integration notes for Hagfish-STW
.. ==========================================================================

=============================
Hagfish-STW integration notes
=============================

1 Design
========

Hagfish-STW (``hagfish_stw``) is one hard block of about 796 x 227 um that
abuts the parser on its north edge and the host interface on its south
edge. It holds four copies of the partition ``stw_walker``. The ports,
registers and ordering rules are given in doc/interface.rst and the
function in doc/specification.rst. This note lists what the chip needs to
connect and constrain the block.

2 Connections
=============

The connections that the block leaves to the chip are listed in the
following table.

=================== ==========================================================
Item                Connection
=================== ==========================================================
AXI4 ARLEN          Tied to 0 (one beat)
AXI4 ARSIZE         Tied to 6 (64 bytes)
AXI4 ARBURST        Tied to INCR
AXI4 RLAST          Not read by the block
``axi_rdata``       Bits 511:385 are not read, because the entry format
                    ignores them
``scan_en``         0 in functional mode
``test_mode``       0 in functional mode
``rst_n``           Low for at least 8 ``clk`` cycles with the clock running
``apb_rst_n``       Low for at least 4 ``apb_clk`` cycles with the clock
                    running
=================== ==========================================================

3 Timing budgets
================

3.1 Top-level ports
-------------------

The budgets of the block's ports are the specification's and are listed in
the following table. Delays count from the mean clock arrival at the
block's port registers.

=============== ============ ============= =================================
Ports           Clock        Input, output Note
=============== ============ ============= =================================
``lookup_*``    ``clk``      400 ps        North edge, to the parser
``result_*``    ``clk``      400 ps        North edge, to the parser
``axi_*``       ``clk``      500 ps        South edge, to the host interface
``apb_p*``      ``apb_clk``  5 ns          West end
=============== ============ ============= =================================

Every crossing between ``apb_clk`` and ``clk`` is bounded to one core
period (1.0 ns) by ``set_max_delay -ignore_clock_latency``.

3.2 Partition ports
-------------------

Every interface between the top and a walker is registered on both sides,
and the top carries it across up to about 300 um of spine with repeaters.
Delays count from the mean clock arrival over the walker's 13,884
registers, as in the walker's SDC and in ``scripts/check_flat_timing.py``.
A BUFx4_ASAP7_75t_L drives every input, ``clk`` included, and every output
carries 4 fF.

Each budget is the worst top-side figure of its port group in flat timing
on runs 87 and 90 (run 91), over the four walkers, both modes and both
corners, with a margin of 20 ps, rounded outwards to 10 ps. The margin
covers the top's clock tree, which was balanced on the previous walker's
views, and the repairs still open at both levels. The walker's share is
taken from its sign-off of run 87. Where that share cannot take the
figure, the budget is the walker's own limit, rounded to 10 ps in its
favour, and the difference is left to the top.

Ports are grouped by what they reach. A valid that ends at a port clock
gate of the walker is a group of its own, because the gate clocks 140 to
270 ps before the register mean and its setup is 51 to 71 ps, so the same
budget leaves it far less time than the data beside it. The outputs that
end at a spine clock gate of the top are separated for the same reason.
The scan ports pass from the top's test pins to the walkers without a
register, so their top side includes the top's own 500 ps port budget.

The setup budgets are listed in the following table. The top side is the
latest arrival at the walker's first cell (inputs), or the outside delay
from the setup required time at the walker's output driver (outputs). The
walker share is its pin-to-register delay plus setup, the 30 ps
uncertainty and the capture clock's offset from the mean (inputs), or the
launch clock's offset, clock to output and the path to the pin plus the
uncertainty (outputs). Walker slack is what the walker's timing sign-off
on run 87 gives with these budgets.

================ ================================== ============ ====== ====== ====== ====== ======
Group            Ports                              Endpoint     Top    Margin Budget Walker Walker
                                                                 side                 share  slack
================ ================================== ============ ====== ====== ====== ====== ======
Dispatch valid   ``dispatch_valid``                 Walker gate   459.4   20.6    480  410.2   74.3
Dispatch data    ``dispatch_key``, ``_tag``,        Walker        580.2   29.8    610  228.8  125.7
                 ``_table``                         registers
Fill valid       ``fill_valid``                     Walker gate   389.8   20.2    410  537.5   17.0
Fill data        ``fill_data``, ``fill_id``,        Walker        589.8   20.2    610  281.8   72.7
                 ``fill_error``                     registers
Config valid     ``config_valid``                   Walker gate   562.1   27.9    590  373.0    1.5
Config data      ``config_command``, ``_index``,    Walker        633.0   27.0    660  215.9   88.6
                 ``_data``                          registers
Credits          ``retire_credit``,                 Walker        366.9   23.1    390  273.1  301.4
                 ``fetch_credit``                   registers
Reset            ``rst_n``                          Walker        424.7   25.3    450  204.8  309.7
                                                    register
Scan in          ``scan_in``                        Scan flops    734.7    5.3    740  220.2    4.3
Dispatch credit  ``dispatch_credit``                Top register  475.7    4.3    480  515.0    0.5
Retire valid     ``retire_valid``                   Top gate      543.4   16.6    560  434.6    0.9
Retire data      ``retire_tag``, ``retire_action``  Top           418.4   21.6    440  414.1  141.4
                                                    registers
Fetch valid      ``fetch_valid``                    Top gate      598.3   21.7    620  351.3   24.2
Fetch data       ``fetch_id``, ``fetch_addr``       Top           442.0   28.0    470  390.3  135.2
                                                    registers
Config status    ``config_done``, ``config_ready``  Top           626.4   23.6    650  340.7    4.8
                                                    registers
Scan out         ``scan_out``                       Top test pin  658.7   21.3    680  236.2   79.3
================ ================================== ============ ====== ====== ====== ====== ======

The walker's timing counts a budget from the clock arrival at one
reference register near the mean, late for setup and early for hold, which
is 35.5 ps from the mean at the slow corner and 22.3 ps at the fast corner.
This costs every input that much of its slack. It would give every output
the same time back, so the walker's SDC widens each output delay by 40 ps
beyond its budget, and an output's walker slack is 4.5 ps less than its
share allows. The scan budgets of the shift mode follow in the same way, at
most 4.25 ns in and 4.13 ns out (4,228.1 and 4,101.4 ps measured) and at
least 40 ps in and 70 ps out.

The hold budgets are listed in the following table. The top side is the
earliest arrival at the top's last driver before the walker (inputs), or
the outside delay from the latest hold required time at the top's first
cell (outputs), over both corners. The first cell column gives the earliest
arrival at the walker's first cell, or the outside delay at the walker's
output driver. The walker limit is the lowest budget that its sign-off of
run 87 meets at every corner.

================ ====== ====== ====== ====== ====== ======
Group            Top    First  Margin Budget Walker Walker
                 side   cell                 limit  slack
================ ====== ====== ====== ====== ====== ======
Dispatch valid     17.4   71.8    7.4     10    2.2    7.8
Dispatch data     -20.1   65.4  -40.1     20   17.1    2.9
Fill valid        -49.0   55.6  -19.0    -30  -31.2    1.2
Fill data         -48.7   11.4  -88.7     40   35.3    4.7
Config valid       23.5  194.6   23.5      0   -9.1    9.1
Config data       -18.7   55.7  -48.7     30   21.7    8.3
Credits           -33.5   44.4  -23.5    -10  -13.5    3.5
Reset              40.2  131.8   20.2     20    8.6   11.4
Scan in           -19.8   16.3  -59.8     40   39.1    0.9
Dispatch credit   163.3  165.1   23.3    140 -147.1  287.1
Retire valid       96.4  165.2   26.4     70 -133.8  203.8
Retire data       -56.0  -30.3  -46.0    -10  -16.4    6.4
Fetch valid       141.3  141.6   21.3    120  -92.5  212.5
Fetch data         73.4   81.3   23.4     50  -64.9  114.9
Config status     144.0  167.0   24.0    120  -69.1  189.1
Scan out           56.0   86.7   26.0     30   23.0    7.0
================ ====== ====== ====== ====== ====== ======

The hold budgets rest on the walker's own hold slack of run 87 wherever the
top's earliest figure, less the margin, lies below what the walker meets.
This is the case for eight groups, and there the budgets leave the walker
0.9 to 8.3 ps. The top's figure is taken at its last driver, because a
hierarchical pin has no timing node, so it leaves out the last net, which
takes up to 250 ps at the fast corner. Measured at the walker's first cell,
only fill data and scan in among the inputs arrive before their budgets,
and the flat hold slack of the interface paths is at least +54.4 ps
(``fill_data[168]`` of ``u_walker3``). The retire data figure comes from
the slow corner, where the walker keeps 82.4 ps at the budget, while the
walker's limit comes from the fast corner, because one budget serves both
corners.

What the top must change is listed in the following table, for the groups
where the budget does not keep the full margin or where the flat path
fails.

================ ===============================================================
Group            Change at the top
================ ===============================================================
Config valid     The budget fits the walker's own timing with 1.5 ps, but the
                 flat path to the config port's gate misses by 31.6 ps in
                 ``u_walker2`` and ``u_walker3``. Behind the top's 157 ps last
                 net the walker's input cells take 243.4 ps, against 147.0 ps
                 behind a BUFx4. The top must take at least 52 ps out of this
                 path, with a repeater in the spine channel near the walker's
                 pin, which also sharpens the edge, or with a register near the
                 walker, which adds a cycle to the broadcast.
Dispatch credit  The walker needs 515.0 ps, so the top keeps 4.3 ps of margin.
                 It must take 16 ps out of the path to the dispatcher's
                 register (354.2 ps of top cells for ``u_walker3``), with a
                 repeater in the spine channel or a register near the walker.
Retire valid     The top keeps 16.6 ps of margin and must take 3.4 ps out of
                 the path to its spine gate.
Fill data        124 of the 1,540 fill inputs of the four walkers reach the
                 walker's first cell before 40 ps at the fast corner in the
                 shift mode, and 30 in the functional mode (11.4 ps at worst).
                 The latest of them arrives 277.9 ps after the mean at the
                 slow corner, so the top can add about 50 ps of hold delay on
                 these inputs alone without touching setup.
Scan in          The top keeps 5.3 ps of setup margin, and 15 of the 32 scan
                 inputs of the four walkers reach the walker's first cell
                 before the 40 ps hold budget (16.3 ps at worst). No delay
                 split worked while the functional mode timed setup from the
                 scan inputs (718.4 ps of window against 705.2 ps). That
                 check is false, because ``scan_en`` is held at 0 in the mode
                 and no scan flop takes SI, so the top's functional SDC now
                 sets a setup-only false path from the scan inputs. Setup is
                 timed in the shift mode at 100 MHz, and the hold check
                 stays, so the top's hold repair can add the delay. The
                 walker's SDC sets the same setup-only false path from its
                 own scan inputs, because its flow left the chains' first
                 flops at -14.7 ps of hold with no room for a hold buffer.
================ ===============================================================

Every walker input also has a transition bound of 200 ps at its pin, which
the top's last nets must meet. The walker's sign-off drives each input with
a BUFx4, whose edge is far faster, so the bound is carried by the views. The
slow and typical views are written with a 200 ps transition at every data
input, which adds 26 to 70 ps (56 ps on average) to their setup figures, and
every input pin of the views but ``clk`` carries it as ``max_transition``,
which the top's repair and slew check hold the last nets to. The fast view
keeps ideal edges, since hold closes at the fast corner and a slower edge
would relax it. Without the bound, the top's last nets delivered edges of
up to 960 ps into the walkers' first cells, which the views did not see.

The budgets stand in ``signoff/stw_walker.toml`` and in the walker's SDC.
With them, flat timing on runs 87 and 90 misses no setup budget, and the
walker's timing sign-off on run 87 meets every port budget at every corner.
The hold budgets are missed at 4,283 port figures over the four sessions,
all in the groups of the hold table with a negative margin.

4 Views
=======

The walker's abstract and timing views for the top are written from the
walker's placed database by ``make walker-views``, one corner in each
session, from an SDC without a driving cell on the clock. Until the
walker's clock tree exists the views give an ideal clock at its pin, so
timing across the boundary is an estimate. The top's clock tree and global
route read views written the same way from the walker's clock tree on
placement estimates (``make walker-views-cts``), which carry the walker's
mean register arrival. The top's later stages and its sign-off read the
routed walker's views (``make walker-views-final``). The views that the
chip takes are listed in section 5.

5 Hand-off views
================

The chip takes the block's views from ``make handoff``, which collects them
from the finished builds and runs no flow stage. Only the walker's abstract
and Liberty are written, from the final walker databases, when they are
missing or older than their database. The frozen design goes to ``build/handoff/frozen`` and
the generation compare ECO (eco/README.rst) to ``build/handoff/eco``. Each
folder holds a ``MANIFEST`` with the size in bytes and the SHA-256 of every
file, and the target fails with the name of any input that is missing.

The files of both folders and the builds that write them are listed in the
following table. Top and Walker are the ``6_final`` files of
``make top-final`` and ``make walker-final``, and Walker views are those of
``make walker-views-final``. ECO walker is the ECO stage's build in
``build/eco/stw_walker``. Hand-off is ``make handoff`` itself, which writes
the ECO walker's views and the swapped top GDS to
``build/handoff/views-eco``.

========================= ================== ============ ====================
File                      View               Frozen       ECO
========================= ================== ============ ====================
``hagfish_stw.gds``       Top layout, with   Top          Hand-off, from the
                          the walkers                     frozen top and the
                                                          ECO walker
``stw_walker.gds``        Walker layout      Walker       ECO walker
``stw_walker.lef``        Walker abstract    Walker views Hand-off, from the
                                                          ECO walker
``stw_walker_CORNER.lib`` Walker timing at   Walker views Hand-off, from the
                          the slow, fast and              ECO walker
                          typ corners
``hagfish_stw.v``         Top netlist        Top          Top, frozen
``stw_walker.v``          Walker netlist     Walker       ECO walker
``hagfish_stw.spef``      Top parasitics     Top          Top, frozen
``stw_walker.spef``       Walker parasitics  Walker       ECO walker
``LEVEL_MODE.sdc``        Constraints of     Repository   ECO source copy
                          each level in the
                          func and shift
                          modes
``*.patch``               ECO patches of the Not included Repository
                          RTL, documents and
                          bench
``stw_walker.odb``        Final ECO walker   Not included ECO walker
                          database
========================= ================== ============ ====================

Each SPEF is the one that the final report of its level extracts with the
kit's single set of extraction rules, and it serves the slow, fast and
typical corners alike. Sign-off also uses one set of rules for the three
corners. On the current build, ``flow/common/extract.tcl`` run on each
final database gives the same file apart from its date line. The walker's abstract and Liberty are written as in section 4,
one corner in each session, but from the final database with its SPEF and
propagated clock tree.

The ECO changes the walker alone. Its abstract must equal the frozen one
byte for byte, or the target fails, because the top was placed and routed
on the frozen abstract. The top's netlist and SPEF are therefore the frozen
ones, and its constraints come unchanged from the ECO's source copy. The
top's GDS holds the walker's layout, so the ECO folder's top GDS is the
frozen one with the walker cell and every cell below it replaced from the
ECO walker's GDS (``flow/hagfish_stw/swap_walker.py``). The top has not
been timed on the ECO walker's Liberty.

Note that the frozen top's GDS holds the shapes of the kit cells that the
walker uses twice (167 of its 255 cells on the current build), because the
flow's merge adds the walker's copy of each cell to the top's own. The
swapped GDS holds them once. With the frozen walker swapped in, it holds
the same set of shapes as the frozen top's GDS and is 1,536,490 bytes
smaller.

6 Power
=======

The walker's grid ends on its M5 straps, which are its supply pins. Pins
start 38.88 um from the spine edge, so the top lands its via stacks
outside the band where its M6 buses cross the walker. The top's grid is
an M8 and M9 mesh. The static drop is shared as 0.5% inside each walker
and 2.5% at the top.
