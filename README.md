# Hagfish-STW

Hagfish-STW is the steering table walker of a 400G SmartNIC. For each
packet the parser sends one parsed header vector, and the block returns a
128-bit steering action found by walking up to eight chained hash tables
of 64-byte entries in host memory. Each of the four walker partitions
(`stw_walker`, placed four times in the top level `hagfish_stw`) keeps 64
walks in flight and caches 256 entries, and host reads leave on an AXI4
read port. The design is built in the ASAP7 kit for a 1.0 GHz core clock.

![Routed top level (run 94): the four walkers in mirrored pairs at the ends, the top's logic in the centre column, buses on M6 along the spine](runs/images/hagfish_stw_routed_run94.png)

## Targets and measured results

The targets are the specification's. The walker's figures come from run
108 (record 27): the walker built from synthesis by `make walker-final`
with the flow of commit 9c6c66a and taken through the whole sign-off
command. The top's come from run 94 (record 25), the top rebuilt on run
87's walker views with the flow of commit 16de22b and timed by a part of
the sign-off command (slack, electrical, clocks, drop, routing, LVS); run
93 checked DRC on run 90's top, which has the same grid. The top's other
checks (bench, mutants, coverage and the rest) come from one `make
signoff` on a clean clone of commit af707ba (run 83, record 19). The top
built again on run 108's walker (run 109) stopped at global route with
setup -30.7 ps and hold -17.9 ps and was not routed. These runs were
started by hand on the stages of `make`, not by one clean `make signoff`.
Neither level is signed off. The walker has hold (-1.5 ps), slew and
drop open. The top has hold, removal, slew, clock slew and the walker's
verdict open. The SRAMs have typical-only views derated by 10%, so every
timing and power figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups with every entry cached, four-table chains | at least 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| One-table lookup that hits, port to port | at most 22 cycles | 18 | bench `+test=workload` |
| One walk step on a cache hit | at most 10 cycles | 9 | bench `+test=workload` |
| Miss-bound host reads per host latency | 4 x `MSHR_COUNT` = 32 | 29.1, missed: in steady state at L = 100 a read slot is held 10 cycles longer than L (specification 14.3) | bench `+test=missbound` |
| Setup, both modes, every corner | no negative slack | walker +5.6 ps, top +6.3 ps (sign-off, extracted); flat across both levels -87.2 ps at 19 endpoints on the top's side (runs 94 and 99) | runs 108, 94 and 102 |
| Hold, removal, both modes | no negative slack | walker -1.5 ps (2 endpoints, a scan path in an MSHR line buffer); top -12.7 ps (11 endpoints, scan inputs into the walkers), removal -4.2 ps (2 endpoints, core reset synchronizer) | runs 108 and 94 |
| Slew, capacitance and fanout | within the kit's limits | walker: 7 pins over the slew limit at the slow corner, none at the typical and fast; top: 23 pins over it at the slow corner (17 in run 90, 99 in run 83) | runs 108 and 94 |
| SLVT share of cells | at most 28% | walker 6.6% (run 108), top 7.6% (run 81) | runs 108 and 81 |
| Walker starting utilization | 54% | 54% | run 80 |
| Plain channels between partitions | at most 12 um | 11.88 um | run 18 |
| Static IR drop, walker share | at most 0.5% | 0.596% VDD at an SRAM clock buffer, 0.341% VSS, with the strap pair of record 24 built (0.58% and 0.53% at the walk state macro in run 99) | run 108 |
| Static IR drop, top share | at most 2.5% | 1.43% VDD; with the walker's, 2.01% and 1.92% of 3% (run 90) | runs 90 and 94 |
| Detailed route, DRC and LVS | no violation | walker: 0 after 7 passes, routing, DRC and LVS pass (run 108); top: 0 violations after the detailed route, routing and LVS pass (run 94), DRC clean in 368 of 1,840 windows on run 90 (2,051 markers in run 83) | runs 108, 93 and 94 |
| Walker cells | 24,000 estimated (limit 48,000 x 1.5 synthesized) | 40,630 synthesized, 47,363 placed | run 108 |
| Top cells | 16,000 estimated (limit 32,000 x 1.5 synthesized) | 33,142 synthesized (Yosys), 44,992 routed | runs 81 and 94 |
| Mutants caught, walker and top | 26 of 30, 14 of 20 | 27 of 30, and 20 of 20 on the control signals (walker); 29 of 30, and 15 of 20 on the control signals (top) | runs 108 and 83 |
| Coverage of lines and branches | 90% | walker 100% and 99.3%, top 99.7% and 99.3% | runs 108 and 83, and CI |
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
in CI; the full-size RTL of both levels, frozen; constraints for both
modes; `make signoff`, which ran in one piece from a clean checkout at
both levels in both modes (record 19); the walker's placement, grid,
DRC, LVS, equivalence, rtl, crossings, structure, macros, power,
gate-level simulation, mutants, coverage, port register skew and
constraint checks, and its clocks (run 108); the top's DRC (run 93), routing and LVS (run 94), and its crossings,
structure, equivalence, macros, power, gate-level simulation, bench,
mutants, coverage and constraint checks (run 83) and its static drop (run
79); and the project's own checks (floorplan and scan targets, supply
sources, SLVT share, scan shift simulation, four-state reset, flat
timing), each seen to fail on a bad input, all passing on both final
databases of record 19 except flat timing; on the later runs flat timing
(run 102, failing), the scan shift simulation on run 99 and the SLVT share
on run 108 (passing), have run. The scan shift simulation also asserts the test control timing
that the walker's flow-only multicycle on `scan_en` and `test_mode`
assumes.

Open, each listed in `signoff/pending` with its figure:

- Walker hold (run 108): -1.5 ps at 2 endpoints, a scan path inside one
  MSHR line buffer, left by the global route's repair at +3.9 ps; setup
  +5.6 ps.
- Walker slew (run 108): 7 pins over the limit at the slow corner (up to
  0.350 ns), none at the typical and fast corners.
- Each of the two needs cells added on the routed walker. The route
  repair (`WALKER_ROUTE_REPAIR=1`) falls back to a full route in the kept
  guides after DRT-1231 and stays off by default (record 25). A detailed
  route of the routed walker with nothing changed stops at DRT-1231 too
  (run 110, record 27), so the stop comes from routing a finished route
  in a new session.
- Walker IR drop (run 108): VDD 0.596% against its 0.5% share, at a
  BUFx12f that drives an SRAM clock pin in the top row; VSS 0.341% meets
  it. The strap pair over the walk state macro is built, and the macro is
  no longer the worst point.
- Top on run 108's walker (run 109): stopped at global route with setup
  -30.7 ps and hold -17.9 ps, both at the registers behind the AXI read
  inputs, whose port window counts from a reference register with the 5%
  derates acting on about 750 ps of clock insertion (record 27).
- Top (run 94): hold -12.7 ps at 11 scan input paths into the walkers,
  removal -4.2 ps at the core reset synchronizer, 23 pins over the slew
  limit and one synchronizer clock pin at 98.6 ps against 60 ps. The
  functional mode's setup check from the scan inputs, which left the hold
  repair no room, is now a setup-only false path with its proof in the
  SDC. The top's route repair stage (`TOP_ROUTE_REPAIR=1`) buffered the
  clock pin and added 154 hold and 55 slew buffers on run 94 (run 100,
  record 26); its incremental route stopped at DRT-1231 on a scan enable
  pin, and the full route that followed ended with no violation but with
  open nets, so the database was not saved.
- The top's `levels` check stays open while the walker is open.
- Flat timing across both levels (run 102, on runs 94 and 99): setup
  -87.2 ps at 19 endpoints on the top's side in the functional mode, hold
  met in both modes. Under the walker port budgets of
  [doc/integration.rst](doc/integration.rst) section 3.2, 10 late and
  3,415 early figures are missed, and boundary skew between registers
  reaches -72.1 ps against 60 ps. The shift sessions now clock every
  walker register (run 97, record 26).
- The RVT XOR and XNOR cells lose a fast-corner arc in the flow's
  two-corner timing (STA-1111), so the flow can read their hold up to 5.8
  ps better than sign-off (record 21 section 8); they stay until the next
  synthesis.
- Cell counts are well above the plan's estimates (record 01).
- The late ECO (generation compare): its stage (`flow/eco.mk`) copies the
  new cones into run 87's routed walker, changing 1.92% of its instances,
  and proves the whole walker equal to the patched synthesis (record 23).
  On run 108's rebuilt walker it changes 1.96% and its cones prove equal
  (run 111, record 27).
  Its detailed route did not converge: the incremental route stopped at
  DRT-1231 and the full route in the kept guides stood at 16 violations
  for three passes and was stopped (run 101, record 26). Its finish,
  sign-off at both levels (`signoff/stw_walker_eco.toml`,
  `signoff/hagfish_stw_eco.toml`), flat timing and hand-off views have
  not been run.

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
| `make walker-final` | Walker through clock tree, detailed route, threshold voltage ECO, fill and GDS (about 1 h 45 min at 12 threads, 25 GB) |
| `make top-final` | Top through clock tree, detailed route, threshold voltage ECO, fill and GDS on the routed walker's views (the detailed route needs about 38 GB at 10 threads, and nothing large beside it) |
| `make top-image-routed` | Picture of the final top with its wires |
| `make walker-views-final` | The routed walker's LEF and Liberty for each corner, one corner per session |
| `make walker-image-routed` | Picture of the final walker with its wires |
| `make handoff` | The views for chip integration, frozen and ECO, in `build/handoff/` with a MANIFEST each (section 5 of [doc/integration.rst](doc/integration.rst)) |
| `make signoff` | Both levels to GDS, then the sign-off command and the own checks (4 h 45 min at the pinned 12 and 10 threads, 39 GB at the top's detailed route) |
| `make eco-walker-cones` | The late ECO's patched copy, its synthesis and its cones in the routed walker (`eco/README.rst` section 5) |
| `make eco-walker-final` | The ECO walker routed, swapped, filled and streamed to GDS |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` |

Make `build/` a link to a folder outside the checkout before long runs.
