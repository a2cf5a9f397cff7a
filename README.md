# Hagfish-STW

Hagfish-STW is the steering table walker of a 400G SmartNIC. For each
packet the parser sends one parsed header vector, and the block returns a
128-bit steering action found by walking up to eight chained hash tables
of 64-byte entries in host memory. Each of the four walker partitions
(`stw_walker`, placed four times in the top level `hagfish_stw`) keeps 64
walks in flight and caches 256 entries, and host reads leave on an AXI4
read port. The design is built in the ASAP7 kit for a 1.0 GHz core clock.

![Routed top level (run 125, on the RTL before the queue change and the blocked walk retry): the four walkers in mirrored pairs at the ends, the top's logic in the centre column, buses on M6 along the spine](runs/images/hagfish_stw_routed_run125.png)

## Targets and measured results

The targets are the specification's. The RTL is that of commit 80e10a7,
and the figures come from the runs named in each row (run records in
`runs/`). The walker was built on it from synthesis (run 132, flow of
commit 1aac62e) and taken through the whole sign-off command, which it
failed on slack and clocks (record 32). A clock and setup ECO stage written for those failures (run 134) did not finish its incremental route. The top has no
detailed route on this RTL: run 133 reached its global route step on run 132's views and was stopped in that step's setup repair (before it, setup -166.6 ps and hold -52.6 ps with no overflow), and its last
routed and timed layout is run 125 (record 30), on the RTL before commits
8c9803c and 80e10a7, whose figures the table gives where no later one
exists. Flat timing and the late ECO's layout were not run on this RTL.
The SRAMs have typical-only views derated by 10%, so every timing and
power figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups with every entry cached, four-table chains | at least 1000 per 1000 cycles | 1000, and 1000 in each of the 200 windows after a descriptor or miss action write | bench `+test=workload`, `+test=config,configrate` |
| One-table lookup that hits, port to port | at most 22 cycles | 18 | bench `+test=workload` |
| One walk step on a cache hit | at most 10 cycles | 9 | bench `+test=workload` |
| Miss-bound host reads per host latency | 4 x `MSHR_COUNT` = 32 | 29.5, missed: in steady state at L = 100 a read slot is held 7 cycles longer than L, and a freed slot waits about 1.5 cycles for the next step that misses (specification 14.3) | bench `+test=missbound` |
| Setup, both modes, every corner | no negative slack | walker -23.9 ps at 4 CRC endpoints (run 132); top -166.6 ps before the global route's repair, which did not end (run 133); top routed on the earlier RTL +5.7 ps (run 125); flat timing not run on this RTL (-178.1 ps on the earlier one, run 128, traced in record 31) | runs 132, 133, 125 and 128 |
| Hold, removal, both modes | no negative slack | walker output hold -4.7 ps at 20 retire outputs at the fast corner, register hold met (run 132); top -52.6 ps before the same repair (run 133); routed on the earlier RTL -3.7 ps (3 scan inputs into the walkers) and removal -4.3 ps (core reset synchronizer, run 125) | runs 132, 133 and 125 |
| Slew, capacitance and fanout | within the kit's limits | walker none at any corner (run 132); top on the earlier RTL 25 pins over the slew limit at the slow corner, 34 at the typical and 41 at the fast (run 125) | runs 132 and 125 |
| Port register clock skew, every corner | within 50 ps of the mean register clock (sign-off limit) | walker 61.8 ps at the slow corner and 53.7 ps at the typical, retire registers early (run 132); its register clock slew 60.5 ps at one pin against 60; top 47.6 ps at the slow corner on the earlier RTL (run 125) | runs 132 and 125 |
| SLVT share of cells | at most 28% | walker 7.0% (3,659 of 52,123, run 132), top 6.5% (3,002 of 46,525, run 125) | runs 132 and 125 |
| Walker starting utilization | 54% | 54% | run 80 |
| Plain channels between partitions | at most 12 um | 11.88 um | run 18 |
| Static IR drop, walker share | at most 0.5% | 0.497% | run 132 |
| Static IR drop, top share | at most 2.5% | 1.42% VDD at u_walker3, 1.38% VSS (run 125); with the walker's, 2.01% and 1.92% of 3% (run 90) | runs 125 and 90 |
| Detailed route, DRC and LVS | no violation | walker: 0 violations after the router's 25th iteration, routing, DRC and LVS pass (run 132); top: 0 router violations on the earlier RTL (run 125), DRC and LVS not run on it (run 94, before the mends: LVS pass, DRC clean in 368 of 1,840 windows on run 90) | runs 132, 125, 93 and 94 |
| Walker cells | 24,000 estimated (limit 48,000 x 1.5 synthesized) | 42,026 synthesized, 52,123 placed (run 132) | run 132 |
| Top cells | 16,000 estimated (limit 32,000 x 1.5 synthesized) | 33,142 synthesized (Yosys, run 81), 46,525 placed (run 125) | runs 81 and 125 |
| Mutants caught, walker and top | 26 of 30, 14 of 20 | 26 of 30, and 18 of 20 on the control signals (walker); 29 of 30, and 15 of 20 on the control signals (top) | run 132, and the top's function checks on 5aa8738 (CI) |
| Coverage of lines and branches | 90% | walker 100% and 99.3%, top 99.4% and 98.9% | run 132, and the top's function checks on 5aa8738 (CI) |
| CI time | 20 minutes | 14 min 28 s, all 18 steps passing, on a clean clone of 5aa8738 with an empty HOME and nothing else running, and 19 min 43 s on 9890e08 the same way; 25 min 47 s on 545f0c7 beside a 10-thread detailed route and the top's global route | `.ci/run` |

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
| 80e10a7 | An issue slot that nothing else takes sends the lowest blocked walk to try its step again (specification 3.3, item 5) | bench `missbound`, 26.9 against at least 29.1 on the earlier picker |
| 4c9db72 | Woken walks and the retry of blocked walks are chosen round robin over the 64 contexts (specification 3.3, items 3 and 5) | bench `missbound,missorder`: a result 20,000 cycles late at the 273rd lookup on eed2595; longest wait 3,078 cycles on the mend |

## Status

Closed: the specification, the interface description and the design review
table (`doc/`); the reference model and the self-checking bench, which
meets the three throughput and latency targets, with coverage and mutants
in CI; the full-size RTL of both levels; constraints for both modes;
`make signoff`, which ran in one piece from a clean checkout at both
levels in both modes on the RTL of record 19; and the project's own
checks (floorplan and scan targets, supply sources, SLVT share, scan shift
simulation, four-state reset, register reset, flat timing), each seen to
fail on a bad input. On the current RTL the walker passes 26 of its 28
sign-off checks (run 132), among them DRC, LVS, equivalence, rtl,
gate-level simulation, drop and electrical. Its own floorplan, scan shift and SLVT checks pass on run 132.

Open, each listed in `signoff/pending` with its figure:

- Walker slack and clocks (run 132, record 32): setup -23.9 ps at 4 of
  29,310 endpoints, from the key macro's read data through three of its
  corridor repeaters into `u_front.u_crc.u_partial`, after the threshold
  voltage swaps had no faster cell left; output hold -4.7 ps at 20 retire
  outputs at the fast corner; port register skew 61.8 ps at the slow
  corner (retire registers early, 58 of 950 over) and one register clock
  pin at 60.5 ps of slew at the typical corner. The clock and setup ECO
  stage (`flow/common/setup_eco.tcl`, `make walker-setup-eco`) read -6.0
  ps and +4.1 ps on the unchanged nets' extraction; its incremental route
  stopped twice at DRT-1231 on pins of untouched nets and was still in
  its second iteration when the runs were stopped (run 134).
- The top has no detailed route on the current RTL (run 133 was stopped in its global route step's setup repair, at setup -166.6 ps and hold -52.6 ps before it).
  Its DRC, LVS, equivalence and function checks on a layout of the current
  RTL, which the register response mend of 27f4467 needs, have not run.
  On the earlier RTL (run 125, record 30) it was routed to GDS and timed
  by a part of the sign-off command: setup +5.7 ps, hold -3.7 ps at 3
  scan-input endpoints, removal -4.3 ps into the core reset synchronizer
  and 25 to 41 slew pins per corner.
- The top's `levels` check stays open while the walker is open.
- Flat timing was not run on the current RTL. On the earlier one (run
  128) it failed setup by up to 178.1 ps at 94 endpoints; 67 of them were
  top-to-walker paths whose last nets brought slow edges into the walkers'
  input buffers, which the views now bound to 200 ps
  (`flow/stw_walker/abstract.tcl`), and 27 AXI read data inputs fail only
  because flat timing's mean register clock takes in the walkers'
  registers (record 31 section 4).
- The late ECO (generation compare): its patches apply exactly to the
  current RTL (`make eco-source`), and its walker bench passes with the
  current cases (`eco/bench.rst` sections 5.5 and 5.6). It has no layout on the
  current RTL; on the RTL before the queue change its cones in run 124's
  walker proved equal (run 127, record 30) and were not routed.
- The RVT XOR and XNOR cells lose a fast-corner arc in the flow's
  two-corner timing (STA-1111), so the flow can read their hold up to 5.8
  ps better than sign-off (record 21 section 8).
- Cell counts are well above the plan's estimates (record 01).
- The sign-off command's mutant check stopped once in a CI run of the
  top's function checks (commit b46eb86) with `prlimit: failed to
  execute .../test=config.sh: Text file busy`, before any mutant ran; the
  same checks run again on the same clone passed (record 30). CI has no
  retry, so a repeat of that error fails it.
- Walker mutants that survive on the current RTL (run 132): 17 (walk state
  macro write enable held high), 19 (tag macro enable held high), 20 (a
  waiter count constant), 29 (a clock gate enable's reset term), and on
  the control signals 95 (the sweep row's reset value) and 108 (line
  buffer 11 never completes). No case was written for them; 108 leaves
  one line buffer of twelve busy, which only the throughput could show.
- Top mutants that survive in the function checks of CI on 5aa8738: 26
  (a reset value of the fetch arbiter's walker register), and on the
  control signals 90 (a walker's configuration ready reset to 1), 93 and
  108 (the reset term of a clock gate enable, at the dispatcher's key bus
  and at one result FIFO's spine register), 94 (the request address
  sampled every cycle) and 99 (the read response sampled outside its
  decode state). No case was written for them.
- No review of the queue change or of the blocked walk retry by anyone
  apart from their author was run.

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
| `make walker-final` | Walker through clock tree, detailed route, threshold voltage ECO, clock and setup ECO, fill and GDS (in run 132, 40 min from synthesis to global route at 8 threads, then 2 h 5 min of detailed route at 11 threads, 25 min of it beside a CI run, about 23 GB, and 10 min to GDS without the clock and setup ECO, whose route has not been seen to end) |
| `make top-final` | Top through clock tree, detailed route, threshold voltage ECO, fill and GDS on the routed walker's views (the detailed route needs about 40 GB at 10 threads, and nothing large beside it; 1 h 20 min in run 125) |
| `make top-image-routed` | Picture of the final top with its wires |
| `make walker-setup-eco` | The clock and setup ECO on the routed walker: port register clock delays, far clock sink buffers, setup and hold repair, and an incremental route (`flow/common/setup_eco.tcl`) |
| `make walker-views-final` | The routed walker's LEF and Liberty for each corner, one corner per session |
| `make walker-image-routed` | Picture of the final walker with its wires |
| `make handoff` | The views for chip integration, frozen and ECO, in `build/handoff/` with a MANIFEST each (section 5 of [doc/integration.rst](doc/integration.rst)) |
| `make signoff` | Both levels to GDS, then the sign-off command and the own checks (4 h 45 min at the pinned 12 and 10 threads, 39 GB at the top's detailed route) |
| `make eco-walker-cones` | The late ECO's patched copy, its synthesis and its cones in the routed walker (`eco/README.rst` section 5) |
| `make eco-walker-final` | The ECO walker routed, swapped, filled and streamed to GDS |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` |

Make `build/` a link to a folder outside the checkout before long runs.
