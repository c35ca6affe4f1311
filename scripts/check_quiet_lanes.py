# ----------------------------------------------------------------------------
# check_quiet_lanes.py  Bench runs with the quiet-lane assertions
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

from netlist import Netlist

ASSERTIONS = ("quiet_lane_operand_gates", "bypass_lane_operand_gates", "quiet_lane_operands_held")
SUMMARY = re.compile(r"^QUIET (\S+) idle (\d+) bypass-only (\d+) held (\d+)$")
LANE_COUNT = re.compile(r"^test \S+, core period .*, (\d+) lanes$")
PARAMETER = re.compile(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)\s*;")
WORDS = 16
GATE_TOP = "icu_lane_quiet_gates"
CHECK = "quiet-lanes"
NAMES_FILE = "icu_lane_quiet_names.svh"


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def bench_runs(design):
    """The bench's runs as the design description lists them, each with a unique label."""
    runs = []
    seen = collections.Counter()
    for line in json.loads(pathlib.Path(design).read_text())["bench"]["plusargs"]:
        plusargs = line.split()
        tests = [word.split("=", 1)[1] for word in plusargs if word.startswith("+test=")]
        if len(tests) != 1:
            raise ValueError(f"no single +test in the bench run '{line}'")
        seen[tests[0]] += 1
        label = tests[0] if seen[tests[0]] == 1 else f"{tests[0]}{seen[tests[0]]}"
        runs.append((label, plusargs))
    if not runs:
        raise ValueError(f"{design} lists no bench runs")
    return runs


# ----------------------------------------------------------------------------
# Netlist names
# ----------------------------------------------------------------------------

def flop_value(design, name):
    """Verilog expression of a flop's state, or None when the netlist lacks it."""
    if name not in design.cells:
        return None
    pins = design.pins[name]
    reference = f"bench.dut.\\{name} "
    if "Q" in pins:
        return f"{reference}.Q"
    if "QN" in pins:
        return f"~{reference}.QN"
    return None


def gate_enable(design, name):
    if design.cells.get(name, "").startswith("ICG") and "ENA" in design.pins[name]:
        return f"bench.dut.\\{name} .ENA"
    return None


def bits(base, width):
    return [f"{base}[{bit}]" for bit in reversed(range(width))]


def lane_names(lane, contexts):
    """Gate and register names of one lane, most significant first in each group."""
    prefix = f"g_lane[{lane}].u_lane."
    gate = lambda path: f"{prefix}{path}.u_cell"
    flop = lambda path: f"{prefix}{path}$_DFF_P_"
    return {
        "busy": [flop(bit) for bit in bits("busy", contexts)],
        "issue_gates": [gate("u_gate_fetch"), gate("u_gate_load"), gate("u_gate_operand")],
        "index_gates": [gate(f"u_gate_s{stage}") for stage in (5, 4, 3, 2)],
        "arithmetic_gates": [gate(f"u_fma.u_gate_{name}") for name in
                             ("second_round", "first_round", "second_sum", "first_sum", "add", "multiply")],
        "counter_gates": [gate(f"g_context_state[{c}].u_gate_counter") for c in reversed(range(contexts))],
        "instance_gates": [gate(f"g_context_state[{c}].u_gate_instance") for c in reversed(range(contexts))],
        "word_gates": [gate(f"g_context[{c}].g_word[{k}].u_gate_word")
                       for c in reversed(range(contexts)) for k in reversed(range(WORDS))],
        "operand_registers": [flop(bit) for register in ("s1_raw_a", "s1_raw_b", "s1_raw_c")
                              for bit in bits(register, 32)],
        "multiplier_inputs": [flop(bit) for register, width in
                              (("u_fma.s2_mantissa_a", 24), ("u_fma.s2_digit_negative", 12),
                               ("u_fma.s2_digit_one", 13), ("u_fma.s2_digit_two", 12))
                              for bit in bits(register, width)],
    }


def write_names(netlist, sizes, path):
    """Writes the netlist's wiring of the checks and returns the names by
    check, found and missing, and the lane gates that no check knows."""
    design = Netlist(netlist)
    lanes, contexts, slots = sizes["LANES"], sizes["CONTEXTS"], sizes["DRAW_SLOTS"]
    shared = {
        "core_rst_sync_n": ["u_core_reset.stage2$_DFF_PN0_"],
        "slot_valid": [f"u_draw_table.slot_valid[{s}]$_DFFE_PP_" for s in reversed(range(slots))],
        "slot_bypass": [f"u_draw_table.g_slot[{s}].bypass$_DFF_P_" for s in reversed(range(slots))],
        "load_request": [f"u_issue.load_request[{lane}]$_DFF_P_" for lane in reversed(range(lanes))],
    }
    groups = {("", signal): names for signal, names in shared.items()}
    for lane in range(lanes):
        for signal, names in lane_names(lane, contexts).items():
            groups[(lane, signal)] = names

    # Every lane gate but the control clock's must be in a group
    known = {name for names in groups.values() for name in names}
    extra = sorted(name for name, cell in design.cells.items()
                   if cell.startswith("ICG") and name.startswith("g_lane[") and ".u_lane." in name
                   and not name.endswith(".u_gate_control.u_cell") and name not in known)

    lines = [f"// Written by check_quiet_lanes.py from {netlist}", ""]
    missing = collections.defaultdict(list)
    for (lane, signal), names in groups.items():
        read = gate_enable if signal.endswith("_gates") else flop_value
        values = []
        for name in names:
            value = read(design, name)
            if value is None:
                missing[signal].append(name)
                value = "1'bx"
            values.append(value)
        target = f"{signal}[{lane}]" if lane != "" else signal
        if signal == "core_rst_sync_n":
            values = [f"{values[0]} | bench.test_mode"]
        lines.append(f"assign {target} = {{\n  " + ",\n  ".join(values) + "\n};")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    found = collections.Counter()
    total = collections.Counter()
    for (lane, signal), names in groups.items():
        total[signal] += len(names)
        found[signal] += len(names) - sum(name in missing[signal] for name in names)
    return found, total, missing, extra


# Signals that each check reads
CHECK_SIGNALS = {
    "quiet_lane_operand_gates": ("core_rst_sync_n", "load_request", "busy", "issue_gates", "index_gates",
                                 "arithmetic_gates", "counter_gates", "instance_gates", "word_gates"),
    "bypass_lane_operand_gates": ("core_rst_sync_n", "slot_valid", "slot_bypass", "load_request", "busy",
                                  "issue_gates", "index_gates", "arithmetic_gates", "counter_gates",
                                  "instance_gates", "word_gates"),
    "quiet_lane_operands_held": ("core_rst_sync_n", "slot_valid", "slot_bypass", "load_request", "busy",
                                 "operand_registers", "multiplier_inputs"),
}


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def simulate(args, files, top, label, plusargs, gates, out):
    command = shlex.split(args.simulator) + ["--top", top, "--files", str(files), "--threads", args.threads]
    if gates:
        command.append("--gates")
    log = out / f"{label}.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command + plusargs, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    lines = log.read_text().splitlines()
    lanes = [int(match.group(1)) for match in map(LANE_COUNT.match, lines) if match]
    summaries = [tuple(map(int, match.groups()[1:])) for match in map(SUMMARY.match, lines) if match]
    failures = collections.Counter()
    first = None
    for line in lines:
        for assertion in ASSERTIONS:
            if line.startswith("ERROR") and f".{assertion}" in line:
                failures[assertion] += 1
                first = first or line
    totals = [sum(column) for column in zip(*summaries)] or [0, 0, 0]

    problems = []
    if failures:
        problems.append(", ".join(f"{assertion} {count}" for assertion, count in failures.items()))
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS")
    # A run may hold several tests, each of which names the lane count.
    if len(set(lanes)) != 1 or len(summaries) != lanes[0]:
        problems.append(f"{len(summaries)} lane summaries for {lanes[0] if lanes else 'no'} lanes")
    if result.returncode != 0 and not problems:
        problems.append(f"simulator code {result.returncode}")
    text = (f"{label:12s} idle {totals[0]:7d}  bypass-only {totals[1]:7d}  held {totals[2]:7d} lane-cycles, "
            f"{seconds:6.1f} s")
    if problems:
        text += f"  ({'; '.join(problems)}; {first or 'see ' + str(log)})"
    return not problems, text, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the bench's runs")
    parser.add_argument("--package", required=True, help="package with LANES, CONTEXTS and DRAW_SLOTS")
    parser.add_argument("--rtl", nargs="+", default=[])
    parser.add_argument("--rtl-models", nargs="+", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--cell-models", help="file list of the cell models, for the netlist")
    parser.add_argument("--ram-models", nargs="+", default=[])
    parser.add_argument("--bench", nargs="+", required=True, help="package and testbench sources")
    parser.add_argument("--checker", required=True, help="assertions bound into the RTL")
    parser.add_argument("--gate-checker", help="top that wires the assertions to the netlist")
    parser.add_argument("--runs", nargs="+", help="labels of the runs to simulate, all by default")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    global CHECK
    gates = bool(args.netlist)
    if gates:
        CHECK = "quiet-lanes-netlist"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    runs = bench_runs(args.design)
    if args.runs:
        unknown = sorted(set(args.runs) - {label for label, _ in runs})
        if unknown:
            fail(f"no bench run {', '.join(unknown)} in {args.design}")
        runs = [(label, plusargs) for label, plusargs in runs if label in args.runs]

    # Sources, each once, in order
    if gates:
        if not args.cell_models or not pathlib.Path(args.cell_models).is_file() or not args.gate_checker:
            fail("the netlist needs a file list of cell models and the gate-level top")
        sources = (pathlib.Path(args.cell_models).read_text().split() + [args.netlist] + args.ram_models
                   + args.bench + [args.checker, args.gate_checker])
    else:
        sources = args.rtl + args.rtl_models + args.bench + [args.checker]
    missing = [source for source in sources if not pathlib.Path(source).is_file()]
    if missing:
        fail(f"missing {missing[0]}")
    sources = [str(pathlib.Path(source).resolve()) for source in sources]
    listing = list(dict.fromkeys(sources))

    if gates:
        sizes = {name: int(value) for name, value in PARAMETER.findall(pathlib.Path(args.package).read_text())}
        if not {"LANES", "CONTEXTS", "DRAW_SLOTS"} <= set(sizes):
            fail(f"no LANES, CONTEXTS or DRAW_SLOTS in {args.package}")
        found, total, missing, extra = write_names(args.netlist, sizes, out / NAMES_FILE)
        for signal in total:
            print(f"  names  {signal:18s} {found[signal]:4d} of {total[signal]:4d} in the netlist")
        unmapped = [name for name, signals in CHECK_SIGNALS.items() if any(missing[signal] for signal in signals)]
        for name in unmapped:
            absent = [item for signal in CHECK_SIGNALS[name] for item in missing[signal]]
            print(f"  FAIL   {name} not mapped, {len(absent)} names missing (first {absent[0]})")
        if extra:
            print(f"  FAIL   {len(extra)} lane clock gates outside the checks (first {extra[0]})")
        if unmapped or extra:
            fail(f"{len(unmapped)} of {len(CHECK_SIGNALS)} checks not mapped, "
                        f"{len(extra)} lane gates unknown, in {args.netlist}")
        listing.insert(0, f"+incdir+{out.resolve()}")

    files = out / "files.f"
    files.write_text("\n".join(listing) + "\n")
    top = GATE_TOP if gates else pathlib.Path(args.bench[-1]).stem

    results = []
    for label, plusargs in runs:
        results.append(simulate(args, files, top, label, plusargs, gates, out))
        passed, text, _ = results[-1]
        print(f"  {'pass' if passed else 'FAIL'}   {text}", flush=True)

    clean = sum(passed for passed, _, _ in results)
    idle, bypass, held = (sum(column) for column in zip(*(totals for _, _, totals in results)))
    verdict = "PASS" if clean == len(results) and idle and held else "FAIL"
    design = "netlist " + args.netlist if gates else "RTL"
    print(f"{CHECK} {verdict}: {clean} of {len(results)} bench runs clean on the {design}, "
          f"{idle} idle, {bypass} bypass-only and {held} held lane-cycles judged")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"{CHECK} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
