# ----------------------------------------------------------------------------
# check_power_timed.py  Power from activity with the layout's delays
# ----------------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

import check_power
from netlist import Netlist
from power_breakdown import UNITS, attribute, clock_nets, group_of

CHECK = "power-timed"
RUNS = ("workload", "half", "idle")
LIMITS = check_power.LIMITS
SCOPE = "power_window.bench.dut"
BENCH_SCOPE = "arlberg_icu_tb.dut"
MACROS = "fakeram_256x128,fakeram_256x64,fakeram7_256x32,fakeram7_256x256"
NO_ARCS = ("TIEHI", "TIELO")
# The timed windows are named apart from the power check's, which also
# writes instance tables for its idle window.
TIMED = "timed_"
ZERO = "zero_"
WHOLE = "whole_"
ANNOTATION = re.compile(
    r"^\[sdf\] (\S+) \(Max, scope (\S+)\): cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); "
    r"IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); "
    r"TIMINGCHECK (\d+) \((\d+) applied\);.*parse errors (\d+)")
BENCH_FAIL = re.compile(r"^BENCH FAIL \((\d+) errors?\)$")

# The bench looks at the handshake outputs 10 ps after it asserts core_rst_n.
# With the layout's delays no output can be known by then at the start of a
# run, so that error is told apart from all others, which end the check.
START_RESET = re.compile(r"^ERROR 0\.0\d\d ns, core cycle 0: .* 10 ps after core_rst_n fell$")

# Units for the toggle counts: the lanes' multiply-add stages by the
# registers that their logic feeds, then the units of the power breakdown
STAGES = ("s2", "s3", "s4", "s5")
STAGE_UNITS = tuple(
    (f"lane {lane} {stage}", (f"g_lane[{lane}].u_lane.u_fma.{stage}_",))
    for lane in range(3) for stage in STAGES) + UNITS


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

def write_sdf(args, out):
    """The timer's SDF of the routed layout, and a second file that delays
    every clocked input port by the mean clock arrival of its clock."""
    sdf = out / "delays.sdf"
    log = out / "sdf.log"
    environment = dict(os.environ, SDF_LIBS=" ".join(args.libs), SDF_ODB=args.odb,
                       SDF_SDC=args.sdc, SDF_SPEF=args.spef, SDF_OUT=str(sdf.resolve()))
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(args.layout) + [args.sdf_script], stdout=stream,
                                stderr=subprocess.STDOUT, env=environment, cwd=args.root)
    lines = log.read_text().splitlines()
    if result.returncode != 0 or f"SDF WRITTEN {sdf.resolve()}" not in lines:
        raise ValueError(f"no SDF from the timer, see {log}")

    arrivals = {}
    clocks = {}
    for line in lines:
        words = line.split()
        if line.startswith("CLOCK ARRIVAL ") and len(words) == 4:
            arrivals[words[2]] = float(words[3])
        elif line.startswith("PORT CLOCK ") and len(words) == 4:
            clocks[words[2]] = words[3]
    if not arrivals or not clocks or any(clock not in arrivals for clock in clocks.values() if clock != "none"):
        raise ValueError(f"no clock arrival or port clocks in {log}")

    # Port wires of the top cell, as the timer wrote them
    rows = []
    scan_wires = 0
    with open(sdf) as stream:
        for line in stream:
            if line.startswith("  (CELLTYPE") and rows:
                break
            match = re.match(r"^\s*\(INTERCONNECT (\S+) (\S+) ", line)
            if match and "/" not in match.group(1):
                rows.append(match.groups())
            elif match and match.group(2).startswith("scan_out["):
                scan_wires += 1
    ports = out / "ports.sdf"
    entries = []
    for source, load in rows:
        clock = clocks.get(source)
        if clock is None:
            raise ValueError(f"{sdf}: port wire from {source}, which the timer did not list")
        if clock != "none":
            value = f"{arrivals[clock]:.1f}"
            entries.append(f"    (INTERCONNECT {source} {load} ({value}::{value}) ({value}::{value}))")
    if not entries:
        raise ValueError(f"{sdf}: no port wires to delay")
    ports.write_text('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "arlberg_icu")\n (DIVIDER /)\n (TIMESCALE 1ps)\n'
                     ' (CELL\n  (CELLTYPE "arlberg_icu")\n  (INSTANCE)\n  (DELAY\n   (INCREMENT\n'
                     + "\n".join(entries) + "\n   )\n  )\n )\n)\n")
    summary = {"arrivals_ps": arrivals, "delayed_ports": len(entries), "scan_out_wires": scan_wires,
               "unclocked_ports": sorted(port for port, clock in clocks.items() if clock == "none")}
    (out / "sdf.json").write_text(json.dumps(summary, indent=1))
    return sdf, ports, summary


def check_annotation(lines, files, log, unapplied=0, cells_expected=None):
    """Every cell, path, wire and check of each SDF file must be annotated,
    but for the wires into the scan outputs, which the bench leaves open
    and the simulator does not apply. The first file must also time every
    instance of the netlist that has an arc, and the top."""
    found = {}
    for line in lines:
        match = ANNOTATION.match(line)
        if match:
            found[match.group(1)] = [int(value) for value in match.groups()[2:]]
    for path in files:
        counts = found.get(str(path.resolve()))
        if counts is None:
            raise ValueError(f"no annotation summary for {path.name}, see {log}")
        matched, cells, missing, mismatched, paths, paths_applied, wires, wires_applied, unresolved, \
            checks, checks_applied, errors = counts
        allowed = unapplied if path == files[0] else 0
        if path == files[0] and cells_expected is not None and cells != cells_expected:
            raise ValueError(f"{path.name} times {cells} cells, the netlist has {cells_expected} with arcs and "
                             f"the top, see {log}")
        if matched != cells or missing or mismatched or paths != paths_applied or unresolved or errors \
                or wires - wires_applied not in (0, allowed) or checks != checks_applied:
            raise ValueError(f"{path.name} is not fully annotated: cells {matched}/{cells}, paths "
                             f"{paths_applied}/{paths}, wires {wires_applied}/{wires}, checks "
                             f"{checks_applied}/{checks}, parse errors {errors}, see {log}")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(args, top, plusargs, log, extra=(), timed=True):
    scope = f"{top}.{'bench.' if top == 'power_window' else ''}dut"
    delays = ["--sdf", f"{scope}={args.sdf.resolve()}", "--sdf", f"{scope}={args.ports.resolve()}",
              "--sdf-macros", MACROS] if timed else ["--gates"]
    command = shlex.split(args.simulator) + [
        "--top", top, "--files", str(args.files), "--threads", "1", *delays, *extra, *plusargs]
    started = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=args.root)
    return result.returncode, log.read_text().splitlines(), time.monotonic() - started


def timing_violations(path, start_ns, end_ns):
    """Timing check violations inside the window, by check and register family."""
    inside = collections.Counter()
    total = 0
    for number, line in enumerate(open(path)):
        if number == 0:
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            raise ValueError(f"{path}:{number + 1}: unparsed line")
        total += 1
        if start_ns * 1000 <= int(fields[0]) <= end_ns * 1000:
            family = re.sub(r"\[\d+\]", "[*]", fields[1].split(".dut.", 1)[-1])
            inside[f"{fields[3]} {family}"] += 1
    return total, inside


def bench_run(args, run, out):
    log = out / f"{run}.log"
    report = out / f"{run}_timing.txt"
    code, lines, seconds = simulate(args, "arlberg_icu_tb", [f"+test={run}", f"+period_ns={args.period_ns}"],
                                    log, ["--timing-report", str(report.resolve())])
    check_annotation(lines, (args.sdf, args.ports), log, args.scan_wires, args.cells_expected)
    figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE ") and len(line.split()) == 3)
    return {"code": code, "lines": lines, "figures": figures, "seconds": seconds, "log": log, "report": report}


def window_run(args, run, start, end, out, timed=True):
    name = run if timed else f"{ZERO}{run}"
    log = out / f"{name}_window.log"
    saif = out / f"{name}_nets.saif"
    code, lines, seconds = simulate(
        args, "power_window", [f"+test={run}", f"+period_ns={args.period_ns}", f"+window_end_ns={end}"], log,
        ["--activity", str(saif.resolve()), "--activity-scope", SCOPE, "--activity-from", str(round(start * 1000))],
        timed)
    if timed:
        check_annotation(lines, (args.sdf, args.ports), log, args.scan_wires, args.cells_expected)
    return {"code": code, "lines": lines, "seconds": seconds, "log": log, "saif": saif}


def cut(args, run, window):
    """End of the recorded part of a window: all of it, or its first
    window_ns where the window is cut short."""
    if args.window_ns is None or run not in args.cut_runs:
        return window["end_ns"]
    return min(window["end_ns"], round(window["start_ns"] + args.window_ns, 3))


def simulate_runs(args, out, zero_windows):
    """Bench and window runs of every window side by side, one thread each,
    the longest first. The window is the zero-delay run's, and the timed
    bench run must print the same one. A window cut short is also recorded
    without delays over the same part."""
    design = Netlist(args.netlist)
    args.cells_expected = 1 + sum(1 for cell in design.cells.values() if not cell.startswith(NO_ARCS))
    jobs = {}
    order = sorted(args.runs, key=lambda run: -cut(args, run, zero_windows[run]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(args.threads)) as pool:
        for run in order:
            jobs[(run, "window")] = pool.submit(window_run, args, run, zero_windows[run]["start_ns"],
                                                cut(args, run, zero_windows[run]), out)
        for run in order:
            jobs[(run, "bench")] = pool.submit(bench_run, args, run, out)
        if args.window_ns is not None:
            for run in [run for run in order if run in args.cut_runs]:
                jobs[(run, "zero")] = pool.submit(window_run, args, run, zero_windows[run]["start_ns"],
                                                  cut(args, run, zero_windows[run]), out, False)
    windows = {}
    for run in args.runs:
        bench = jobs[(run, "bench")].result()
        window = jobs[(run, "window")].result()
        start, end = zero_windows[run]["start_ns"], zero_windows[run]["end_ns"]
        recorded = cut(args, run, zero_windows[run])
        if (run, "zero") in jobs:
            zero = jobs[(run, "zero")].result()
            if zero["code"] != 0 or not any(line.startswith("WINDOW END") for line in zero["lines"]):
                raise ValueError(f"{run}: the zero-delay run of the cut window failed, see {zero['log']}")
            duration, activity = check_power.net_activity(zero["saif"])
            check_power.write_pin_activity(design, duration, activity, out / f"{ZERO}{run}.saif")
        verdict = "PASS"
        if "BENCH PASS" not in bench["lines"]:
            errors = [line for line in bench["lines"] if line.startswith("ERROR")]
            counts = [int(match.group(1)) for match in map(BENCH_FAIL.match, bench["lines"]) if match]
            if not errors or counts != [len(errors)] or not all(START_RESET.match(line) for line in errors):
                raise ValueError(f"{run}: the bench does not pass on the timed netlist "
                                 f"({'; '.join(errors[:3]) or 'no verdict'}), see {bench['log']}")
            verdict = "FAIL at the start-up reset check alone"
        if bench["code"] != 0:
            raise ValueError(f"{run}: the simulator ended with code {bench['code']}, see {bench['log']}")
        try:
            timed_window = (float(bench["figures"][f"{run}_start_ns"]), float(bench["figures"][f"{run}_end_ns"]))
        except (KeyError, ValueError):
            raise ValueError(f"{run}: no window in the bench's FIGURE lines, see {bench['log']}")
        if timed_window != (start, end):
            raise ValueError(f"{run}: the timed window {timed_window[0]} to {timed_window[1]} ns is not the "
                             f"zero-delay one, {start} to {end} ns")
        repeated = check_power.bench_lines(window["lines"])
        expected = [line for line in check_power.bench_lines(bench["lines"]) if not line.startswith("[")]
        repeated = [line for line in repeated if not line.startswith("[")]
        if window["code"] != 0 or not any(line.startswith("WINDOW END") for line in window["lines"]) \
                or repeated != expected[:len(repeated)]:
            raise ValueError(f"{run}: the window run did not repeat the bench run, see {window['log']}")

        total, inside = timing_violations(bench["report"], start, end)
        duration, activity = check_power.net_activity(window["saif"])
        pins = check_power.write_pin_activity(design, duration, activity, out / f"{run}.saif")
        windows[run] = {"start_ns": start, "end_ns": end, "recorded_end_ns": recorded, "nets": len(activity),
                        "pins": pins,
                        "bench": verdict, "bench_seconds": round(bench["seconds"]),
                        "window_seconds": round(window["seconds"]),
                        "violations": total, "violations_in_window": dict(inside)}
        print(f"  {run:9s} window {start:10.3f} to {end:10.3f} ns, recorded to {recorded:10.3f} ns, "
              f"{len(activity)} nets, bench run "
              f"{bench['seconds'] / 60:.1f} min, window run {window['seconds'] / 60:.1f} min, "
              f"{total} timing check violations, {sum(inside.values())} in the window, bench {verdict}")
    (out / "windows.json").write_text(json.dumps(windows, indent=1))
    return windows


# ----------------------------------------------------------------------------
# Toggle counts
# ----------------------------------------------------------------------------

def net_toggles(path):
    duration, activity = check_power.net_activity(path)
    return {net: int(re.search(r"\(TC (\d+)\)", value).group(1)) for net, value in activity.items()}


def toggles_by_unit(design, runs, out):
    """Toggles of the nets driven by each unit's cells, zero-delay and timed.
    A cell belongs to the unit whose registers it feeds, as in the power
    breakdown; the clock tree is counted apart."""
    clock = clock_nets(design, [port for port in ("core_clk", "fab_clk") if port in design.ports])
    units, sources = attribute(design, STAGE_UNITS)
    owner = {}
    for name in design.cells:
        group = group_of(design, name, clock)
        owners = units[name]
        if len(owners) > 1 and group != "clock" and len(sources.get(name, ())) == 1:
            owners = sources[name]
        if group == "clock":
            owner[name] = "clock tree"
        elif group == "macro":
            owner[name] = "macros"
        else:
            owner[name] = next(iter(owners)) if len(owners) == 1 else "shared"
    unit_of_net = {net: owner[name] for net, (name, _pin) in design.drivers.items() if name in owner}

    table = {}
    for run in runs:
        counts = {}
        for label, path in (("zero", out / f"{ZERO}{run}_nets.saif"), ("timed", out / f"{run}_nets.saif")):
            sums = collections.Counter()
            for net, toggles in net_toggles(path).items():
                sums[unit_of_net.get(net, "ports")] += toggles
            counts[label] = sums
        table[run] = counts
    return table


def toggle_lines(table, runs):
    names = [f"lane {lane} {stage}" for lane in range(3) for stage in STAGES]
    names += [unit for unit, _ in UNITS] + ["shared", "clock tree", "macros", "ports"]
    lines = []
    for run in runs:
        zero, timed = table[run]["zero"], table[run]["timed"]
        lines.append(f"{run}: net toggles by driving unit")
        lines.append(f"  {'unit':24s} {'zero-delay':>12s} {'timed':>12s} {'timed/zero':>10s}")
        for name in names + ["sum"]:
            if name == "sum":
                before, after = sum(zero.values()), sum(timed.values())
            else:
                before, after = zero.get(name, 0), timed.get(name, 0)
            ratio = f"{after / before:10.3f}" if before else f"{'-':>10s}"
            lines.append(f"  {name:24s} {before:12d} {after:12d} {ratio}")
        lines.append("")
    return lines


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def link(target, path):
    path.unlink(missing_ok=True)
    path.symlink_to(target.resolve())


def report_power(args, out, windows):
    """Power of the timed and the zero-delay activity in one timer session.
    The zero-delay activity of a whole window is the routed power check's;
    a window cut short has its own, and the whole window's is reported too."""
    zero_dir = pathlib.Path(args.zero_delay)
    names = [f"{TIMED}{run}" for run in args.runs] + [f"{ZERO}{run}" for run in args.runs]
    for run in args.runs:
        link(out / f"{run}.saif", out / f"{TIMED}{run}.saif")
        if windows[run]["recorded_end_ns"] == windows[run]["end_ns"]:
            link(zero_dir / f"{run}.saif", out / f"{ZERO}{run}.saif")
            link(zero_dir / f"{run}_nets.saif", out / f"{ZERO}{run}_nets.saif")
        else:
            link(zero_dir / f"{run}.saif", out / f"{WHOLE}{run}.saif")
            names.append(f"{WHOLE}{run}")
    report = argparse.Namespace(**vars(args))
    report.runs = names
    power = check_power.report_power(report, out, Netlist(args.netlist))
    return {name[len(TIMED):] if name.startswith(TIMED) else name: value for name, value in power.items()}


def ratios(power, prefix=""):
    full = power[f"{prefix}workload"][0]
    if full <= 0:
        raise ValueError("no full-load power")
    return full, {run: power[f"{prefix}{run}"][0] / full for run in LIMITS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", nargs="+", default=["sdf", "simulate", "report"],
                        choices=["sdf", "simulate", "report"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--odb", required=True, help="routed database that the timer reads")
    parser.add_argument("--spef", required=True, help="extracted parasitics of that database")
    parser.add_argument("--layout", required=True, help="command line of the layout tool that writes the SDF")
    parser.add_argument("--sdf-script", required=True)
    parser.add_argument("--cell-models")
    parser.add_argument("--ram-models", nargs="+", default=[])
    parser.add_argument("--bench", nargs="+", default=[])
    parser.add_argument("--wrapper")
    parser.add_argument("--simulator")
    parser.add_argument("--threads", default="4", help="simulations side by side, one thread each")
    parser.add_argument("--period-ns", default="0.889")
    parser.add_argument("--timer")
    parser.add_argument("--power-script")
    parser.add_argument("--lefs", nargs="+", default=[])
    parser.add_argument("--libs", nargs="+", default=[])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--zero-delay", required=True, help="folder of the zero-delay power check")
    parser.add_argument("--runs", nargs="+", default=list(RUNS), choices=RUNS)
    parser.add_argument("--macro-idle-max-mw", type=float)
    parser.add_argument("--window-ns", type=float,
                        help="record only the first part of the windows of --cut-runs, which would take too long")
    parser.add_argument("--cut-runs", nargs="+", default=["workload", "half"], choices=RUNS)
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    args.corner = "slow"
    zero_dir = pathlib.Path(args.zero_delay)
    for path in (args.netlist, args.def_file, args.odb, args.spef, args.sdc):
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")
    try:
        zero_windows = json.loads((zero_dir / "windows.json").read_text())
    except (OSError, ValueError):
        fail(f"no zero-delay windows in {zero_dir}; run the routed power check first")
    missing = [f"{run}{suffix}" for run in args.runs for suffix in (".saif", "_nets.saif")
               if not (zero_dir / f"{run}{suffix}").is_file()] + [run for run in args.runs if run not in zero_windows]
    if missing:
        fail(f"no zero-delay activity for {missing[0]} in {zero_dir}")
    if not (zero_dir / "files.f").is_file() or str(pathlib.Path(args.netlist).resolve()) not in \
            (zero_dir / "files.f").read_text().split():
        fail(f"the zero-delay activity in {zero_dir} is not of {args.netlist}")
    stale = [run for run in args.runs
             if (zero_dir / f"{run}_nets.saif").stat().st_mtime < pathlib.Path(args.netlist).stat().st_mtime]
    if stale:
        fail(f"the zero-delay activity of {stale[0]} in {zero_dir} is older than {args.netlist}")

    try:
        if "sdf" in args.steps:
            started = time.monotonic()
            args.sdf, args.ports, summary = write_sdf(args, out)
            args.scan_wires = summary["scan_out_wires"]
            print(f"  SDF of {args.odb} with {args.spef} in {time.monotonic() - started:.0f} s, ports delayed "
                  f"by the mean clock arrival ({', '.join(f'{clock} {value} ps' for clock, value in summary['arrivals_ps'].items())})")
        else:
            args.sdf, args.ports = out / "delays.sdf", out / "ports.sdf"
            if not args.sdf.is_file() or not args.ports.is_file() or not (out / "sdf.json").is_file():
                fail(f"no SDF in {out}")
            args.scan_wires = json.loads((out / "sdf.json").read_text())["scan_out_wires"]

        if "simulate" in args.steps:
            cells = pathlib.Path(args.cell_models).read_text().split()
            sources = cells + [args.netlist] + args.ram_models + args.bench + [args.wrapper]
            absent = [source for source in sources if not pathlib.Path(source).is_file()]
            if absent:
                fail(f"missing {absent[0]}")
            args.files = out / "files.f"
            args.files.write_text("\n".join(str(pathlib.Path(source).resolve()) for source in sources) + "\n")
            simulate_runs(args, out, zero_windows)

        if "report" not in args.steps:
            return
        windows = json.loads((out / "windows.json").read_text())
        if any(run not in windows or not (out / f"{run}.saif").is_file() for run in args.runs):
            fail(f"no timed activity for every window in {out}")
        design = Netlist(args.netlist)
        power = report_power(args, out, windows)
        toggles = toggles_by_unit(design, args.runs, out)
    except (OSError, ValueError) as error:
        fail(str(error))

    lines = ["standard-cell and macro power at the slow corner (mW)",
             f"  {'window':9s} {'cells zero':>11s} {'cells timed':>11s} {'timed/zero':>10s} "
             f"{'macros zero':>11s} {'macros timed':>12s}"]
    for run in args.runs:
        zero, timed = power[f"{ZERO}{run}"], power[run]
        lines.append(f"  {run:9s} {zero[0] * 1e3:11.3f} {timed[0] * 1e3:11.3f} {timed[0] / zero[0]:10.3f} "
                     f"{zero[1] * 1e3:11.3f} {timed[1] * 1e3:12.3f}")
    cut_runs = [run for run in args.runs if f"{WHOLE}{run}" in power]
    if cut_runs:
        lines.append("windows cut short: recorded part against the whole window, zero-delay (mW)")
        for run in cut_runs:
            window = windows[run]
            lines.append(f"  {run:9s} {window['start_ns']:.3f} to {window['recorded_end_ns']:.3f} of "
                         f"{window['end_ns']:.3f} ns: cells {power[f'{ZERO}{run}'][0] * 1e3:.3f} against "
                         f"{power[f'{WHOLE}{run}'][0] * 1e3:.3f}, macros {power[f'{ZERO}{run}'][1] * 1e3:.3f} "
                         f"against {power[f'{WHOLE}{run}'][1] * 1e3:.3f}")
    lines.append("")
    lines += toggle_lines(toggles, args.runs)
    lines.append("timing check violations inside the windows")
    for run in args.runs:
        found = windows[run]["violations_in_window"]
        lines.append(f"  {run:9s} {sum(found.values())}")
        for family, count in sorted(found.items(), key=lambda item: -item[1])[:10]:
            lines.append(f"    {count:6d}  {family}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    full, timed_ratios = ratios(power)
    zero_full, zero_ratios = ratios(power, ZERO)
    missed = [run for run in LIMITS if timed_ratios[run] > LIMITS[run]]
    unannotated = [run for run in args.runs if power[run][2] or power[f"{ZERO}{run}"][2]]
    if unannotated:
        missed.append(f"pins without activity in {', '.join(unannotated)}")
    in_window = {run: sum(windows[run]["violations_in_window"].values()) for run in args.runs}
    if cut_runs:
        missed.append(f"{', '.join(cut_runs)} recorded over their first {args.window_ns:g} ns alone")
    benches = [run for run in args.runs if windows[run]["bench"] != "PASS"]
    if benches:
        missed.insert(0, f"the bench fails in {', '.join(benches)} at its 10 ps start-up reset check alone, "
                         f"so these runs do not count")
    figures = (f"timed full {full * 1e3:.3f} mW (zero-delay {zero_full * 1e3:.3f}), "
               f"half {timed_ratios['half']:.1%} ({zero_ratios['half']:.1%}, limit 60%), "
               f"idle {timed_ratios['idle']:.1%} ({zero_ratios['idle']:.1%}, limit 15%), standard cells, slow corner; "
               f"macros {' / '.join(f'{power[run][1] * 1e3:.3f}' for run in args.runs)} mW timed at "
               f"{', '.join(args.runs)}")
    if args.macro_idle_max_mw is not None and "idle" in args.runs:
        if power["idle"][1] * 1e3 > args.macro_idle_max_mw:
            missed.append("macros at idle")
        figures += f" (idle limit {args.macro_idle_max_mw} mW)"
    figures += f"; timing check violations in the windows {sum(in_window.values())}"
    print(f"{CHECK} {'FAIL' if missed else 'PASS'}: {figures}" + (f"; missed: {', '.join(missed)}" if missed else ""))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"{CHECK} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
