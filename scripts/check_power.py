# ----------------------------------------------------------------------------
# check_power.py  Idle and half-load power against full load
# ----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

from netlist import Netlist
from power_breakdown import attribute, clock_nets, group_of, read_instances

CHECK = "power"
RUNS = ("workload", "half", "idle", "bypass")
LIMITS = {"idle": 0.15, "half": 0.60}
LANE_WINDOWS = ("idle", "bypass")
LANES = ("lane 0", "lane 1", "lane 2")
SCOPE = "power_window.bench.dut"
ACTIVITY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def simulate(args, top, plusargs, log, extra=()):
    command = shlex.split(args.simulator) + [
        "--top", top, "--files", str(args.files), "--gates", "--threads", args.threads, *extra, *plusargs]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=args.root)
    return result.returncode, log.read_text().splitlines()


def bench_lines(lines):
    """The lines that the bench prints, without the simulator's warnings."""
    return [line for line in lines if "warning" not in line.lower() and not line.startswith("WINDOW END")]


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def net_activity(path):
    """Activity of the nets directly in the design instance, by net name."""
    activity = {}
    stack = []
    duration = None
    for line in open(path):
        line = line.strip()
        if line.startswith("(DURATION"):
            duration = line.split()[1].rstrip(")")
        elif line.startswith("(INSTANCE"):
            stack.append(line.split(None, 1)[1])
        elif line == "(NET":
            stack.append("NET")
        elif line == ")":
            if stack:
                stack.pop()
        elif stack[-2:] and stack[-1] == "NET" and len(stack) == len(SCOPE.split(".")) + 1:
            match = ACTIVITY.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line {line[:80]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    if duration is None or not activity:
        raise ValueError(f"{path}: no duration or no nets under {SCOPE}")
    return duration, activity


def write_pin_activity(design, duration, activity, path):
    """The same activity on every pin of each net, so that the timer needs no net names."""
    def escape(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    by_instance = {}
    for name, connections in design.pins.items():
        rows = [f"({escape(pin)} {activity[net]})" for pin, net in connections.items() if net in activity]
        if rows:
            by_instance[name] = rows
    ports = [f"({escape(net)} {value})" for net, value in activity.items() if net in design.ports]
    with open(path, "w") as stream:
        stream.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                     f"(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE dut\n(NET\n")
        stream.write("\n".join(ports) + "\n)\n")
        for name, rows in by_instance.items():
            stream.write(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(rows) + "\n))\n")
        stream.write("))\n")
    return sum(len(rows) for rows in by_instance.values())


def simulate_runs(args, out):
    design = Netlist(args.netlist)
    windows = {}
    for run in args.runs:
        # First pass: the bench must pass on the netlist and print its window.
        code, lines = simulate(args, "arlberg_icu_tb", [f"+test={run}", f"+period_ns={args.period_ns}"],
                               out / f"{run}.log")
        figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE ") and len(line.split()) == 3)
        try:
            start, end = float(figures[f"{run}_start_ns"]), float(figures[f"{run}_end_ns"])
        except (KeyError, ValueError):
            fail(f"{run}: no window in the bench's FIGURE lines, see {out / (run + '.log')}")
        if code != 0 or "BENCH PASS" not in lines:
            fail(f"{run}: the bench does not pass on the netlist, see {out / (run + '.log')}")

        # Second pass: the same run, recording activity over the window only.
        saif = out / f"{run}_nets.saif"
        code, window_lines = simulate(
            args, "power_window", [f"+test={run}", f"+period_ns={args.period_ns}", f"+window_end_ns={end}"],
            out / f"{run}_window.log",
            ["--activity", str(saif.resolve()), "--activity-scope", SCOPE,
             "--activity-from", str(round(start * 1000))])
        repeated = bench_lines(window_lines)
        if code != 0 or not any(line.startswith("WINDOW END") for line in window_lines) \
                or repeated != bench_lines(lines)[:len(repeated)]:
            fail(f"{run}: the window run did not repeat the bench run, see {out / (run + '_window.log')}")

        duration, activity = net_activity(saif)
        pins = write_pin_activity(design, duration, activity, out / f"{run}.saif")
        windows[run] = {"start_ns": start, "end_ns": end, "nets": len(activity), "pins": pins}
        print(f"  {run:9s} window {start:10.3f} to {end:10.3f} ns, {len(activity)} nets, {pins} pins")
    (out / "windows.json").write_text(json.dumps(windows, indent=1))


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def report_power(args, out, design):
    environment = dict(os.environ, POWER_LEFS=" ".join(args.lefs), POWER_LIBS=" ".join(args.libs),
                       POWER_DEF=str(pathlib.Path(args.def_file).resolve()), POWER_SDC=args.sdc,
                       POWER_DIR=str(out.resolve()), POWER_WINDOWS=" ".join(args.runs), POWER_SCOPE="dut",
                       POWER_INSTANCE_WINDOWS=" ".join(run for run in args.runs if run in LANE_WINDOWS))
    log = out / "power.log"
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(args.timer) + [args.power_script], stdout=stream,
                                stderr=subprocess.STDOUT, env=environment, cwd=args.root)
    if result.returncode != 0:
        raise ValueError(f"the power report ended with code {result.returncode}, see {log}")

    power = {}
    run = None
    for line in log.read_text().splitlines():
        words = line.split()
        if line.startswith("POWER WINDOW "):
            run = words[2]
            power[run] = {}
        elif run and len(words) >= 5 and words[0] in GROUPS:
            power[run][words[0]] = float(words[4])
        elif run and len(words) == 2 and words[0] == "unannotated":
            power[run]["unannotated"] = 0
            power[run]["open"] = 0
        elif run and len(words) == 1 and "/" in words[0] and "unannotated" in power[run]:
            name, pin = words[0].rsplit("/", 1)
            connected = pin in design.pins.get(name.replace("\\", ""), {})
            power[run]["unannotated" if connected else "open"] += 1

    results = {}
    for run in args.runs:
        groups = power.get(run, {})
        if set(groups) != set(GROUPS) | {"unannotated", "open"}:
            raise ValueError(f"{run}: no complete power report, see {log}")
        results[run] = (groups["Total"] - groups["Macro"] - groups["Pad"], groups["Macro"], groups["unannotated"],
                        groups["open"])
    return results


def lane_power(design, path, clock_ports):
    """Standard-cell power of the lanes, with their fan-in logic and clock
    branches, as the power breakdown attributes it."""
    clock = clock_nets(design, [port for port in clock_ports if port in design.ports])
    units, sources = attribute(design)
    total = 0.0
    for name, (dynamic, leakage) in read_instances(path).items():
        if name not in design.cells or group_of(design, name, clock) == "macro":
            continue
        owners = units[name]
        if len(owners) > 1 and group_of(design, name, clock) != "clock" and len(sources.get(name, ())) == 1:
            owners = sources[name]
        if len(owners) == 1 and next(iter(owners)) in LANES:
            total += dynamic + leakage
    return total


def spare_leakage(design, path):
    """Leakage of the spare cells and of every standard cell, in one window."""
    rows = read_instances(path)
    spares = [name for name in design.cells if name.startswith("spare_")]
    missing = [name for name in spares if name not in rows]
    if missing:
        raise ValueError(f"{path}: no power for {len(missing)} spare cells ({missing[0]})")
    cells = sum(leakage for name, (_dynamic, leakage) in rows.items()
                if name in design.cells and not design.cells[name].startswith("fakeram"))
    return len(spares), sum(rows[name][1] for name in spares), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", nargs="+", default=["simulate", "report"], choices=["simulate", "report"])
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--cell-models")
    parser.add_argument("--ram-models", nargs="+", default=[])
    parser.add_argument("--bench", nargs="+", default=[], help="package and testbench sources")
    parser.add_argument("--wrapper")
    parser.add_argument("--simulator")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--period-ns", default="0.889")
    parser.add_argument("--timer", help="OpenROAD command line that runs the power script")
    parser.add_argument("--power-script")
    parser.add_argument("--lefs", nargs="+", default=[])
    parser.add_argument("--libs", nargs="+", default=[])
    parser.add_argument("--sdc")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--runs", nargs="+", default=list(RUNS), choices=RUNS)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fab_clk"])
    parser.add_argument("--macro-idle-max-mw", type=float,
                        help="bound on the macros' power in the idle run, where one is set")
    parser.add_argument("--full-max-mw", type=float, help="bound on full-load standard-cell power")
    parser.add_argument("--half-max", type=float, default=LIMITS["half"], help="bound on the half-load ratio")
    parser.add_argument("--idle-max", type=float, default=LIMITS["idle"], help="bound on the idle ratio")
    parser.add_argument("--leakage-max-mw", type=float,
                        help="bound on standard-cell leakage, read in the idle window")
    parser.add_argument("--macro-max-mw", type=float, nargs=3, metavar=("FULL", "HALF", "IDLE"),
                        help="bounds on the macros' power in the full, half and idle windows")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    missing = [run for run in ("workload", *LIMITS) if run not in args.runs]
    if missing:
        fail(f"the runs must include {', '.join(missing)}")

    if "simulate" in args.steps:
        cells = pathlib.Path(args.cell_models).read_text().split()
        sources = cells + [args.netlist] + args.ram_models + args.bench + [args.wrapper]
        missing = [source for source in sources if not pathlib.Path(source).is_file()]
        if missing:
            fail(f"missing {missing[0]}")
        args.files = out / "files.f"
        args.files.write_text("\n".join(str(pathlib.Path(source).resolve()) for source in sources) + "\n")
        try:
            simulate_runs(args, out)
        except (OSError, ValueError) as error:
            fail(str(error))

    if "report" in args.steps:
        for run in args.runs:
            if not (out / f"{run}.saif").is_file():
                fail(f"no activity for {run} in {out}")
        if not args.def_file or not pathlib.Path(args.def_file).is_file():
            fail(f"no placed DEF at {args.def_file}")

        try:
            design = Netlist(args.netlist)
            power = report_power(args, out, design)
            lanes = {run: lane_power(design, out / f"{run}_instances.tsv", args.clocks)
                     for run in args.runs if run in LANE_WINDOWS}
            spare_count, spare_watts, leakage_watts = spare_leakage(design, out / "idle_instances.tsv")
        except (OSError, ValueError) as error:
            fail(str(error))

        for run, (cells, macros, unannotated, open_outputs) in power.items():
            print(f"  {run:9s} standard cells {cells * 1e3:8.3f} mW   macros {macros * 1e3:8.3f} mW   "
                  f"connected pins without activity {unannotated}, open outputs {open_outputs}")
        for run, value in lanes.items():
            print(f"  {run:9s} lanes {value * 1e3:8.3f} mW")
        spare_share = spare_watts / leakage_watts if leakage_watts else 0.0
        print(f"  spares    {spare_count} cells, leakage {spare_watts * 1e6:.3f} uW in the idle window, "
              f"{spare_share:.2%} of standard-cell leakage, included in every standard-cell figure")
        full = power["workload"][0]
        if full <= 0:
            fail("no full-load power")
        limits = {"half": args.half_max, "idle": args.idle_max}
        ratios = {run: power[run][0] / full for run in LIMITS}
        missed = [run for run in LIMITS if ratios[run] > limits[run] or power[run][2]]
        figures = f"full {full * 1e3:.3f} mW"
        if args.full_max_mw is not None:
            figures += f" (limit {args.full_max_mw} mW)"
            if full * 1e3 > args.full_max_mw:
                missed.append("full load")
        figures += (f", half {ratios['half']:.1%} (limit {limits['half']:.1%}), "
                    f"idle {ratios['idle']:.1%} (limit {limits['idle']:.0%}), standard cells, {args.corner} corner")
        if args.leakage_max_mw is not None:
            figures += f", leakage {leakage_watts * 1e3:.3f} mW at idle (limit {args.leakage_max_mw} mW)"
            if leakage_watts * 1e3 > args.leakage_max_mw:
                missed.append("leakage")
        if spare_count:
            figures += f", spare cells' leakage included ({spare_watts * 1e6:.3f} uW, {spare_share:.2%} of leakage)"
        if args.macro_idle_max_mw is not None:
            macro_idle = power["idle"][1] * 1e3
            if macro_idle > args.macro_idle_max_mw:
                missed.append("macros at idle")
            figures += (f"; macros {power['workload'][1] * 1e3:.3f} / {power['half'][1] * 1e3:.3f} / "
                        f"{macro_idle:.3f} mW at full, half and idle (idle limit {args.macro_idle_max_mw} mW")
            if args.macro_max_mw is not None:
                figures += ", each at most {:.3f} / {:.3f} / {:.3f} mW".format(*args.macro_max_mw)
                macros = [power[run][1] * 1e3 for run in ("workload", "half", "idle")]
                if any(round(value, 3) > bound for value, bound in zip(macros, args.macro_max_mw)):
                    missed.append("macros")
            figures += ")"
        if missed:
            figures += f"; over: {', '.join(missed)}"
        print(f"{CHECK} {'FAIL' if missed else 'PASS'}: {figures}")
        sys.exit(1 if missed else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"{CHECK} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
