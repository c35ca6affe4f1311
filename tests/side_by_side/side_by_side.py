#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# side_by_side.py  Releases 1.2.1 and 1.6 in one simulation
# ----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time

CHECK = "side-by-side"
HERE = pathlib.Path(__file__).resolve().parent
PAIR = HERE / "arlberg_icu_pair.sv"
RANDOM_BENCH = HERE / "side_by_side_tb.sv"
RANDOM_TOP = "side_by_side_tb"
# Fabric clock phases of the random runs, in ns, one run each
RANDOM_PHASES = [0.37, 1.29]
DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(\w+)", re.M)

COMPARE = re.compile(r"^SIDE-BY-SIDE COMPARE (.+)$")
ACCESS = re.compile(r"^SIDE-BY-SIDE ACCESS (.+)$")
HAZARD = re.compile(r"^SIDE-BY-SIDE HAZARD (?!VIOLATION)(.+)$")
MISMATCH = re.compile(r"^SIDE-BY-SIDE MISMATCH cycle (\d+) port (\S+) reference (\S+) candidate (\S+) at (.+)$")
FINDINGS = [
    ("access", re.compile(r"^SIDE-BY-SIDE ACCESS MISMATCH (.+)$")),
    ("edge", re.compile(r"^SIDE-BY-SIDE EDGE WITHOUT ACCESS (.+)$")),
    ("hazard", re.compile(r"^SIDE-BY-SIDE HAZARD VIOLATION (.+)$")),
]
RANDOM_DONE = re.compile(r"^RANDOM TRAFFIC DONE (.+)$")
RANDOM_FAIL = re.compile(r"^RANDOM TRAFFIC FAIL (.+)$")
ASSERTION = re.compile(r"assertion failed|AssertFail", re.I)

# Hazards of the record store that every run together must reach
HAZARDS = [
    ("row-0-waits-full", "row 0 waiting with 256 records stored"),
    ("reset-after-row-0", "core resets with row 0 held"),
    ("reset-after-row-1", "core resets between row 1 and row 2"),
    ("read-meets-pair", "reads meeting a row-1 beat"),
    ("read-in-record", "reads with a record in progress"),
    ("fabric-reset-in-record", "fabric reset cycles with a record in progress"),
    ("header-after-rows", "headers after a record"),
]


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def design_sources(rtl_dir):
    """Every .sv file of a folder, packages first."""
    files = sorted(pathlib.Path(rtl_dir).glob("*.sv"))
    if not files:
        raise FileNotFoundError(f"no .sv files in {rtl_dir}")
    packages = [path for path in files if re.search(r"^\s*package\s", path.read_text(), re.M)]
    return packages + [path for path in files if path not in packages]


def renamed_copy(rtl_dir, prefix, out):
    """Copies a design with every module and package name prefixed."""
    sources = design_sources(rtl_dir)
    names = set()
    for path in sources:
        names.update(name for _, name in DECLARATION.findall(path.read_text()))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.sv"):
        stale.unlink()
    copies = []
    for path in sources:
        copy = out / path.name
        copy.write_text(pattern.sub(prefix + r"\1", path.read_text()))
        copies.append(copy)
    return copies


def bench_runs(design):
    """Runs of the testbench, labelled by their first test."""
    plusargs = json.loads(pathlib.Path(design).read_text())["bench"]["plusargs"]
    runs = []
    seen = {}
    for text in plusargs:
        words = text.split()
        test = next((word[len("+test="):] for word in words if word.startswith("+test=")), "workload")
        name = test.split(",")[0]
        seen[name] = seen.get(name, 0) + 1
        label = name if seen[name] == 1 else f"{name}{seen[name]}"
        runs.append((label, words))
    return runs


def prepare(args, out):
    """File lists for the testbench and for the random-traffic bench."""
    out.mkdir(parents=True, exist_ok=True)
    reference = renamed_copy(args.reference_rtl, "reference_", out / "reference")
    candidate = renamed_copy(args.candidate_rtl, "candidate_", out / "candidate")
    package = pathlib.Path(args.reference_rtl) / "icu_pkg.sv"
    models = sorted(pathlib.Path(args.models).glob("*.sv"))
    common = [package] + reference + candidate + models + [PAIR]
    missing = [path for path in common + [pathlib.Path(args.bench), RANDOM_BENCH] if not path.is_file()]
    if missing:
        raise FileNotFoundError(f"missing {missing[0]}")
    lists = {}
    for name, bench in (("bench", pathlib.Path(args.bench)), ("random", RANDOM_BENCH)):
        listing = out / f"{name}.f"
        listing.write_text("\n".join(str(path.resolve()) for path in common + [bench]) + "\n")
        lists[name] = listing
    return lists


def planned_runs(args, lists, extra=()):
    """(label, top, file list, plusargs) of each simulation"""
    runs = []
    for index, phase in enumerate(RANDOM_PHASES):
        label = "random" if index == 0 else f"random{index + 1}"
        runs.append((label, RANDOM_TOP, lists["random"],
                     [f"+cases={args.cases}", f"+seed={args.seed + index}", f"+cycles={args.random_cycles}",
                      f"+fab_phase_ns={phase}"]))
    bench_top = pathlib.Path(args.bench).stem
    runs += [(label, bench_top, lists["bench"], plusargs) for label, plusargs in bench_runs(args.design)]
    if args.runs:
        unknown = sorted(set(args.runs) - {run[0] for run in runs})
        if unknown:
            raise ValueError(f"no run {', '.join(unknown)}")
        runs = [run for run in runs if run[0] in args.runs]
    return [(label, top, listing, plusargs + list(extra)) for label, top, listing, plusargs in runs]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def fields(text):
    words = text.split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words) - 1, 2)}


def judge(run, code, timed_out, seconds, log, ports_only=False):
    """Figures and findings of one finished simulation. With ports_only
    the access, edge and hazard checks and the wrappers' assertions are
    left out, and only the port comparison judges."""
    label, top, _, _ = run
    lines = log.read_text(errors="replace").splitlines()
    result = {"label": label, "seconds": seconds, "log": log, "compare": None, "access": None, "hazard": None,
              "mismatch": None, "findings": [], "problems": [], "done": None}
    for line in lines:
        if match := MISMATCH.match(line):
            result["mismatch"] = match.groups()
        elif match := COMPARE.match(line):
            result["compare"] = fields(match.group(1))
        elif match := ACCESS.match(line):
            if not line.startswith("SIDE-BY-SIDE ACCESS MISMATCH"):
                result["access"] = fields(match.group(1))
        elif match := HAZARD.match(line):
            result["hazard"] = fields(match.group(1))
        elif match := RANDOM_DONE.match(line):
            result["done"] = match.group(1)
        elif match := RANDOM_FAIL.match(line):
            result["findings"].append(("random", match.group(1)))
        elif line == "BENCH PASS":
            result["done"] = line
        for kind, pattern in FINDINGS:
            if match := pattern.match(line):
                result["findings"].append((kind, match.group(1)))

    # Errors of the simulation: the wrappers' assertions and the bench's own checks
    errors = [line.strip() for line in lines if line.startswith("ERROR")]
    if errors:
        result["findings"].append(("assertion" if ASSERTION.search(errors[0]) else "bench", errors[0]))

    # Access figures must add up
    access = result["access"]
    if access:
        accesses = access["wide-writes"] + access["wide-reads"] + access["narrow-writes"] + access["narrow-reads"]
        rules = [
            (access["wide-writes"] == access["records-written"] + access["cut-after-row-1"] + access["pending"],
             "wide writes are not records written plus records cut after row 1"),
            (access["narrow-writes"] == access["records-written"] and access["orphan-row-2"] == 0,
             "narrow writes are not records written"),
            (access["wide-reads"] == access["records-read"] and access["narrow-reads"] == access["records-read"],
             "reads of the two macros differ from the records read"),
            (access["wide-edges"] + access["narrow-edges"] - access["power-up-edges"] == accesses,
             "macro clock edges are not the accesses"),
            (access["edges-without-access"] == 0, "macro clock edge without an access"),
        ]
        for good, text in rules:
            if not good:
                result["findings"].append(("count", text))

    if ports_only:
        result["findings"] = [finding for finding in result["findings"] if finding[0] in ("random", "bench")]
    if timed_out:
        result["problems"].append(f"timed out after {seconds:.0f} s")
    elif code != 0 and not result["findings"] and not result["mismatch"] and not (ports_only and result["done"]):
        result["problems"].append(f"simulator exit code {code}")
    if result["compare"] is None or access is None or result["hazard"] is None:
        result["problems"].append("no summary from the pair")
    if result["done"] is None and not result["mismatch"] and not result["findings"]:
        result["problems"].append("the bench did not finish" if top != RANDOM_TOP else "random traffic did not finish")
    return result


def failed(result):
    return bool(result["mismatch"] or result["findings"] or result["problems"])


def stop(active):
    for _, process, stream, _, _ in active:
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        stream.close()


def run_all(runs, out, jobs, timeout, simulator, stop_early=False, ports_only=False):
    """Runs the simulations, jobs at a time, one thread each."""
    waiting = list(runs)
    active = []
    results = {}
    try:
        while waiting or active:
            while waiting and len(active) < jobs:
                run = waiting.pop(0)
                label, top, listing, plusargs = run
                log = out / f"{label}.log"
                command = (shlex.split(simulator) + ["--top", top, "--files", str(listing), "--threads", "1"]
                           + plusargs)
                stream = open(log, "w")
                process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
                active.append((run, process, stream, log, time.monotonic()))
            time.sleep(0.2)
            for entry in list(active):
                run, process, stream, log, start = entry
                code = process.poll()
                timed_out = code is None and time.monotonic() - start > timeout
                if timed_out:
                    os.killpg(process.pid, signal.SIGKILL)
                    code = process.wait()
                if code is None:
                    continue
                stream.close()
                active.remove(entry)
                results[run[0]] = judge(run, code, timed_out, time.monotonic() - start, log, ports_only)
                if stop_early and failed(results[run[0]]):
                    waiting = []
                    break
            if stop_early and waiting == [] and any(failed(result) for result in results.values()):
                break
    finally:
        stop(active)
    return [results[run[0]] for run in runs if run[0] in results]


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def reason(result):
    """One line on why a run failed."""
    if result["mismatch"]:
        cycle, port, reference, candidate, where = result["mismatch"]
        return f"first mismatch at cycle {cycle}, port {port}, ref {reference}, dut {candidate} (run {result['label']}, {where})"
    if result["findings"]:
        kind, text = result["findings"][0]
        return f"{kind} check in run {result['label']}: {text}"
    return f"run {result['label']}: {'; '.join(result['problems'])}"


def caught_by(result):
    """Which check failed a run: port, access, edge, hazard, count, assertion or random."""
    if result["mismatch"]:
        return "port"
    if result["findings"]:
        return result["findings"][0][0]
    return None


def total(results, part, key):
    return sum(result[part][key] for result in results if result[part])


def report(results, planned, seconds, jobs):
    width = max(len(result["label"]) for result in results)
    print(f"         {'run':{width}s} {'cycles':>9s} {'compares':>11s} {'written':>8s} {'read':>8s} "
          f"{'full':>6s} {'row 0':>6s} {'row 1':>6s} {'pair':>6s} {'seconds':>8s}")
    for result in results:
        compare = result["compare"] or {}
        access = result["access"] or {}
        hazard = result["hazard"] or {}
        verdict = "FAIL" if failed(result) else "pass"
        print(f"  {verdict}   {result['label']:{width}s} {compare.get('core-cycles', 0):9d} "
              f"{compare.get('compares', 0):11d} {access.get('records-written', 0):8d} "
              f"{access.get('records-read', 0):8d} {hazard.get('row-0-waits-full', 0):6d} "
              f"{hazard.get('reset-after-row-0', 0):6d} {hazard.get('reset-after-row-1', 0):6d} "
              f"{hazard.get('read-meets-pair', 0):6d} {result['seconds']:8.1f}")
        if failed(result):
            print(f"         {reason(result)}; see {result['log']}")
    for result in results:
        if result["done"] and result["label"].startswith("random"):
            print(f"         {result['label']}: {result['done']}")

    print(f"         {seconds:.1f} s for {planned} simulations, {jobs} at a time")

    broken = [result for result in results if failed(result)]
    if len(results) < planned:
        print(f"{CHECK} FAIL: {planned - len(results)} of {planned} runs did not finish")
        return 1
    if broken:
        first = min(broken, key=lambda result: int(result["mismatch"][0]) if result["mismatch"] else 1 << 62)
        print(f"{CHECK} FAIL: {reason(first)}; {len(broken)} of {len(results)} runs failed")
        return 1

    missed = [text for key, text in HAZARDS if total(results, "hazard", key) == 0]
    if missed:
        print(f"{CHECK} FAIL: never occurred: {', '.join(missed)}")
        return 1

    print(f"         also: row 0 held for the last free entry {total(results, 'hazard', 'last-entry-holds')}, "
          f"core resets with row 0 waiting on a full buffer {total(results, 'hazard', 'reset-while-full')}, "
          f"reads meeting a row-0 beat {total(results, 'hazard', 'read-meets-row-0')} "
          f"and a row-2 beat {total(results, 'hazard', 'read-meets-row-2')}")
    cycles = total(results, "compare", "core-cycles")
    compares = total(results, "compare", "compares")
    written = total(results, "access", "records-written")
    read = total(results, "access", "records-read")
    cut = total(results, "access", "cut-after-row-1")
    edges = (total(results, "access", "wide-edges") + total(results, "access", "narrow-edges")
             - total(results, "access", "power-up-edges"))
    hazards = ", ".join(f"{text} {total(results, 'hazard', key)}" for key, text in HAZARDS)
    print(f"{CHECK} PASS: {len(results)} runs, {cycles} core cycles, {compares} port compares, no mismatch; "
          f"{hazards}; 4 macro accesses per record ({written} records written, {read} read, {cut} cut after row 1), "
          f"{edges} macro clock edges after reset, none without an access")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def add_arguments(parser):
    parser.add_argument("--reference-rtl", required=True, help="release 1.2.1's RTL folder")
    parser.add_argument("--models", required=True, help="folder of the macro and clock gate models")
    parser.add_argument("--design", required=True, help="design description with the testbench's runs")
    parser.add_argument("--bench", required=True, help="the testbench")
    parser.add_argument("--cases", required=True, help="test vectors for the random traffic")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--threads", type=int, default=4, help="simulations at a time, one thread each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-cycles", type=int, default=200000)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    parser.add_argument("--runs", nargs="+", help="labels of the runs to make, all when absent")
    parser.add_argument("--out", required=True)


def main():
    parser = argparse.ArgumentParser()
    add_arguments(parser)
    parser.add_argument("--candidate-rtl", required=True, help="release 1.6's RTL folder, or a changed copy")
    args = parser.parse_args()
    start = time.monotonic()
    out = pathlib.Path(args.out)
    lists = prepare(args, out)
    runs = planned_runs(args, lists)
    results = run_all(runs, out, args.threads, args.timeout, args.simulator)
    sys.exit(report(results, len(runs), time.monotonic() - start, args.threads))


def guarded(main, check):
    """Runs main, and fails the check on any error."""
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"{check} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    guarded(main, CHECK)
