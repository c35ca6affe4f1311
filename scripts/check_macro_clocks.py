# ----------------------------------------------------------------------------
# check_macro_clocks.py  SRAM macro clock edges against their accesses
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time

from check_quiet_lanes import bench_runs

CHECK = "macro-clocks"
MONITOR_SUFFIX = ".u_clock_monitor"
SUMMARY_START = "MACRO CLOCK"
SUMMARY = re.compile(r"^MACRO CLOCK edges (\d+) accesses (\d+) without-access (\d+) unknown-edges (\d+) at (.+)$")


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def macro_name(path):
    """Instance path below the testbench, with netlist escapes taken off."""
    path = path.rstrip()
    if path.endswith(MONITOR_SUFFIX):
        path = path[:-len(MONITOR_SUFFIX)]
    path = path.split(".", 1)[1] if "." in path else path
    return path.replace("\\", "").replace(" ", "")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def simulate(args, files, top, label, plusargs, threads, gates, out):
    command = shlex.split(args.simulator) + ["--top", top, "--files", str(files), "--threads", str(threads)]
    if gates:
        command.append("--gates")
    log = out / f"{label}.log"
    start = time.monotonic()
    timed_out = False
    with open(log, "w") as stream:
        process = subprocess.Popen(command + plusargs, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            code = process.wait()
            timed_out = True
    seconds = time.monotonic() - start

    lines = log.read_text(errors="replace").splitlines()
    macros = {}
    problems = []
    unparsed = [line for line in lines if line.startswith(SUMMARY_START) and not SUMMARY.match(line)]
    for match in filter(None, map(SUMMARY.match, lines)):
        name = macro_name(match.group(5))
        if name in macros:
            problems.append(f"{name} reported twice")
        macros[name] = tuple(int(value) for value in match.groups()[:4])

    if timed_out:
        problems.append(f"timed out after {args.timeout} s")
    elif code != 0:
        problems.append(f"simulator code {code}")
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS")
    if unparsed:
        problems.append(f"{len(unparsed)} summary lines not parsed (first '{unparsed[0]}')")
    if len(macros) != args.macros:
        problems.append(f"{len(macros)} macros reported, {args.macros} expected")
    return {"label": label, "macros": macros, "problems": problems, "seconds": seconds, "log": log}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the bench's runs")
    parser.add_argument("--runs", nargs="+", required=True, help="labels of the bench runs to simulate")
    parser.add_argument("--rtl", nargs="+", default=[])
    parser.add_argument("--rtl-models", nargs="+", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--cell-models", help="file list of the cell models, for the netlist")
    parser.add_argument("--ram-models", nargs="+", default=[])
    parser.add_argument("--bench", nargs="+", required=True, help="package and testbench sources")
    parser.add_argument("--monitor", required=True, help="monitor bound into the macro models")
    parser.add_argument("--macros", type=int, default=9, help="macros that each run must report")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gates = bool(args.netlist)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    runs = bench_runs(args.design)
    unknown = sorted(set(args.runs) - {label for label, _ in runs})
    if unknown:
        fail(f"no bench run {', '.join(unknown)} in {args.design}")
    runs = [(label, plusargs) for label, plusargs in runs if label in args.runs]

    # Sources, each once, in order
    if gates:
        if not args.cell_models or not pathlib.Path(args.cell_models).is_file():
            fail("the netlist needs a file list of cell models")
        sources = (pathlib.Path(args.cell_models).read_text().split() + [args.netlist] + args.ram_models
                   + args.bench + [args.monitor])
    else:
        if not args.rtl:
            fail("no RTL and no netlist given")
        sources = args.rtl + args.rtl_models + args.bench + [args.monitor]
    missing = [source for source in sources if not pathlib.Path(source).is_file()]
    if missing:
        fail(f"missing {missing[0]}")
    listing = list(dict.fromkeys(str(pathlib.Path(source).resolve()) for source in sources))
    files = out / "files.f"
    files.write_text("\n".join(listing) + "\n")
    top = pathlib.Path(args.bench[-1]).stem

    # Runs side by side, the threads shared out
    jobs = max(1, min(args.threads, len(runs)))
    threads = max(1, args.threads // jobs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(simulate, args, files, top, label, plusargs, threads, gates, out)
                   for label, plusargs in runs]
        results = [future.result() for future in futures]

    # Table
    width = max([len(name) for result in results for name in result["macros"]] + [5])
    print(f"         {'run':12s} {'macro':{width}s} {'edges':>9s} {'accesses':>9s} {'without access':>15s} "
          f"{'unknown edges':>14s}")
    clocked = []
    unused = []
    edges_total = 0
    for result in results:
        for name, (edges, accesses, without, unknown_edges) in result["macros"].items():
            edges_total += edges
            bad = without > 0 or accesses == 0
            if without:
                clocked.append((result["label"], name, without, edges))
            if not accesses:
                unused.append((result["label"], name))
            print(f"  {'FAIL' if bad else 'pass'}   {result['label']:12s} {name:{width}s} {edges:9d} {accesses:9d} "
                  f"{without:15d} {unknown_edges:14d}")
    for result in results:
        text = f"{result['label']:12s} {len(result['macros'])} macros, {result['seconds']:6.1f} s"
        if result["problems"]:
            text += f"  ({'; '.join(result['problems'])}; see {result['log']})"
        print(f"  {'FAIL' if result['problems'] else 'pass'}   {text}", flush=True)

    broken = [result["label"] for result in results if result["problems"]]
    design = f"netlist {args.netlist}" if gates else "RTL"
    labels = ", ".join(label for label, _ in runs)
    if broken or clocked or unused:
        reasons = []
        if broken:
            reasons.append(f"run {', '.join(broken)} incomplete")
        if clocked:
            without_total = sum(without for _, _, without, _ in clocked)
            macros = sorted({name for _, name, _, _ in clocked})
            named = ", ".join(macros) if len(macros) <= 3 else f"first {macros[0]}"
            reasons.append(f"{without_total} edges without access at {len(macros)} macros ({named})")
        if unused:
            reasons.append(f"{len(unused)} macro runs without any access (first {unused[0][1]} in {unused[0][0]})")
        print(f"{CHECK} FAIL: {'; '.join(reasons)}, on the {design}, runs {labels}")
        sys.exit(1)
    accesses_total = sum(values[1] for result in results for values in result["macros"].values())
    unknown_total = sum(values[3] for result in results for values in result["macros"].values())
    print(f"{CHECK} PASS: {args.macros} macros in runs {labels} on the {design}, {accesses_total} of {edges_total} "
          f"edges with access, {unknown_total} rises through X with the enable not 0")
    sys.exit(0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"{CHECK} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
