# ----------------------------------------------------------------------------
# equivalence.py  Placed netlist against the RTL with eqcheck
# ----------------------------------------------------------------------------

import argparse
import filecmp
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

CHECK = "equivalence"
VERDICTS = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job, library or reference refused",
            5: "eqcheck could not run"}
UNCERTAIN_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd=None, environment=None):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=environment).returncode


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesis", default="gatesyn tools/synth.tcl")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cell-libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="netlist written from the placed database")
    parser.add_argument("--synthesized", required=True, help="the flow's synthesized netlist")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fab_clk"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget-s", default="1800")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its
    # working folder, so it runs in the real folder with its inputs below it.
    work = pathlib.Path(os.path.realpath(args.out))
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)
    for source in [args.netlist, args.synthesized, args.sdc] + args.rtl + args.cell_libs + args.macro_libs:
        if not pathlib.Path(source).is_file():
            fail(f"missing {source}")

    # Synthesis again, with its inner stages as hints
    environment = dict(os.environ, SYNTH_TOP=args.top, SYNTH_SOURCES=" ".join(args.rtl), SYNTH_SDC=args.sdc,
                       SYNTH_NETLIST=str(inputs / "synth.v"), SYNTH_REPORTS=str(work / "synth_reports"),
                       SYNTH_THREADS=args.threads, SYNTH_CELL_LIBS=" ".join(args.cell_libs),
                       SYNTH_MACRO_LIBS=" ".join(args.macro_libs), SYNTH_STAGES=str(inputs / "stages"))
    if run(shlex.split(args.synthesis), work / "synth.log", environment=environment) != 0:
        fail(f"synthesis for the stages failed, see {work / 'synth.log'}")
    same_synthesis = filecmp.cmp(inputs / "synth.v", args.synthesized, shallow=False)

    # Reference without the scan outputs, which the RTL ties low
    libraries = args.cell_libs + args.macro_libs
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
               "--findings", str(work / "findings.txt"), "--remove-port", args.scan_out, "--all-boxes"]
    for library in libraries:
        command += ["--lib", library]
    if run(command + args.rtl, work / "ref.log") != 0:
        fail(f"the reference could not be written, see {work / 'ref.log'}")
    kinds = {line.split()[0] for line in (work / "findings.txt").read_text().splitlines() if line.split()}
    golden_x = "dont_care" if kinds & set(UNCERTAIN_FINDINGS) else "free"

    # The netlist keeps its scan outputs as internal wires.
    text = pathlib.Path(args.netlist).read_text()
    header_end = text.find(");")
    declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{args.scan_out}\s*;", re.M)
    header = re.sub(rf"\s*\b{args.scan_out},", "", text[:header_end], count=1)
    body, replaced = declaration.subn(rf"\1wire\2 {args.scan_out};", text[header_end:], count=1)
    if header == text[:header_end] or not replaced:
        fail(f"{args.netlist} has no output {args.scan_out}")
    (inputs / "net.v").write_text(header + body)

    job = "\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.abspath(library) for library in libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        "control_rule: off",
        f"constants: {{{args.scan_enable}: 0}}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget_s}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]) + "\n"
    (work / "job.yaml").write_text(job)

    code = run(["eqcheck", "--config", "job.yaml"], work / "run.log", cwd=work)
    verdict = next((line.split("Verdict:", 1)[1].strip() for line in (work / "run.log").read_text().splitlines()
                    if "Verdict:" in line), "")
    stages = "stages of the flow's own netlist" if same_synthesis else \
        "stages of a new synthesis, which differs from the flow's netlist"
    if code != 0:
        fail(f"{VERDICTS.get(code, f'exit {code}')}; {verdict[:300] or 'see ' + str(work / 'run.log')}")
    print(f"{CHECK} PASS: {pathlib.Path(args.netlist).name} equals the RTL (mode replace, "
          f"{args.scan_enable} held at 0, {args.scan_out} left out, control_rule off, golden_x {golden_x}; "
          f"{stages})")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"{CHECK} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
