# Hagfish-STW

Hagfish-STW is the steering table walker of a 400G SmartNIC. For each
packet the parser sends one parsed header vector, and the block returns a
128-bit steering action found by walking up to eight chained hash tables
of 64-byte entries in host memory. Each of the four walker partitions
(`stw_walker`, placed four times in the top level `hagfish_stw`) keeps 64
walks in flight and caches 256 entries, and host reads leave on an AXI4
read port. The design is built in the ASAP7 kit for a 1.0 GHz core clock.

![Routed top level (run 125, on the RTL before the queue change): the four walkers in mirrored pairs at the ends, the top's logic in the centre column, buses on M6 along the spine](runs/images/hagfish_stw_routed_run125.png)

## Targets and measured results

The targets are the specification's. The RTL is that of commit 8c9803c
(five new-walk queue credits for each walker). The walker's layout figures
come from run 129 (record 31): the walker built by `make walker-final`
with the flow of commit 3c87aa1 and taken through the whole sign-off
command. It is not signed off: 26 checks pass, and the slack check fails
on 13 tag compare paths (setup -43.3 ps) and two hold figures of about 1
ps. The corridor change of commit 3a09136, which the current flow holds,
takes those paths to +4.9 ps at global route (run 131), whose detailed
route was stopped at 4 violations at the key macro's corner. The top has no detailed route on this RTL. Its
last global route (run 130, on run 129's walker views, commit 8819107's
top flow) ends at -53.5 ps of setup, and its last routed and timed layout
is run 125 (record 30), on the RTL before the queue change, whose figures
the table gives where no later one exists. Flat timing was not run on
this RTL. The top's bench, mutant and coverage figures come from the
sign-off command's function checks on the current RTL, run by CI.
The SRAMs have typical-only views derated by 10%, so every timing and
power figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups with every entry cached, four-table chains | at least 1000 per 1000 cycles | 1000, and 1000 in each of the 200 windows after a descriptor or miss action write | bench `+test=workload`, `+test=config,configrate` |
| One-table lookup that hits, port to port | at most 22 cycles | 18 | bench `+test=workload` |
| One walk step on a cache hit | at most 10 cycles | 9 | bench `+test=workload` |
| Miss-bound host reads per host latency | 4 x `MSHR_COUNT` = 32 | 29.5, missed: in steady state at L = 100 a read slot is held 7 cycles longer than L, and a freed slot waits about 1.5 cycles for the next step that misses (specification 14.3) | bench `+test=missbound` |
| Setup, both modes, every corner | no negative slack | walker -43.3 ps at 13 tag compare endpoints (run 129), -1.1 ps at global route with the corridor change (run 131); top -53.5 ps at global route (run 130), +5.7 ps routed on the earlier RTL (run 125); flat timing not run on this RTL (-178.1 ps on the earlier one, run 128, traced in record 31) | runs 129, 131, 130, 125 and 128 |
| Hold, removal, both modes | no negative slack | walker -1.0 ps at one scan input and -0.7 ps at three retire outputs (run 129); top +3.9 ps at global route (run 130), and routed on the earlier RTL -3.7 ps (3 endpoints, scan inputs into the walkers) and removal -4.3 ps (core reset synchronizer, run 125) | runs 129, 130 and 125 |
| Slew, capacitance and fanout | within the kit's limits | walker none at any corner (run 129); top on the earlier RTL 25 pins over the slew limit at the slow corner, 34 at the typical and 41 at the fast (run 125) | runs 129 and 125 |
| Port register clock skew, every corner | within 50 ps of the mean register clock (sign-off limit) | walker 45.9 ps at the slow corner (run 129); top 47.6 ps at the slow corner on the earlier RTL (run 125) | runs 129 and 125 |
| SLVT share of cells | at most 28% | walker 8.6% (4,386 of 50,996), top 6.5% (3,002 of 46,525, run 125) | runs 129 and 125 |
| Walker starting utilization | 54% | 54% | run 80 |
| Plain channels between partitions | at most 12 um | 11.88 um | run 18 |
| Static IR drop, walker share | at most 0.5% | 0.498% VDD, 0.307% VSS | run 129 |
| Static IR drop, top share | at most 2.5% | 1.42% VDD at u_walker3, 1.38% VSS (run 125); with the walker's, 2.01% and 1.92% of 3% (run 90) | runs 125 and 90 |
| Detailed route, DRC and LVS | no violation | walker: 0 violations after the router's 17th iteration, routing, DRC and LVS pass (run 129); top: 0 router violations on the earlier RTL (run 125), DRC and LVS not run on it (run 94, before the mends: LVS pass, DRC clean in 368 of 1,840 windows on run 90) | runs 129, 125, 93 and 94 |
| Walker cells | 24,000 estimated (limit 48,000 x 1.5 synthesized) | 41,701 synthesized, 50,996 placed (run 129) | runs 129 and 131 |
| Top cells | 16,000 estimated (limit 32,000 x 1.5 synthesized) | 33,142 synthesized (Yosys, run 81), 46,525 placed (run 125) | runs 81 and 125 |
| Mutants caught, walker and top | 26 of 30, 14 of 20 | 27 of 30, and 19 of 20 on the control signals (walker); 29 of 30, and 15 of 20 on the control signals (top) | run 129, and CI on 3a09136 (top) |
| Coverage of lines and branches | 90% | walker 100% and 99.3%, top 99.4% and 98.9% | run 129, and CI on 3a09136 (top) |
| CI time | 20 minutes | 13 min 42 s on a clean clone of e108a5d with an empty HOME; 18 min 33 s on 3a09136 beside a detailed route at 12 threads | `.ci/run` |

## RTL freeze

The RTL is frozen at commit 054c23b. At freeze `MSHR_COUNT` is 8,
synthesis gives 40,906 cells for the walker and 32,752 for the top, and
the outline is 278.856 x 107.46 um for the walker and 795.96 x 227.34 um
for the die (derivation in section 14.5 of
[doc/specification.rst](doc/specification.rst)). A later RTL change needs
a reason from a report, a review finding or a failing test.

One change followed, at commit 7c19ef2. Sign-off's `rtl` check pairs
registers by name, and synthesis had widened the MSHR waiter array and
merged two duplicate registers, so the check reported 14 registers and
the `dispatch_credit` output as different (run 60). The waiter array is
now packed and the duplicates (`kept_q`, `dispatch_credit_q`) are gone.
The walker now synthesizes to 40,630 cells, and the `rtl` check passes on
its final netlist (run 74).

Three changes followed the layout of record 27, two for failing tests and
one for a timing report.
Commit 27f4467 mends two defects. In `stw_mshr`, a flush waits only for the
line buffers that had not landed when it started, so a MISS or DESC write
after a flush no longer waits on the result port (bench case `flushstall`,
which fails on a55e42d). In `stw_register_file`, the core side takes an
APB request only after it has seen the request low since its own reset, so
the response that the APB side samples holds across a core reset
(`tests/registers/stw_register_reset_tb.sv`, which fails on a55e42d). Commit
2aed38f makes the fill router's line register load in every cycle, which
takes `axi_rvalid` off 385 register enables (setup -26.8 ps at global route
in run 109).

Commit 8c9803c raises `QUEUE_DEPTH` from 4 to 5, the new-walk queue
entries of each walker and the dispatcher's credits for it. A descriptor
or miss action write can leave a walker's free slots three in a row every
12 cycles, and with four credits `lookup_ready` then dropped once in 23 or
24 cycles for as long as the stream lasted. Bench case `configrate`
fails on e861a61, the commit before the change, at its 31st write (961
lookups in its window) and passes on 8c9803c. The deeper queues also admit
more walks when every lookup misses, which lowered the miss-bound figure
from 29.1 to 28.6 (record 31 section 2). The last RTL change of both
levels is 8c9803c.

## Status

Closed: the specification, the interface description and the design review
table (`doc/`); the reference model and the self-checking bench, which
meets the three throughput and latency targets, with coverage and mutants
in CI; the full-size RTL of both levels, frozen, with the two mends of
27f4467, the fill router change of 2aed38f and the five queue credits of
8c9803c; constraints for both modes; `make signoff`, which ran in one
piece from a clean checkout at both levels in both modes on the RTL of
record 19; on the current RTL, 26 of the walker's 28 sign-off checks (run 129: drop, DRC, LVS, equivalence, rtl, gate-level simulation, bench, mutants, coverage, clocks and the rest) and its slew, which no pin breaks at any corner; the top's design, bench,
mutant and coverage checks (CI); and the project's own checks (floorplan
and scan targets, supply sources, SLVT share, scan shift simulation,
four-state reset, flat timing), each seen to fail on a bad input.
On run 129 the walker's SLVT share (8.6%), floorplan and scan targets and scan shift simulation pass. The scan shift simulation also asserts the test control timing
that the walker's flow-only multicycle on `scan_en` and `test_mode`
assumes.

Open, each listed in `signoff/pending` with its figure:

- Walker setup (run 129): -43.3 ps at 13 endpoints, all tag compare
  paths from the tag macro's read data to its write data, whose corridor
  repeaters stood up to 76 um below the tag macro. The corridor change of
  commit 3a09136 takes them to +4.9 ps and the walker to -1.1 ps at
  global route (run 131); that run's detailed route stood at 4
  violations at the key macro's corner from its 14th to its 26th
  iteration and was stopped.
  Hold -1.0 ps at one scan input and output hold -0.7 ps at three retire
  outputs (record 31).
- The top has no detailed route on the current RTL. Its global route on
  the walker views with the 200 ps pin transition bound (run 130) ends at
  setup -53.5 ps (TNS -1,030.8 ps), worst at the north port registers, and
  hold +3.9 ps. On the earlier RTL (run 125, record 30) it was routed to
  GDS and timed by a part of the sign-off command: hold -3.7 ps at 3
  scan-input endpoints, removal -4.3 ps into the core reset synchronizer
  and 25 to 41 slew pins per corner; its DRC, LVS and function checks on
  a layout were not run.
- The top's `levels` check stays open while the walker is open.
- Flat timing was not run on the current RTL. On the earlier one (run
  128) it failed setup by up to 178.1 ps at 94 endpoints. The trace
  (record 31 section 4) found 67 of them on top-to-walker paths whose last
  nets brought edges of up to 960 ps into the walkers' input buffers,
  which the views did not see; the views now carry a 200 ps transition
  bound on every walker input (`flow/stw_walker/abstract.tcl`), which the
  top's repair meets from run 130 on. The other 27 are AXI read data
  inputs, which fail only because flat timing's mean register clock, the
  reference of the port delays, takes in the walkers' registers.
- The RVT XOR and XNOR cells lose a fast-corner arc in the flow's
  two-corner timing (STA-1111), so the flow can read their hold up to 5.8
  ps better than sign-off (record 21 section 8).
- Cell counts are well above the plan's estimates (record 01).
- The late ECO (generation compare): its patches apply exactly to the
  current RTL (`make eco-source`), and its walker bench passes with the
  current cases (`eco/bench.rst` section 5.4). On the RTL before the queue
  change its cones changed 923 of 50,554 instances of run 124 (1.83%) and
  proved equal (run 127, record 30). It has not been laid out on the
  current RTL, and its route, sign-off at both levels, flat timing and
  hand-off views have not been run on it.
- The sign-off command's mutant check stopped once in a CI run of the
  top's function checks (commit b46eb86) with `prlimit: failed to
  execute .../test=config.sh: Text file busy`, before any mutant ran; the
  same checks run again on the same clone passed (record 30). CI has no
  retry, so a repeat of that error fails it.
- The picker takes ready walks from a FIFO, oldest first, ahead of walks
  woken by a landing, while section 3.3 of the specification chooses a
  ready walk round robin over the 64 contexts. While a bench case
  (`joinstall`) was written, woken walks waited behind nine or more walks
  that kept replaying for lack of a result credit. No case checks the
  order, and the difference was not mended.

### Route repair stages not used by the current layout

Two stages add hold and slew buffers and port register clock delays on a
routed database and route the changed nets again: `WALKER_ROUTE_REPAIR=1`
in `flow/walker.mk` and `TOP_ROUTE_REPAIR=1` in `flow/top.mk`, both
through `flow/common/route_eco.tcl` and `flow/common/route_eco_route.tcl`.
Both are off by default, and neither `make signoff` nor CI runs them. The
walker's stage last ran at commit 937bb03 (run 95) and the top's at
commit f290144 (run 100); neither ended with a routed database, since
the incremental route stopped at DRT-1231 (records 25 and 26). The ECO's
route (`flow/eco.mk`) uses the second script with a full route of its own.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `walker/`, `top/`, and `models/` (simulation models of the SRAM macros) |
| `tb/` | Self-checking top-level testbench (`stw_tb`) |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | Generated bench cases, model self-test, four-state reset bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and hooks for each level |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | Project checks: floorplan and scan targets, SLVT share, scan shift, four-state reset, flat timing and its interface paths, the ECO's proof, cell changes and bench figures; `run_tests.sh` and `run_signoff.sh` |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records and layout pictures |
| `eco/` | Patches of the late ECO (generation compare): RTL, documents, bench, and the list of its registers |

## Tools

The build needs the tools of the `chip` machine image: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. Sign-off is
the installed `signoff` command, which the project configures in
`signoff/` and does not modify.

## Use

| Command | Result |
|---|---|
| `make test` | The landing checks, as CI runs them (`.ci/run`) |
| `make walker-place` | Walker synthesis, floorplan and global placement |
| `make top-place` | Top synthesis, floorplan and global placement |
| `make walker-final` | Walker through clock tree, detailed route, threshold voltage ECO, fill and GDS (in run 129, 40 min from synthesis to global route at 8 threads, then 80 min of detailed route at 12 threads, peak 25.7 GB, and 10 min to GDS) |
| `make top-final` | Top through clock tree, detailed route, threshold voltage ECO, fill and GDS on the routed walker's views (the detailed route needs about 40 GB at 10 threads, and nothing large beside it; 1 h 20 min in run 125) |
| `make top-image-routed` | Picture of the final top with its wires |
| `make walker-views-final` | The routed walker's LEF and Liberty for each corner, one corner per session |
| `make walker-image-routed` | Picture of the final walker with its wires |
| `make handoff` | The views for chip integration, frozen and ECO, in `build/handoff/` with a MANIFEST each (section 5 of [doc/integration.rst](doc/integration.rst)) |
| `make signoff` | Both levels to GDS, then the sign-off command and the own checks (4 h 45 min at the pinned 12 and 10 threads, 39 GB at the top's detailed route) |
| `make eco-walker-cones` | The late ECO's patched copy, its synthesis and its cones in the routed walker (`eco/README.rst` section 5) |
| `make eco-walker-final` | The ECO walker routed, swapped, filled and streamed to GDS |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` |

Make `build/` a link to a folder outside the checkout before long runs.
