# ----------------------------------------------------------------------------
# check_reset_x.py  Four-state reset simulation of the RTL and the netlist
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CHECK = "reset-x"
SCENARIOS = ("running", "stopped")
RESULT = re.compile(r"^RESETX (\w+) (during|after) (\d+) samples (\d+) ")


def run(args, design, files, scenario, out):
    command = shlex.split(args.simulator) + [
        "--top", "reset_x_tb", "--files", str(files), "--threads", args.threads, f"+scenario={scenario}"]
    if design == "netlist":
        command.append("--gates")
    log = out / f"{design}_{scenario}.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)

    counts = {}
    bad_lines = []
    for line in log.read_text().splitlines():
        match = RESULT.match(line)
        if match and match.group(1) == scenario:
            counts[match.group(2)] = (int(match.group(3)), int(match.group(4)))
        elif line.startswith("RESETX BAD"):
            bad_lines.append(line[len("RESETX BAD "):])
    if result.returncode != 0 or set(counts) != {"during", "after"}:
        return False, f"{design} {scenario}: no result (code {result.returncode}), see {log}"

    (during, during_bad), (after, after_bad) = counts["during"], counts["after"]
    text = (f"{design} {scenario}: {during_bad} of {during} samples in reset not low, "
            f"{after_bad} of {after} after reset unknown")
    if during_bad or after_bad or not during or not after:
        return False, f"{text} (first: {bad_lines[0] if bad_lines else 'none'})"
    return True, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--rtl-models", nargs="+", required=True, help="RAM and clock-gate models for the RTL")
    parser.add_argument("--netlist")
    parser.add_argument("--cell-models", help="file list of the cell models, for the netlist")
    parser.add_argument("--ram-models", nargs="+", default=[])
    parser.add_argument("--harness", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    designs = {"rtl": args.rtl + args.rtl_models + [args.harness]}
    if args.netlist:
        if not args.cell_models or not pathlib.Path(args.cell_models).is_file():
            print(f"{CHECK} FAIL: the netlist needs a file list of cell models")
            sys.exit(1)
        cells = pathlib.Path(args.cell_models).read_text().split()
        designs["netlist"] = cells + [args.netlist] + args.ram_models + [args.harness]

    results = []
    for design, sources in designs.items():
        missing = [source for source in sources if not pathlib.Path(source).is_file()]
        if missing:
            results.append((False, f"{design}: missing {missing[0]}"))
            continue
        files = out / f"{design}.f"
        files.write_text("\n".join(str(pathlib.Path(source).resolve()) for source in sources) + "\n")
        for scenario in SCENARIOS:
            results.append(run(args, design, files, scenario, out))

    for passed, text in results:
        print(f"  {'pass' if passed else 'FAIL'}  {text}")
    verdict = "PASS" if all(passed for passed, _ in results) else "FAIL"
    runs = ", ".join(f"{design} {scenario}" for design in designs for scenario in SCENARIOS)
    print(f"{CHECK} {verdict}: {sum(passed for passed, _ in results)} of {len(results)} runs clean ({runs})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"{CHECK} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
