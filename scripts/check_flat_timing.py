#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py
# Flat timing, walker port budgets and boundary skew
# ============================================================================
"""Usage: check_flat_timing.py [options]

Times the top's netlist with every walker instance resolved to the walker's
netlist and parasitics, once for each mode and corner, and judges slack,
the walker's port budgets and the clock skew across the boundary.

--estimate TOP.odb WALKER.odb writes both netlists and placement-estimated
parasitics from placed databases instead. It is for development only, and
such a run never passes.
"""

import argparse
import fnmatch
import os
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = "/opt/orfs/flow/platforms/asap7"
TOP_RESULTS = "build/hagfish_stw/results/asap7/hagfish_stw/base"
WALKER_RESULTS = "build/stw_walker/results/asap7/stw_walker/base"
WALKERS = ["u_walker0", "u_walker1", "u_walker2", "u_walker3"]
INTERFACES = ["dispatch", "retire", "fetch", "fill", "config", "reset", "scan"]
SESSION_SECONDS = 1800

# ----------------------------------------------------------------------------
# Boundary skew bound
# ----------------------------------------------------------------------------
# The budgets count from the mean register clock arrival on each side of a
# boundary, and each level holds its port registers within 50 ps of that
# mean. Registers at the two ends of a boundary path are therefore held
# within 60 ps of each other, since a larger difference moves time from one
# side's budget to the other's. Paths that end at a clock gate's enable are
# left out (the gate clocks ahead of its registers by design) and judged by
# their gating slack in the flat setup and hold figures, as is hold across
# the boundary.
SKEW_LIMIT_PS = 60.0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-netlist", default=f"{TOP_RESULTS}/6_final.v")
    parser.add_argument("--top-spef", default=f"{TOP_RESULTS}/6_final.spef")
    parser.add_argument("--walker-netlist", default=f"{WALKER_RESULTS}/6_final.v")
    parser.add_argument("--walker-spef", default=f"{WALKER_RESULTS}/6_final.spef")
    parser.add_argument("--func-sdc", default="constraints/hagfish_stw_func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/hagfish_stw_shift.sdc")
    parser.add_argument("--budgets", default="signoff/stw_walker.toml")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side, sharing the threads")
    parser.add_argument("--threads", type=int, default=4, help="threads for all sessions together")
    parser.add_argument("--out", default="build/flat-timing")
    parser.add_argument("--estimate", nargs=2, metavar=("TOP_ODB", "WALKER_ODB"),
                        help="development only: netlists and estimated parasitics from placed databases")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def estimate_views(level, database, out):
    """Netlist and placement-estimated SPEF of one placed database."""
    netlist = os.path.join(out, f"{level}.v")
    spef = os.path.join(out, f"{level}.spef")
    commands = [f"read_liberty {PLATFORM}/lib/NLDM/{name}" for name in slow_libraries()]
    commands += [
        f"read_db {database}",
        f"source {PLATFORM}/setRC.tcl",
        f"estimate_parasitics -placement -spef_file {spef}",
        f"write_verilog {netlist}",
        "exit",
    ]
    log = os.path.join(out, f"{level}_estimate.log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2"],
                                input="\n".join(commands) + "\n", text=True,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
    if status != 0 or not os.path.isfile(netlist) or not os.path.isfile(spef):
        raise RuntimeError(f"writing the {level} estimate failed, see {log}")
    return netlist, spef


def slow_libraries():
    names = []
    for vt in ("LVT", "RVT", "SLVT"):
        names += [f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz", f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz", f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"]
    return names + [f"{macro}.lib" for macro in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64",
                                                  "fakeregfile_64x64")]


def load_budgets(path):
    """Port budget entries of the walker's sign-off configuration, in order."""
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    if not entries:
        raise RuntimeError(f"no [[timing.port]] entries in {path}")
    return entries


def budget(entries, port, mode, key):
    """(low, high, name) in ps from the first entry that names the port in this mode and sets key."""
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(port, entry["name"]) and key in entry:
            low, high = entry[key]
            return low * 1000.0, high * 1000.0, entry["name"]
    return None


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def start_session(mode, corner, inputs, sdc, out, threads, script="scripts/flat_timing.tcl", settings=None):
    environment = dict(os.environ,
                       FLAT_TOP_NETLIST=inputs["top_netlist"], FLAT_WALKER_NETLIST=inputs["walker_netlist"],
                       FLAT_TOP_SPEF=inputs["top_spef"], FLAT_WALKER_SPEF=inputs["walker_spef"],
                       FLAT_SDC=sdc, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_PLATFORM=PLATFORM, FLAT_OUT=out,
                       **(settings or {}))
    log = os.path.join(out, f"{mode}_{corner}.log")
    handle = open(log, "w")
    process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                os.path.join(ROOT, script)],
                               env=environment, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return process, handle, log, time.monotonic()


def parse_session(log):
    """The session's results, or a list of reasons it gave none."""
    results = {"ports": [], "skew": {}, "clocks": {}, "steps": []}
    problems = []
    ended = False
    with open(log, errors="replace") as handle:
        for line in handle:
            if not line.startswith("flat "):
                continue
            words = line.split()
            kind = words[1]
            try:
                if kind == "error":
                    problems.append(" ".join(words[2:]))
                elif kind == "end":
                    ended = True
                elif kind == "step":
                    results["steps"].append((words[2], float(words[3])))
                elif kind == "unlinked":
                    results["unlinked"] = (int(words[2]), words[3:])
                elif kind == "annotation":
                    results["annotation"] = {"drivers": int(words[3]), "loaded": int(words[5]),
                                             "partial": int(words[7]), "names": words[8:]}
                elif kind == "clock":
                    results["period"] = float(words[4])
                elif kind == "scan_enables":
                    results["scan_enables"] = int(words[2])
                elif kind in ("setup", "hold"):
                    results[kind] = (float(words[2]), float(words[3]), int(words[4]))
                elif kind == "walker_clock":
                    results["clocks"][words[2]] = {"pin": float(words[4]), "mean": float(words[6]),
                                                   "insertion": float(words[8]), "registers": int(words[10]),
                                                   "unclocked": int(words[12])}
                elif kind == "port":
                    walker, interface, port, direction = words[2:6]
                    if interface not in INTERFACES or direction not in ("input", "output") or len(words) != 10:
                        raise ValueError
                    late = None if words[7] == "none" else float(words[7])
                    early = None if words[9] == "none" else float(words[9])
                    results["ports"].append((walker, interface, port, direction, words[6], late, words[8], early))
                elif kind == "skew":
                    walker, interface, count = words[2], words[3], int(words[5])
                    if count:
                        results["skew"][(walker, interface)] = (count, float(words[6]), words[7], words[8])
                    else:
                        results["skew"][(walker, interface)] = (0, None, "", "")
                else:
                    raise ValueError
            except (ValueError, IndexError):
                problems.append(f"unparsed line: {line.strip()}")
    if not ended and not problems:
        problems.append("the session ended early")
    for key in ("unlinked", "annotation", "period", "setup", "hold"):
        if key not in results and not problems:
            problems.append(f"no {key} result")
    return results, problems


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def judge_inputs(label, results, failures):
    """Linking and annotation, judged even when the session stopped later."""
    if "unlinked" in results:
        count, names = results["unlinked"]
        if count:
            failures.append(f"{label}: {count} instances not linked: {' '.join(names)}")
    if "annotation" in results:
        annotation = results["annotation"]
        if annotation["loaded"] or annotation["partial"]:
            failures.append(f"{label}: {annotation['loaded']} loaded drivers unannotated and "
                            f"{annotation['partial']} partially annotated: {' '.join(annotation['names'])}")


def judge(mode, corner, results, entries, failures):
    label = f"{mode} {corner}"

    print(f"\n{label}: timing")
    for check in ("setup", "hold"):
        worst, total, violations = results[check]
        print(f"  {check:<6} WNS {worst:9.1f} ps   TNS {total:12.1f} ps   {violations:6d} violating endpoints")
        if worst < 0 or violations:
            failures.append(f"{label}: {check} WNS {worst:.1f} ps, TNS {total:.1f} ps, {violations} endpoints")

    print(f"\n{label}: walker clocks (ps)")
    print(f"  {'walker':<10} {'clk pin':>8} {'mean':>8} {'insertion':>10} {'registers':>10} {'unclocked':>10}")
    for walker in WALKERS:
        clock = results["clocks"].get(walker)
        if clock is None:
            failures.append(f"{label}: no clock figures for {walker}")
            continue
        print(f"  {walker:<10} {clock['pin']:8.1f} {clock['mean']:8.1f} {clock['insertion']:10.1f} "
              f"{clock['registers']:10d} {clock['unclocked']:10d}")
        if clock["unclocked"]:
            failures.append(f"{label}: {clock['unclocked']} registers of {walker} get no rising clock edge, "
                            "so their timing is not checked")

    judge_budgets(label, mode, results, entries, failures)
    judge_skew(label, results, failures)


def judge_budgets(label, mode, results, entries, failures):
    """Worst outside delay of each walker and port group against the group's budget."""
    worst = {}
    seen = set()
    foreign = {}
    for walker, interface, port, direction, late_clock, late, early_clock, early in results["ports"]:
        seen.add(walker)
        key = "input_ns" if direction == "input" else "output_ns"
        limits = budget(entries, port.split("[")[0], mode, key)
        if limits is None:
            if late is not None or early is not None:
                failures.append(f"{label}: {walker}/{port} is timed but has no budget")
            continue
        low, high, group = limits
        for side, clock, value in (("late", late_clock, late), ("early", early_clock, early)):
            if value is None:
                continue
            if clock != "clk":
                foreign.setdefault((walker, clock), []).append(port)
            margin = high - value if side == "late" else value - low
            slot = worst.setdefault((walker, interface, group, direction, side), [None, "", 0.0, 0, (low, high)])
            slot[3] += margin < 0
            if slot[0] is None or margin < slot[2]:
                slot[0], slot[1], slot[2] = value, port, margin
    for walker in WALKERS:
        if walker not in seen:
            failures.append(f"{label}: no port figures for {walker}")
    for (walker, clock), ports in foreign.items():
        failures.append(f"{label}: {walker} has {len(ports)} ports reached from clock {clock}, such as {ports[0]}")

    print(f"\n{label}: port budgets, outside delay from the walker's mean register clock (ps)")
    print(f"  {'walker':<10} {'interface':<9} {'group':<16} {'dir':<6} {'side':<5} {'budget':>7} {'worst':>8} "
          f"{'margin':>8} {'misses':>6}  port")
    for walker in WALKERS:
        for interface in INTERFACES:
            slots = sorted((key, slot) for key, slot in worst.items() if key[:2] == (walker, interface))
            for (_, _, group, direction, side), slot in slots:
                value, port, margin, misses, (low, high) = slot
                bound = high if side == "late" else low
                print(f"  {walker:<10} {interface:<9} {group:<16} {direction:<6} {side:<5} {bound:7.0f} {value:8.1f} "
                      f"{margin:8.1f} {misses:6d}  {port}")
                if misses:
                    limit = f"at most {high:.0f}" if side == "late" else f"at least {low:.0f}"
                    failures.append(f"{label}: {walker} {interface} {direction} {side} budget missed by "
                                    f"{misses} ports of {group}, worst {port} at {value:.1f} ps, "
                                    f"budget {limit} ps")


def judge_skew(label, results, failures):
    print(f"\n{label}: boundary skew, capture minus launch clock arrival (ps, bound {SKEW_LIMIT_PS:.0f})")
    print(f"  {'walker':<10} {'interface':<9} {'paths':>6} {'worst':>8}  launch -> capture")
    for walker in WALKERS:
        for interface in INTERFACES:
            found = results["skew"].get((walker, interface))
            if found is None:
                failures.append(f"{label}: no skew figure for {walker} {interface}")
                continue
            count, skew, launch, capture = found
            if not count:
                print(f"  {walker:<10} {interface:<9} {0:6d} {'n/a':>8}")
                continue
            print(f"  {walker:<10} {interface:<9} {count:6d} {skew:8.1f}  {launch} -> {capture}")
            if abs(skew) > SKEW_LIMIT_PS:
                failures.append(f"{label}: {walker} {interface} skew {skew:.1f} ps, bound {SKEW_LIMIT_PS:.0f} ps")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    os.chdir(ROOT)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    failures = []

    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    sdcs = {"func": arguments.func_sdc, "shift": arguments.shift_sdc}
    if any(mode not in sdcs for mode in modes) or any(corner not in ("slow", "fast") for corner in corners):
        print(f"FAIL unknown mode or corner in {arguments.modes} {arguments.corners}")
        return 1

    inputs = {"top_netlist": arguments.top_netlist, "top_spef": arguments.top_spef,
              "walker_netlist": arguments.walker_netlist, "walker_spef": arguments.walker_spef}
    if arguments.estimate:
        estimate = os.path.join(out, "estimate")
        os.makedirs(estimate, exist_ok=True)
        try:
            inputs["top_netlist"], inputs["top_spef"] = estimate_views("hagfish_stw", arguments.estimate[0], estimate)
            inputs["walker_netlist"], inputs["walker_spef"] = estimate_views("stw_walker", arguments.estimate[1],
                                                                             estimate)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {error}")
            return 1

    # Missing inputs fail here already, so no session starts on them
    named = dict(inputs, budgets=arguments.budgets, **{f"{mode}_sdc": sdcs[mode] for mode in modes})
    missing = [f"{name} {path}" for name, path in named.items() if not os.path.isfile(path)]
    for item in missing:
        print(f"FAIL missing {item}")
    if missing:
        print("FLAT TIMING FAIL")
        return 1
    inputs = {name: os.path.abspath(path) for name, path in inputs.items()}
    entries = load_budgets(arguments.budgets)

    jobs = max(1, min(arguments.jobs, arguments.threads))
    threads = max(1, arguments.threads // jobs)
    pending = [(mode, corner) for mode in modes for corner in corners]
    running = []
    finished = {}
    while pending or running:
        while pending and len(running) < jobs:
            mode, corner = pending.pop(0)
            running.append((mode, corner, *start_session(mode, corner, inputs, os.path.abspath(sdcs[mode]),
                                                         out, threads)))
        time.sleep(2)
        for item in list(running):
            mode, corner, process, handle, log, started = item
            timed_out = time.monotonic() - started > SESSION_SECONDS
            if process.poll() is None and not timed_out:
                continue
            if timed_out:
                process.kill()
                process.wait()
            handle.close()
            running.remove(item)
            finished[(mode, corner)] = (process.returncode, timed_out, log, time.monotonic() - started)

    for mode in modes:
        for corner in corners:
            status, timed_out, log, seconds = finished[(mode, corner)]
            results, problems = parse_session(log)
            if timed_out:
                problems.append(f"timed out after {SESSION_SECONDS} s")
            elif status != 0 and not problems:
                problems.append(f"sta exited with {status}")
            print(f"\n{mode} {corner}: {seconds:.0f} s, log {os.path.relpath(log, ROOT)}")
            judge_inputs(f"{mode} {corner}", results, failures)
            if problems:
                failures += [f"{mode} {corner}: {problem}" for problem in problems]
                continue
            judge(mode, corner, results, entries, failures)

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if arguments.estimate:
        print("FLAT TIMING NOT SIGNED: parasitics estimated from placement"
              + (f", {len(failures)} failures" if failures else ""))
        return 1
    print(f"FLAT TIMING {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
