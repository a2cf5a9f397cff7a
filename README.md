# Hagfish-STW

Hagfish-STW is the steering table walker of a 400G SmartNIC. For each
packet the parser sends one parsed header vector, and the block returns a
128-bit steering action found by walking up to eight chained hash tables
of 64-byte entries in host memory. Each of the four walker partitions
(`stw_walker`, placed four times in the top level `hagfish_stw`) keeps 64
walks in flight and caches 256 entries, and host reads leave on an AXI4
read port. The design is built in the ASAP7 kit for a 1.0 GHz core clock.

![Routed top level (run 125): the four walkers in mirrored pairs at the ends, the top's logic in the centre column, buses on M6 along the spine](runs/images/hagfish_stw_routed_run125.png)

## Targets and measured results

The targets are the specification's. The walker's figures come from run
124 (record 30): the walker built from synthesis on the mended RTL by
`make walker-final` at commit b46eb86 and taken through the whole
sign-off command. It is not signed off: the electrical check (slew) is
open, 26 checks pass, and the clocks check failed on one item alone, its
demand to drop the pending row for port register clock skew, which that
run still carried and which is now gone. The top is not signed off on
the mended RTL. Its layout figures come from run 125 (record 30), the
top built on the mended RTL from its placement on run 124's early views
to GDS on run 124's routed views, at commit b46eb86 and later commits
that changed no flow file, and timed by a part of the sign-off command
(slack, clocks, electrical, drop, routing, parasitics and the rest
listed in record 30); DRC, LVS and the function checks were not run on
it. Its hold and slew are open. The top's bench, mutant and coverage
figures come from the sign-off command's function checks on the current
RTL, run by CI.
The SRAMs have typical-only views derated by 10%, so every timing and
power figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups with every entry cached, four-table chains | at least 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| One-table lookup that hits, port to port | at most 22 cycles | 18 | bench `+test=workload` |
| One walk step on a cache hit | at most 10 cycles | 9 | bench `+test=workload` |
| Miss-bound host reads per host latency | 4 x `MSHR_COUNT` = 32 | 28.6, missed: in steady state at L = 100 a read slot is held 10 cycles longer than L, and a freed slot waits for the next step that misses (specification 14.3) | bench `+test=missbound` |
| Setup, both modes, every corner | no negative slack | walker +5.1 ps (sign-off, extracted); top +5.7 ps; flat across both levels -178.1 ps at 94 endpoints, not traced (runs 125 and 124) | runs 124 and 125 |
| Hold, removal, both modes | no negative slack | walker +2.4 ps; top -3.7 ps (3 endpoints, scan inputs into the walkers) and removal -4.3 ps (2 endpoints, core reset synchronizer); flat -1.7 ps at 5 endpoints | runs 124 and 125 |
| Slew, capacitance and fanout | within the kit's limits | walker: 23 pins over the slew limit at the slow corner, 20 at the typical and 33 at the fast, on three nets (up to 0.348 ns); top: 25 pins over it at the slow corner, 34 at the typical and 41 at the fast (up to 0.363 ns) | runs 124 and 125 |
| Port register clock skew, every corner | within 50 ps of the mean register clock (sign-off limit) | walker 38.3 ps at the slow corner, 35.2 ps at the typical and 32.3 ps at the fast; top 47.6 ps at the slow corner (fill router registers), 46.1 ps at the typical, 45.7 ps at the fast | runs 124 and 125 |
| SLVT share of cells | at most 28% | walker 7.7% (3,888 of 50,546), top 6.5% (3,002 of 46,525) | runs 124 and 125 |
| Walker starting utilization | 54% | 54% | run 80 |
| Plain channels between partitions | at most 12 um | 11.88 um | run 18 |
| Static IR drop, walker share | at most 0.5% | 0.498% VDD at an SRAM clock buffer, 0.299% VSS | run 124 |
| Static IR drop, top share | at most 2.5% | 1.42% VDD at u_walker3, 1.38% VSS (run 125); with the walker's, 2.01% and 1.92% of 3% (run 90) | runs 125 and 90 |
| Detailed route, DRC and LVS | no violation | walker: 0 violations after the router's ninth iteration, routing, DRC and LVS pass (run 124); top: 0 violations after the router's iteration 17 (run 125), routing check pass; DRC and LVS not run on the mended RTL (run 94, before the mends: LVS pass, DRC clean in 368 of 1,840 windows on run 90) | runs 124, 125, 93 and 94 |
| Walker cells | 24,000 estimated (limit 48,000 x 1.5 synthesized) | 40,769 synthesized, 50,546 placed | run 124 |
| Top cells | 16,000 estimated (limit 32,000 x 1.5 synthesized) | 33,142 synthesized (Yosys, run 81), 46,525 placed (run 125) | runs 81 and 125 |
| Mutants caught, walker and top | 26 of 30, 14 of 20 | 27 of 30, and 18 of 20 on the control signals, one more proved equivalent (walker); 29 of 30, and 15 of 20 on the control signals (top) | run 124, and CI on b46eb86 (top) |
| Coverage of lines and branches | 90% | walker 100% and 99.3%, top 99.4% and 98.9% | run 124, and CI on b46eb86 (top) |
| CI time | 20 minutes | at most 14 min on a clean clone of 7220046 with an empty HOME, on the current machine; about 18 min on fe7db34 beside a detailed route at 10 threads | `.ci/run` |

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
in run 109). The walker's last RTL change is 27f4467 and the top's 2aed38f.

## Status

Closed: the specification, the interface description and the design review
table (`doc/`); the reference model and the self-checking bench, which
meets the three throughput and latency targets, with coverage and mutants
in CI; the full-size RTL of both levels, frozen, with the two mends of
27f4467 and the fill router change of 2aed38f; constraints for both
modes; `make signoff`, which ran in one piece from a clean checkout at
both levels in both modes on the RTL of record 19; on the mended RTL, 26
of the walker's 28 sign-off checks (run 124: slack, drop, DRC, LVS,
equivalence, rtl, gate-level simulation, bench, mutants, coverage and the
rest), and its port register clock skew and clock slew, which pass every
item of the clocks check; the top's design, bench, mutant and coverage
checks on the mended RTL (CI); and the project's own checks
(floorplan and scan targets, supply sources, SLVT share, scan shift
simulation, four-state reset, flat timing), each seen to fail on a bad
input. On run 124 the walker's SLVT share, scan shift simulation and
floorplan and scan targets pass. The scan shift simulation also asserts
the test control timing that the walker's flow-only multicycle on
`scan_en` and `test_mode` assumes.

Open, each listed in `signoff/pending` with its figure:

- Walker slew (run 124): 23 pins over the 0.32 ns limit at the slow
  corner, 20 at the typical and 33 at the fast, on three nets: `net7011`
  (42 loads, up to 0.348 ns), `net5570` (97 loads in a box of 35 by 10
  um, up to 0.341 ns) and the output of `u_cache.u_s5_key.q[238]_reg`
  into a corridor repeater (0.347 ns). The wire, not the driver, sets
  these slews, and the flow's global route estimate reads them far lower
  (227.7 ps for `net5570`), inside its 20% margin. A flow-only fanout
  limit of 64 loads would split `net5570` but not the other two, and
  cost 15 ps of setup at global route (run 126), so it was not adopted
  (record 30).
- The top's `levels` check stays open while the walker is open.
- The top on the mended RTL (run 125, record 30): routed to GDS with no
  router violation on run 124's views, and timed by a part of the
  sign-off command. Hold misses by 3.7 ps at 3 endpoints from the scan
  inputs into the walkers' scan inputs, removal by 4.3 ps into the core
  reset synchronizer, and 25 to 41 pins per corner are over the slew
  limit (up to 0.363 ns). Its clocks, drop and routing checks pass; its
  DRC, LVS, function and other checks were not run on this layout.
- Flat timing across both levels (runs 125 and 124): setup -178.1 ps at
  94 endpoints at the slow corner, not traced, with the walkers'
  interface paths down to -82.5 ps (each walker's `fetch_valid` into the
  fetch arbiter); hold -1.7 ps at 5 endpoints; port budgets and boundary
  skew (up to 95.2 ps against 60 ps) missed at 173 figures.
- The RVT XOR and XNOR cells lose a fast-corner arc in the flow's
  two-corner timing (STA-1111), so the flow can read their hold up to 5.8
  ps better than sign-off (record 21 section 8).
- Cell counts are well above the plan's estimates (record 01).
- The late ECO (generation compare): its patches apply exactly to the
  mended RTL (`make eco-source`), and its stage (`flow/eco.mk`) copies
  the new cones into run 124's routed walker, changing 923 of 50,554
  instances (1.83%), and proves the whole walker equal to the patched
  synthesis (run 127, record 30). The cone database has not been routed
  on the mended RTL; on earlier walkers its route did not converge (run
  101, record 26). Its finish, sign-off at both levels
  (`signoff/stw_walker_eco.toml`, `signoff/hagfish_stw_eco.toml`), flat
  timing and hand-off views have not been run on the mended RTL.
- The sign-off command's mutant check stopped once in a CI run of the
  top's function checks (commit b46eb86) with `prlimit: failed to
  execute .../test=config.sh: Text file busy`, before any mutant ran; the
  same checks run again on the same clone passed (record 30). CI has no
  retry, so a repeat of that error fails it.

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
| `make walker-final` | Walker through clock tree, detailed route, threshold voltage ECO, fill and GDS (2 h 8 min from synthesis at 12 threads in run 119, 92 min of it in the detailed route, peak 24.8 GB; 2 h 57 min at 8 threads beside other runs in run 124) |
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
