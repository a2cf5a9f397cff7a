# Hagfish-STW

Hagfish-STW is the steering table walker of a 400G SmartNIC. For each
packet the parser sends one parsed header vector, and the block returns a
128-bit steering action found by walking up to eight chained hash tables
of 64-byte entries in host memory. Each of the four walker partitions
(`stw_walker`, placed four times in the top level `hagfish_stw`) keeps 64
walks in flight and caches 256 entries, and host reads leave on an AXI4
read port. The design is built in the ASAP7 kit for a 1.0 GHz core clock.

![Routed top level (run 136, RTL of 4c9db72): the four walkers in mirrored pairs at the ends, the top's logic in the centre column, buses on M6 along the spine](runs/images/hagfish_stw_routed_run136.png)

## Targets and measured results

The targets are the specification's. The RTL is that of commit 4c9db72,
and each figure names the run that made it (run records in `runs/`).
Neither level is signed off. The walker on this RTL was routed with no
violation and taken through the whole sign-off command (run 140, flow of
commit 5f5aee1): it fails one item, setup by 0.73 ps at one configuration
input, and passes every other, DRC, LVS, power, IR, port register skew and
clock slew among them. The top was routed on this RTL only on the walker
views of an earlier build's clock tree (run 136) and taken through the
sign-off command on them, without GDS, DRC, LVS, power or IR. Its tree
step was changed since (runs 141 and 142), and the new top stops at
global route with setup -78.9 ps, so the top has no layout on the routed
walker, and flat timing did not run. The last finished top layout is run
125 (commit b46eb86, RTL before 8c9803c), timed by part of the sign-off
command. The SRAMs have typical-only views derated by 10%, so every
timing and power figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups with every entry cached, four-table chains | at least 1000 per 1000 cycles | 1000, and 1000 in each of the 200 windows after a descriptor or miss action write | bench `+test=workload`, `+test=config,configrate` |
| One-table lookup that hits, port to port | at most 22 cycles | 18 | bench `+test=workload` |
| One walk step on a cache hit | at most 10 cycles | 9 | bench `+test=workload` |
| Miss-bound host reads per host latency | 4 x `MSHR_COUNT` = 32 | 29.5, missed: in steady state at L = 100 a read slot is held 7 cycles longer than L, and a freed slot waits about 1.5 cycles for the next step that misses (specification 14.3) | bench `+test=missbound` |
| Longest wait of a lookup under sustained misses | at most 20,000 cycles at L = 100 (specification 14.3) | 2,654 | bench `+test=missbound,missorder` |
| Setup, both modes, every corner | no negative slack | walker -0.73 ps at 1 of 29,331 endpoints (`config_data[31]` into the configuration port, run 140); top -2.9 ps at 1 of 21,763 endpoints on the walker's clock tree views (run 136), -78.9 ps at global route after the tree step changes (run 142) | runs 140, 136 and 142 |
| Hold, removal, both modes | no negative slack | walker met at every corner (run 140); top hold -14.1 ps at 8 scan input endpoints at the fast corner and removal -60.7 ps into the core reset synchronizer (run 136), removal +21.9 ps at global route with the synchronizer moved earlier (run 142) | runs 140, 136 and 142 |
| Slew, capacitance and fanout | within the kit's limits | walker none at any corner (run 140); top 3 pins over the 0.32 ns limit at the slow corner (worst 0.349 ns) and 2 at the typical, against 23 before 27f4467 and 25 in run 125 (run 136) | runs 140 and 136 |
| Port register clock skew and clock slew, every corner | within 50 ps of the mean register clock, and 60 ps of clock slew (sign-off limits) | walker met (run 140); top 64.7 ps at the slow corner at 2 of 1,171 port registers (`u_match_definer.port_tag_q[5]`), and 36 register clock pins over the clock slew limit, worst 130.9 ps (run 136); the tree step now moves or clusters far registers instead (run 142, not routed) | runs 140, 136 and 142 |
| SLVT share of cells | at most 28% | walker 6.5% (3,446 of 53,391, run 140); top 7.1% (3,820 of 54,014, run 136) | runs 140 and 136 |
| Walker starting utilization | 54% | 54% | run 80 |
| Plain channels between partitions | at most 12 um | 11.88 um | run 18 |
| Static IR drop, walker share | at most 0.5% | 0.497% VDD, 0.319% VSS (run 140) | run 140 |
| Static IR drop, top share | at most 2.5% | not run on the current RTL, since it needs the routed walker's GDS; 1.42% VDD at u_walker3 and 1.38% VSS on the earlier RTL (run 125) | run 125 |
| Detailed route, DRC and LVS | no violation | walker: 0 router violations, DRC and LVS pass (run 140); top: 0 router violations (run 136), DRC and LVS not run on the current RTL, since the top was not laid out on the routed walker | runs 140 and 136 |
| Walker cells | 24,000 estimated (limit 48,000 x 1.5 synthesized) | 43,372 synthesized, 53,391 final without taps (run 140) | run 140 |
| Top cells | 16,000 estimated (limit 32,000 x 1.5 synthesized) | 31,564 synthesized (Yosys), 54,014 final without taps (run 136) | run 136 |
| Mutants caught, walker and top | 26 of 30, 14 of 20 | 26 of 30, and 19 of 20 on the control signals (walker); 27 of 30, and 15 of 20 on the control signals (top) | CI on clean clones of c885106 and a289912 |
| Coverage of lines and branches | 90% | walker 100% and 99.4%, top 99.4% and 99.0% | CI on clean clones of c885106 and a289912 |
| CI time | 20 minutes | 20 min 25 s, all 18 steps passing, on a clean clone of cceb7ec with an empty HOME, beside the walker's sign-off run and the ECO route (over the target there); 15 min 24 s on a289912 with nothing else running | `.ci/run` |

## RTL

The RTL was frozen at commit 054c23b (`MSHR_COUNT` 8; outline 278.856 x
107.46 um for the walker and 795.96 x 227.34 um for the die, section 14.5
of [doc/specification.rst](doc/specification.rst)). Each later change has
a reason from a report or a failing test, given in its commit message and
run record:

| Commit | Change | Test that fails before it |
|---|---|---|
| 7c19ef2 | MSHR waiter array packed, duplicate registers removed (sign-off's `rtl` check) | `rtl` check, run 60 |
| 27f4467 | A flush waits only for lines that had not landed; the register file takes an APB request only after it has seen the request low since its own reset, so the response holds across a core reset | bench `flushstall`; `tests/registers/stw_register_reset_tb.sv` (both fail on a55e42d) |
| 2aed38f | The fill router's line register loads every cycle | setup at global route, run 109 |
| 8c9803c | Five new-walk queue entries and dispatcher credits for each walker | bench `config,configrate` (fails on e861a61) |
| 80e10a7 | An issue slot that nothing else takes sends a blocked walk to try its step again (specification 3.3, item 5) | bench `missbound`, 26.9 against at least 29.1 on the earlier picker |
| 4c9db72 | Woken walks and the retry of blocked walks are chosen round robin over the 64 contexts (specification 3.3, items 3 and 5) | bench `missbound,missorder`: a result 20,000 cycles late at the 273rd lookup on eed2595 |

## Status

Closed: the specification, the interface description and the design review
table (`doc/`); the reference model and the self-checking bench, which
meets the throughput, latency and wait targets, with coverage and mutants
in CI; the full-size RTL of both levels; constraints for both modes; and
the project's own checks (floorplan and scan targets, supply sources, SLVT
share, scan shift simulation, four-state reset, register reset, flat
timing), each seen to fail on a bad input. The walker's layout on the
current RTL (run 140) routes with no violation and passes every sign-off
item but one setup path, and its scan shift simulation passes on it.
`make signoff` ran in one piece
from a clean checkout at both levels on the RTL of record 19; it has not
run on the current RTL.

Open, each listed in `signoff/pending` with its figure:

- The walker (run 140, record 34) fails sign-off on one setup item:
  -0.73 ps from `config_data[31]` through two HB hold cells into the
  configuration port register. The flow reads that path at +20.0 ps,
  because the port reference register that its SDC picks is clocked 20.8
  ps earlier than sign-off's, so its threshold voltage stage does not
  reach it. Its figures were written to `runs/signoff.csv` by that run.
- The top has no layout on the routed walker. Its last sign-off run (run
  136, on the views of an earlier build's clock tree) passed 20 checks,
  equivalence, rtl, gate-level simulation, bench, mutants, coverage,
  routing, grid, macros and the constraint checks among them, and failed
  setup -2.9 ps at one AXI read data input, hold -14.1 ps at 8 scan input
  endpoints, removal -60.7 ps into the core reset synchronizer, 3 pins
  over the slew limit, port register skew 64.7 ps and 36 register clock
  pins over the clock slew limit. The tree step now clusters far
  registers, delays the reset and scan inputs and moves the reset
  synchronizer earlier (run 142): removal reads +21.9 ps at global route,
  but setup reads -78.9 ps on the configuration paths from the register
  file to walkers 2 and 3 and -24.6 ps at 125 north port header
  registers, whose `lookup_valid` path carries three hold buffers. These
  were not traced further, and the top was not routed. DRC, LVS, power,
  IR, record and levels stay open until it is. Its own floorplan and SLVT
  checks pass on run 136; its scan shift simulation was not run.
- Flat timing was not run on the current RTL, since the top is not laid
  out on the routed walker. On the earlier RTL (runs 125 and 124) it
  failed setup by up to 178.1 ps at 94 endpoints (record 31 section 4),
  and before 27f4467 by 87.2 ps at 19 endpoints.
- The late ECO (generation compare): its patches apply exactly to the
  current RTL (`make eco-source`), and its walker bench passes with the
  current cases (`eco/bench.rst` section 5.7). Its layout on the routed
  walker of run 140 (run 143) was stopped in its detailed route, and its
  sign-off did not run.
- The RVT XOR and XNOR cells lose a fast-corner arc in the flow's
  two-corner timing (STA-1111), so the flow can read their hold up to 5.8
  ps better than sign-off (record 21 section 8).
- Cell counts are well above the plan's estimates (record 01).
- The sign-off command's mutant check stopped once in a CI run of the
  top's function checks (commit b46eb86) with `prlimit: failed to
  execute .../test=config.sh: Text file busy`, before any mutant ran; the
  same checks run again on the same clone passed (record 30). CI has no
  retry, so a repeat of that error fails it.
- Specification 14.3 says a line buffer is held about 16 cycles after its
  landing, and derives the latency below which line buffers bind from it.
  A probe in a scratch copy of the bench measured about 10 cycles at L =
  22 to 26 (record 33 section 2). The text was not changed.
- Walker mutants that survive (CI on c885106 and a289912): 14 and 17
  (the round-robin pointer of woken walks set with one bit flipped, and
  one bit of the retry pointer ignored), 19 (walk state macro write
  enable held high), 21 (tag macro enable held high), and on the control
  signals 95 (the sweep row's reset value). 14 and 17 give the same
  longest wait as the RTL (2,715 and 3,001 cycles), and no case observes
  the exact order of picks.
- Top mutants that survive (CI on c885106 and a289912): 24
  (a bit of the free context search forced), 25 (a bit of the woken
  walks' search ignored, in walker 2), 27 (a reset value of the fetch
  arbiter's walker register), and on the control signals 90 (a walker's
  configuration ready reset to 1), 93 and 107 (the reset term of a clock
  gate enable, at the dispatcher's key bus and at one result FIFO's spine
  register), 94 (the request address sampled every cycle) and 99 (the
  read response sampled outside its decode state). No case was written
  for them.
- No review of the queue change, the blocked walk retry or the
  round-robin picker by anyone apart from their author was run.

### Post-route stages not used by the current flow

Three stages add buffers or clock delays on a routed database and route
the changed nets again: `WALKER_ROUTE_REPAIR=1` in `flow/walker.mk` and
`TOP_ROUTE_REPAIR=1` in `flow/top.mk`, both through
`flow/common/route_eco.tcl` and `flow/common/route_eco_route.tcl`, and
`WALKER_SETUP_ECO=1` (`flow/common/setup_eco.tcl`, `make
walker-setup-eco`). All three are off by default, and neither `make
signoff` nor CI runs them. The walker's route repair last ran at commit
937bb03 (run 95), the top's at commit f290144 (run 100) and the clock and
setup ECO at commit 676dfec (run 134). None ended with a routed database,
since each incremental route stopped at DRT-1231 or was stopped (records
25, 26 and 32). The ECO's route (`flow/eco.mk`) uses the second script
with a full route of its own.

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
| `make walker-final` | Walker through clock tree, detailed route, threshold voltage ECO, fill and GDS (run 140: about 26 min from floorplan to global route at 4 threads, the detailed route 33 min at 11 threads with a peak of 24 GB, and the rest about 10 min) |
| `make walker-views-cts` | The walker's LEF and Liberty on its clock tree with placement estimates, for the top's clock tree and global route |
| `make top-drt` | Top through clock tree, global route and detailed route on those views (in run 136 the global route's slew repair took 62 min, and the detailed route about 40 GB at 10 threads with nothing large beside it) |
| `make top-final` | Top through threshold voltage ECO, fill and GDS on the routed walker's views |
| `make top-image-routed` | Picture of the final top with its wires |
| `make walker-setup-eco` | Off the default flow: the clock and setup ECO on the routed walker, port register clock delays, far clock sink buffers, setup and hold repair, and an incremental route (`flow/common/setup_eco.tcl`) |
| `make walker-views-final` | The routed walker's LEF and Liberty for each corner, one corner per session |
| `make walker-image-routed` | Picture of the final walker with its wires |
| `make handoff` | The views for chip integration, frozen and ECO, in `build/handoff/` with a MANIFEST each (section 5 of [doc/integration.rst](doc/integration.rst)) |
| `make signoff` | Both levels to GDS, then the sign-off command and the own checks (4 h 45 min at the pinned 12 and 10 threads on the RTL of record 19, 39 GB at the top's detailed route) |
| `make eco-walker-cones` | The late ECO's patched copy, its synthesis and its cones in the routed walker (`eco/README.rst` section 5) |
| `make eco-walker-final` | The ECO walker routed, swapped, filled and streamed to GDS |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` |

Make `build/` a link to a folder outside the checkout before long runs.
