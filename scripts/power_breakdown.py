# ----------------------------------------------------------------------------
# power_breakdown.py  Standard-cell power by unit and group
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import pathlib
import shlex
import subprocess
import sys

from netlist import Netlist, is_flop

CHECK = "power breakdown"
GROUPS = ("clock", "sequential", "combinational", "leakage")
REPORT_GROUPS = {"Clock": "clock", "Sequential": "sequential", "Combinational": "combinational"}

# Units by the instance names of their registers, first match wins
UNITS = (
    ("lane 0",               ("g_lane[0].",)),
    ("lane 1",               ("g_lane[1].",)),
    ("lane 2",               ("g_lane[2].",)),
    ("issue",                ("u_issue.",)),
    ("cull and Hi-Z",        ("u_cull.",)),
    ("retire and compactor", ("u_survivor.u_retire.", "u_survivor.u_compactor.")),
    ("survivor buffer",      ("u_survivor.u_buffer.",)),
    ("rest",                 ("",)),
)
SHARED = "shared"
UNLOADED = "rest"

# Parts of the rest, for its own table
REST_PARTS = (
    ("input",             ("u_input.",)),
    ("record buffer",     ("u_record_buffer.",)),
    ("draw table",        ("u_draw_table.",)),
    ("replay",            ("u_survivor.u_replay.",)),
    ("end-of-draw queue", ("u_survivor.u_eod_queue.",)),
    ("credit",            ("u_survivor.u_credit.",)),
    ("registers",         ("u_regs.",)),
    ("resets and ports",  ("",)),
)

CLOCK_GATE = ("ICG",)
LATCH = ("DHL", "DLL")
MACRO = ("fakeram",)
CLOCK_INPUTS = {"CLK"}


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def unit_of(name, units=UNITS):
    for unit, prefixes in units:
        if name.startswith(prefixes):
            return unit
    return units[-1][0]


def is_anchor(cell):
    """Cells that take their unit from their own name."""
    return is_flop(cell) or cell.startswith(CLOCK_GATE + LATCH + MACRO)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def clock_nets(design, clock_ports):
    """Nets of the clock network, traced from the clock ports through
    combinational cells and through the clock pin of each clock gate."""
    nets = set(clock_ports)
    queue = list(clock_ports)
    while queue:
        net = queue.pop()
        for name, pin in design.loads.get(net, ()):
            cell = design.cells[name]
            if is_flop(cell) or cell.startswith(LATCH + MACRO):
                continue
            if cell.startswith(CLOCK_GATE) and pin not in CLOCK_INPUTS:
                continue
            for out_pin, out_net in design.pins[name].items():
                if design.drivers.get(out_net) == (name, out_pin) and out_net not in nets:
                    nets.add(out_net)
                    queue.append(out_net)
    return nets


def outputs(design, name):
    return [net for pin, net in design.pins[name].items() if design.drivers.get(net) == (name, pin)]


def attribute(design, names=UNITS):
    """Unit set of every instance: its own for registers, clock gates and
    macros, else the units of the registers and macros that it feeds. Where
    those are several, the units of the registers that feed the cell are
    given as well. The units are those of UNITS unless others are named."""
    units = {}
    for name, cell in design.cells.items():
        if is_anchor(cell):
            units[name] = frozenset([unit_of(name, names)])

    # Forward cones end at anchors and ports; the graph between them is acyclic.
    port_unit = frozenset([unit_of("", names)])
    order = []
    state = {}
    for start in design.cells:
        if start in units or start in state:
            continue
        stack = [(start, iter(outputs(design, start)), None)]
        state[start] = 1
        while stack:
            name, nets, loads = stack[-1]
            advanced = False
            while True:
                if loads is None:
                    net = next(nets, None)
                    if net is None:
                        break
                    loads = iter(design.loads.get(net, ()))
                    stack[-1] = (name, nets, loads)
                load = next(loads, None)
                if load is None:
                    loads = None
                    stack[-1] = (name, nets, None)
                    continue
                child = load[0]
                if child in units or child in state:
                    continue
                state[child] = 1
                stack.append((child, iter(outputs(design, child)), None))
                advanced = True
                break
            if not advanced:
                stack.pop()
                order.append(name)

    for name in order:
        found = set()
        for net in outputs(design, name):
            if net in design.ports:
                found |= port_unit
            for child, _ in design.loads.get(net, ()):
                found |= units.get(child, frozenset())
        units[name] = frozenset(found) if found else frozenset([UNLOADED])

    # Fan-in cones, for cells that feed several units
    sources = {}
    for name in reversed(order):
        found = set()
        for pin, net in design.pins[name].items():
            driver = design.drivers.get(net)
            if driver is None or driver[0] == name:
                found |= port_unit if net in design.ports else frozenset()
            elif is_anchor(design.cells[driver[0]]):
                found |= units[driver[0]]
            else:
                found |= sources.get(driver[0], frozenset())
        sources[name] = frozenset(found)
    return units, sources


def group_of(design, name, clock):
    cell = design.cells[name]
    if cell.startswith(MACRO):
        return "macro"
    driven = outputs(design, name)
    if driven and all(net in clock for net in driven):
        return "clock"
    if is_flop(cell) or cell.startswith(CLOCK_GATE + LATCH):
        return "sequential"
    return "combinational"


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def run_timer(args, windows, out):
    environment = dict(os.environ, POWER_LEFS=" ".join(args.lefs), POWER_LIBS=" ".join(args.libs),
                       POWER_DEF=str(pathlib.Path(args.def_file).resolve()), POWER_SDC=args.sdc,
                       POWER_DIR=str(pathlib.Path(args.power_dir).resolve()), POWER_WINDOWS=" ".join(windows),
                       POWER_TABLES=str(out.resolve()), POWER_SCOPE="dut")
    log = out / "units.log"
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(args.timer) + [args.power_script], stdout=stream,
                                stderr=subprocess.STDOUT, env=environment, cwd=args.root)
    if result.returncode != 0:
        fail(f"the power report ended with code {result.returncode}, see {log}")
    return log


def report_totals(log):
    """Group totals of report_power, by window."""
    totals = {}
    window = None
    for line in log.read_text().splitlines():
        words = line.split()
        if line.startswith("POWER WINDOW "):
            window = words[2]
            totals[window] = {}
        elif window and len(words) >= 5 and words[0] in REPORT_GROUPS:
            dynamic = float(words[1]) + float(words[2])
            totals[window][REPORT_GROUPS[words[0]]] = dynamic
            totals[window]["leakage"] = totals[window].get("leakage", 0.0) + float(words[3])
        elif window and len(words) == 2 and words[0] == "INSTANCES":
            totals[window]["instances"] = int(words[1])
    return totals


def read_instances(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unparsed line")
        rows[fields[0].replace("\\", "")] = (float(fields[1]) + float(fields[2]), float(fields[3]))
    return rows


def breakdown(design, units, sources, clock, rows):
    table = collections.defaultdict(lambda: dict.fromkeys(GROUPS, 0.0))
    shared = collections.defaultdict(float)
    rest = collections.defaultdict(lambda: dict.fromkeys(GROUPS, 0.0))
    groups = dict.fromkeys(GROUPS, 0.0)
    missing = [name for name in design.cells if name not in rows]
    for name, (dynamic, leakage) in rows.items():
        # Fill, tap and decap cells are in the layout alone and draw nothing.
        if name not in design.cells:
            if dynamic or leakage:
                raise ValueError(f"instance {name} has power and is not in the netlist")
            continue
        group = group_of(design, name, clock)
        if group == "macro":
            continue
        # A cell that feeds several units and is fed by one alone belongs to
        # that one, as the read multiplexer of a lane that also drives the
        # result port does. The clock tree keeps the units of its sinks.
        owners = units[name]
        if len(owners) > 1 and group != "clock" and len(sources.get(name, ())) == 1:
            owners = sources[name]
        unit = next(iter(owners)) if len(owners) == 1 else SHARED
        table[unit][group] += dynamic
        table[unit]["leakage"] += leakage
        groups[group] += dynamic
        groups["leakage"] += leakage
        if unit == SHARED:
            shared[(group, tuple(sorted(owners)))] += dynamic + leakage
        if unit == "rest":
            part = unit_of(name, REST_PARTS) if is_anchor(design.cells[name]) else "unnamed logic"
            rest[part][group] += dynamic
            rest[part]["leakage"] += leakage
    return table, shared, rest, groups, missing


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def milliwatts(value):
    return f"{value * 1e3:8.3f}"


def unit_table(title, table, names):
    lines = [title, f"  {'unit':24s} {'clock':>8s} {'seq':>8s} {'comb':>8s} {'leakage':>8s} {'total':>8s}"]
    totals = dict.fromkeys(GROUPS, 0.0)
    for name in names:
        row = table.get(name, dict.fromkeys(GROUPS, 0.0))
        for group in GROUPS:
            totals[group] += row[group]
        lines.append(f"  {name:24s} " + " ".join(milliwatts(row[group]) for group in GROUPS)
                     + " " + milliwatts(sum(row.values())))
    lines.append(f"  {'sum':24s} " + " ".join(milliwatts(totals[group]) for group in GROUPS)
                 + " " + milliwatts(sum(totals.values())))
    return lines, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--power-dir", required=True, help="folder with each window's pin activity")
    parser.add_argument("--windows", nargs="+", default=["workload", "half", "idle"])
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fab_clk"])
    parser.add_argument("--timer", help="OpenROAD command line; without it the instance tables are read as they are")
    parser.add_argument("--power-script")
    parser.add_argument("--lefs", nargs="+", default=[])
    parser.add_argument("--libs", nargs="+", default=[])
    parser.add_argument("--sdc")
    parser.add_argument("--root", default=".")
    parser.add_argument("--tolerance", type=float, default=0.001, help="relative difference allowed per group")
    parser.add_argument("--out", required=True, help="folder for the instance tables and the breakdown")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    power_dir = pathlib.Path(args.power_dir)
    windows = [window for window in args.windows if (power_dir / f"{window}.saif").is_file()]
    absent = [window for window in args.windows if window not in windows]
    if not windows or "workload" not in windows:
        fail(f"no full-load activity in {power_dir}")
    if args.timer:
        if not args.def_file or not pathlib.Path(args.def_file).is_file():
            fail(f"no DEF at {args.def_file}")
        log = run_timer(args, windows, out)
    else:
        log = out / "units.log"
    if not log.is_file():
        fail(f"no power log {log}")
    totals = report_totals(log)

    design = Netlist(args.netlist)
    clock = clock_nets(design, [port for port in args.clocks if port in design.ports])
    if not clock - set(args.clocks):
        fail(f"no clock network from {args.clocks}")
    units, sources = attribute(design)

    lines = []
    results = {}
    errors = []
    names = [unit for unit, _ in UNITS] + [SHARED]
    for window in windows:
        path = out / f"{window}_instances.tsv"
        if window not in totals or not path.is_file():
            fail(f"{window}: no instance power, see {log}")
        rows = read_instances(path)
        if len(rows) != totals[window].get("instances"):
            fail(f"{window}: {len(rows)} instance rows, the timer reported {totals[window].get('instances')}")
        table, shared, rest, groups, missing = breakdown(design, units, sources, clock, rows)
        if missing:
            errors.append(f"{window}: {len(missing)} netlist instances without power, first {missing[0]}")
        title = f"{window}: standard-cell power by unit (mW)"
        block, sums = unit_table(title, table, names)
        lines += block
        for group in GROUPS:
            reported = totals[window].get(group)
            if reported is None or abs(sums[group] - reported) > args.tolerance * max(reported, 1e-9):
                errors.append(f"{window}: {group} units sum to {sums[group] * 1e3:.4f} mW, "
                              f"the report gives {(reported or 0) * 1e3:.4f} mW")
        lines.append(f"  {'report':24s} " + " ".join(milliwatts(totals[window].get(group, 0)) for group in GROUPS))
        block, _ = unit_table(f"{window}: the rest by part (mW)", rest,
                              [part for part, _ in REST_PARTS] + ["unnamed logic"])
        lines += block
        lines.append(f"{window}: largest shared parts (mW)")
        for (group, owners), value in sorted(shared.items(), key=lambda item: -item[1])[:8]:
            lines.append(f"  {milliwatts(value)}  {group:13s} {', '.join(owners)}")
        lines.append("")
        results[window] = table

    # Scaling against full load and idle
    if {"workload", "half", "idle"} <= set(results):
        lines.append("half load against the line through idle and full load (mW)")
        lines.append(f"  {'unit':24s} {'full':>8s} {'half':>8s} {'idle':>8s} {'line':>8s} {'excess':>8s}")
        for name in names:
            full, half, idle = (sum(results[window].get(name, {}).values()) for window in ("workload", "half", "idle"))
            line = (full + idle) / 2
            lines.append(f"  {name:24s} {milliwatts(full)} {milliwatts(half)} {milliwatts(idle)} "
                         f"{milliwatts(line)} {milliwatts(half - line)}")
    if "bypass" in results:
        lanes = sum(sum(results["bypass"].get(f"lane {lane}", {}).values()) for lane in range(3))
        lines.append(f"bypass: lanes {lanes * 1e3:.3f} mW")

    (out / "breakdown.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if absent:
        errors.append(f"no activity for {', '.join(absent)}")
    if errors:
        for error in errors:
            print(f"  {error}")
        fail(f"{len(errors)} problems, see above")
    print(f"{CHECK} PASS: {len(windows)} windows, unit sums within {args.tolerance:.1%} of the report")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"{CHECK} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
