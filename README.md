# Hagfish-STW

Hagfish-STW is the steering table walker of a 400G SmartNIC. For each
packet the parser sends one parsed header vector, and the block returns a
128-bit steering action found by walking up to eight chained hash tables
of 64-byte entries in host memory. Each of the four walker partitions
(`stw_walker`, placed four times in the top level `hagfish_stw`) keeps 64
walks in flight and caches 256 entries, and host reads leave on an AXI4
read port. The design is built in the ASAP7 kit for a 1.0 GHz core clock.

![Walker partition after global placement (run 37), with the corridor repeaters under D0 and D2](runs/images/stw_walker_placed.png)

## Targets and measured results

The targets are the specification's. The figures come from the RTL of
commits 9e26d60 (walker) and 513884f (top, fill router) and the flow of
commit c511702, in the runs named in the last column and recorded in
[runs/runs.rst](runs/runs.rst). No level is signed off and neither level
has finished its detailed route. Timing before routing uses estimated wire
parasitics and the SRAMs' typical-only views derated by 10%, so every
timing figure here is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups with every entry cached, four-table chains | at least 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| One-table lookup that hits, port to port | at most 22 cycles | 18 | bench `+test=workload` |
| One walk step on a cache hit | at most 10 cycles | 9 | bench `+test=workload` |
| Miss-bound host reads per host latency | 4 x `MSHR_COUNT` = 32 | 31 | bench `+test=missbound` |
| Setup, functional mode, slow corner | no negative slack | walker +14.4 ps placed, -6.2 ps with global-route parasitics after the clock tree and repair; top +21.0 ps placed, +13.2 ps after its clock tree, -18.1 ps at its global route (on the placed walker's views) | runs 49, 45, 46 and 47 |
| Hold, functional mode, fast corner | no negative slack | walker -1.4 ps with global-route parasitics after repair; top +3.6 ps at its global route, against a 6 ps margin | runs 49 and 47 |
| Setup and hold, scan shift mode | no negative slack | not run | |
| SLVT share of cells | at most 28% | walker 6.9%, top 5.0% (placed) | runs 49 and 45 |
| Walker starting utilization | 54% | 54.2% | run 49 |
| Plain channels between partitions | at most 12 um | 11.88 um | run 18 |
| Static IR drop, walker share | at most 0.5% | 1.66% (estimate on the placed walker of record 02, not rerun) | run 5 |
| Static IR drop, top share | at most 2.5% | 2.10% VDD (estimate of record 03, not rerun) | record 03 |
| Walker global route overflow | none | 0 after the clock tree with repair | run 49 |
| Top global route overflow | none | 0 after the clock tree with repair | run 47 |
| Walker cells, placed | 24,000 estimated (limit 48,000 x 1.5 synthesized) | 41,797 | run 49 |
| Top cells, placed | 16,000 estimated (limit 32,000 x 1.5 synthesized) | 36,860 | run 45 |
| Mutants caught, walker and top | 26 of 30, 14 of 20 | 25 and 20 (walker), 29 and 15 (top) | CI (`signoff run --only mutants`) |
| Coverage of lines and branches | 90% | walker 100% and 99.3%, top 99.7% and 99.3% | CI (`signoff run --only coverage`) |

## Status

Closed: the specification, the interface description and the design
review table (`doc/`); the reference model and the self-checking bench,
which meets the three throughput and latency targets, with coverage and
mutants in CI; the full-size RTL of both levels; constraints for both
modes; both levels placed at 1.0 GHz on their designed floorplans within
the placed-timing bar; clock trees and global routes without overflow at
both levels, with timing within 20 ps after the route step's repair
(review finding R9 at global route, record 08); the walker's clock tree
built room by room between its macro walls (record 11); and the project's
own checks (floorplan and scan targets, SLVT share, scan shift simulation,
four-state reset, flat timing), each seen to fail on a bad input.

Open, each listed in `signoff/pending` or in the table above:

- Detailed routing. The walker's detailed route (from run 49) finished its
  first iteration without the DRT-0255 pin access errors that had stopped
  runs 35, 36, 39, 41 and 48, and came down to 3,354 violations after
  three iterations of about an hour each before it was stopped with the
  session (record 11). The macros now stand with their pin centres on
  M4 tracks and with their pin-side edges on the global router's tiles
  (record 11). So there is no GDS, no routed view and no DRC count yet,
  the sign-off checks that read them are listed in `signoff/pending`, and
  `make signoff` has not run from a clean checkout. Flat timing has run
  only on placement estimates.
- The top's detailed route (run 50, on the placed walker's views) was
  stopped at 60% of its first iteration at 28.8 GB, beside the walker's
  route; it needs the machine's memory to itself.
- The gate-level bench had failed on the walker's synthesized netlist at
  the first clock edge of the simulation, before any edge had reached the
  reset synchronizers (run 51, record 12). The bench's result monitor no
  longer counts that edge, which the interface description leaves
  undefined, and the synthesized netlist passes all 12 runs (run 52); the
  final netlist is not simulated yet.
- A routed-database timing repair (`flow/common/route_eco.tcl`) is written
  as a stage of both levels' flows but has not yet run.
- The walker's static IR estimate (1.66%) is above its 0.5% share and has
  not been rerun on the new outline.
- Mutants on the walker stay one short of the bar (25 of 30); the five
  survivors change nothing at the ports.
- Cell counts are well above the plan's estimates (record 01).
- RTL freeze is not declared: neither level has a routed result that
  could still call for changes.
- CI takes about 27 minutes against the 20-minute aim; the walker's
  synthesis and placement are most of it.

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
| `scripts/` | Project checks: floorplan and scan targets, SLVT share, scan shift, four-state reset, flat timing; `run_tests.sh` and `run_signoff.sh` |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records and layout pictures |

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
| `make walker-final` | Walker through clock tree, route, fill and GDS |
| `make signoff` | Both levels to GDS, then the sign-off command and the own checks (hours) |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` |

Make `build/` a link to a folder outside the checkout before long runs.
