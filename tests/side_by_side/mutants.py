#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutants.py  Record-buffer mutants through the side-by-side simulation
# ----------------------------------------------------------------------------

import argparse
import pathlib
import shutil
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import side_by_side  # noqa: E402

CHECK = "record-mutants"
SELFTEST = "side-by-side-selftest"
BUFFER = "icu_record_buffer.sv"
WRAPPER = "icu_ram_record_wide.sv"

# Checks that judge the design. A failure of the stimulus's own goals or of
# the bench's checks with equal ports is a fault of the run, not a catch.
DESIGN_CHECKS = {"port", "access", "edge", "hazard", "count", "assertion"}

# name, file, text of release 1.6, mutated text, change
MUTANTS = [
    ("hold_on_row_2", BUFFER,
     "assign hold_write = write & (write_row == 2'd0);",
     "assign hold_write = write & (write_row == 2'd2);",
     "held row loaded by row 2 in place of row 0"),
    ("held_row_not_loaded", BUFFER,
     "held_row <= write_data;",
     "held_row <= held_row;",
     "held row never loaded"),
    ("pair_on_row_2", BUFFER,
     "assign pair_write = write & (write_row == 2'd1);",
     "assign pair_write = write & (write_row == 2'd2);",
     "wide write with row 2 in place of row 1"),
    ("pair_without_ready", BUFFER,
     "assign pair_write = write & (write_row == 2'd1);",
     "assign pair_write = write_valid & (write_row == 2'd1);",
     "wide write enabled by a refused row-1 beat"),
    ("row_2_on_pair", BUFFER,
     ".ce    (read_enable | record_done),\n    .we    (record_done),",
     ".ce    (read_enable | pair_write),\n    .we    (pair_write),",
     "narrow write with row 1 in place of row 2"),
    ("swapped_rows", BUFFER,
     ".wdata ({write_data, held_row}),",
     ".wdata ({held_row, write_data}),",
     "rows 0 and 1 swapped in the wide write word"),
    ("wide_ce_without_read", BUFFER,
     ".ce    (read_enable | pair_write),",
     ".ce    (pair_write),",
     "wide macro not enabled by a read"),
    ("narrow_ce_without_write", BUFFER,
     ".ce    (read_enable | record_done),",
     ".ce    (read_enable),",
     "narrow macro not enabled by its write"),
    ("wide_we_on_read", BUFFER,
     ".we    (pair_write),",
     ".we    (pair_write | read_enable),",
     "wide macro written in read cycles"),
    ("narrow_we_on_pair", BUFFER,
     ".we    (record_done),",
     ".we    (pair_write),",
     "narrow macro write enable from the row-1 beat"),
    ("wide_address_write_pointer", BUFFER,
     ".addr  (address),\n    .wdata ({write_data, held_row}),",
     ".addr  (write_pointer),\n    .wdata ({write_data, held_row}),",
     "wide macro always at the write pointer"),
    ("narrow_address_read_pointer", BUFFER,
     ".addr  (address),\n    .wdata (write_data),",
     ".addr  (read_pointer),\n    .wdata (write_data),",
     "narrow macro always at the read pointer"),
    ("wide_gate_open", WRAPPER,
     ".enable      (ce),",
     ".enable      (1'b1),",
     "wide macro clocked in every cycle"),
    ("full_ignored", BUFFER,
     "assign write_ready = !read_enable & ((write_row != 2'd0) | !full);",
     "assign write_ready = !read_enable;",
     "row 0 taken with 256 records stored"),
    ("read_priority_lost", BUFFER,
     "assign write_ready = !read_enable & ((write_row != 2'd0) | !full);",
     "assign write_ready = (write_row != 2'd0) | !full;",
     "a row beat taken in a read cycle"),
]


def mutate(source, out, name, file, before, after):
    """A copy of the RTL folder with one change, which must match once."""
    rtl = out / name / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(source, rtl)
    path = rtl / file
    text = path.read_text()
    if text.count(before) != 1:
        raise ValueError(f"mutant {name}: the text to change is found {text.count(before)} times in {file}")
    path.write_text(text.replace(before, after))
    return rtl


def run_mutant(args, out, mutant, ports_only=False):
    """Runs every side-by-side simulation until one fails."""
    name, file, before, after, _ = mutant
    start = time.monotonic()
    args.candidate_rtl = str(mutate(pathlib.Path(args.design_rtl), out, name, file, before, after))
    work = out / name / ("ports" if ports_only else "checks")
    lists = side_by_side.prepare(args, work)
    runs = side_by_side.planned_runs(args, lists, ["+side_by_side_ports_only"] if ports_only else [])
    results = side_by_side.run_all(runs, work, args.threads, args.timeout, args.simulator, stop_early=True,
                                   ports_only=ports_only)
    broken = [result for result in results if side_by_side.failed(result)]
    if ports_only:
        mismatches = [result for result in broken if result["mismatch"]]
        seconds = time.monotonic() - start
        if mismatches:
            return "caught", "port", side_by_side.reason(mismatches[0]), seconds
        if broken or len(results) < len(runs):
            return "not run", "-", side_by_side.reason(broken[0]) if broken else "runs missing", seconds
        return "survived", "-", f"{len(results)} runs with equal ports", seconds
    checks = [side_by_side.caught_by(result) for result in broken]
    real = [result for result, check in zip(broken, checks) if check in DESIGN_CHECKS]
    seconds = time.monotonic() - start
    if real:
        return "caught", side_by_side.caught_by(real[0]), side_by_side.reason(real[0]), seconds
    if broken:
        return "not run", "-", side_by_side.reason(broken[0]), seconds
    if len(results) < len(runs):
        return "not run", "-", f"{len(runs) - len(results)} of {len(runs)} runs missing", seconds
    return "survived", "-", f"{len(results)} runs passed", seconds


def main():
    parser = argparse.ArgumentParser()
    side_by_side.add_arguments(parser)
    parser.add_argument("--design-rtl", required=True, help="release 1.6's RTL folder, copied for each mutant")
    parser.add_argument("--only", nargs="+", help="names of the mutants to run, all when absent")
    parser.add_argument("--selftest", action="store_true",
                        help="run the swapped rows alone and pass only when the simulation fails")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    start = time.monotonic()

    names = ["swapped_rows"] if args.selftest else args.only
    if names:
        unknown = sorted(set(names) - {mutant[0] for mutant in MUTANTS})
        if unknown:
            raise ValueError(f"no mutant {', '.join(unknown)}")
    chosen = [mutant for mutant in MUTANTS if not names or mutant[0] in names]

    if args.selftest:
        verdict, check, text, seconds = run_mutant(args, out, chosen[0])
        if verdict == "caught":
            print(f"{SELFTEST} PASS: {chosen[0][4]} failed the {check} check, {text}, in {seconds:.1f} s")
            sys.exit(0)
        print(f"{SELFTEST} FAIL: {chosen[0][4]} {verdict}: {text}")
        sys.exit(1)

    # Each mutant runs with every check, and again judged at the ports
    # alone, which shows what the access and hazard checks add.
    width = max(len(mutant[0]) for mutant in chosen)
    verdicts = []
    print(f"  {'verdict':8s} {'mutant':{width}s} {'check':9s} {'ports alone':12s} {'seconds':>7s}  first finding")
    for mutant in chosen:
        verdict, check, text, seconds = run_mutant(args, out, mutant)
        alone, _, alone_text, alone_seconds = run_mutant(args, out, mutant, ports_only=True)
        verdicts.append((mutant[0], verdict, check))
        print(f"  {verdict:8s} {mutant[0]:{width}s} {check:9s} {alone:12s} {seconds + alone_seconds:7.1f}  {text}",
              flush=True)
        if check != "port":
            print(f"  {'':8s} {'':{width}s} {'':9s} {'':12s} {'':7s}  ports alone: {alone_text}", flush=True)

    caught = [name for name, verdict, _ in verdicts if verdict == "caught"]
    checks = {}
    for _, verdict, check in verdicts:
        if verdict == "caught":
            checks[check] = checks.get(check, 0) + 1
    by_check = ", ".join(f"{count} by the {check} check" for check, count in sorted(checks.items()))
    seconds = time.monotonic() - start
    if len(caught) == len(verdicts):
        print(f"{CHECK} PASS: {len(caught)} of {len(verdicts)} mutants caught ({by_check}), {seconds:.0f} s")
        sys.exit(0)
    others = [f"{name} {verdict}" for name, verdict, _ in verdicts if verdict != "caught"]
    print(f"{CHECK} FAIL: {len(caught)} of {len(verdicts)} mutants caught; {', '.join(others)}; {seconds:.0f} s")
    sys.exit(1)


if __name__ == "__main__":
    side_by_side.guarded(main, SELFTEST if "--selftest" in sys.argv else CHECK)
