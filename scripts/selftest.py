# ----------------------------------------------------------------------------
# selftest.py  Every project check fed a corrupted input must fail
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

from check_scan import trace_chain
from netlist import Netlist


def replace_once(text, old, new, what):
    if old not in text:
        raise ValueError(f"cannot corrupt {what}: {old!r} not found")
    return text.replace(old, new, 1)


# ----------------------------------------------------------------------------
# Corruptions
# ----------------------------------------------------------------------------

def scan_input(args, out):
    """A scan flop in the middle of chain 2 that takes its functional input in shift mode."""
    flops, _inverted = trace_chain(Netlist(args.netlist), 2)
    name = flops[len(flops) // 2]
    text = pathlib.Path(args.netlist).read_text()
    start = text.index(f"{name} ")
    end = text.index(");", start)
    cell = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", text[start:end], count=1)
    bad = out / "scan_bad.v"
    bad.write_text(text[:start] + cell + text[end:])
    return {"SCAN_NETLIST": bad}, f"flop {name} of chain 2 held out of shift mode"


def corrupt_source(sources, name, old, new, out):
    """The source list with one file replaced by a corrupted copy."""
    files = []
    for source in sources:
        if pathlib.Path(source).name == name:
            text = replace_once(pathlib.Path(source).read_text(), old, new, source)
            source = out / name
            source.write_text(text)
        files.append(str(source))
    return " ".join(files)


def reset_x_input(args, out):
    """An instance stream whose ready output is not gated by the reset."""
    rtl = corrupt_source(args.rtl, "icu_input.sv", "assign in_ready = ready_q & rst_n;",
                         "assign in_ready = ready_q;", out)
    return {"RESET_X_RTL": rtl, "RESET_X_NETLIST": ""}, "in_ready without its reset gate"


def power_input(args, out):
    """The idle window's activity replaced by the full-load window's."""
    good = pathlib.Path(args.power_dir)
    if not all((good / f"{run}.saif").is_file() for run in ("workload", "half", "idle", "bypass")):
        subprocess.run(shlex.split(args.make) + ["check-power", "POWER_STEPS=simulate"], check=True)
    bad = out / "power"
    shutil.rmtree(bad, ignore_errors=True)
    bad.mkdir(parents=True)
    for run in ("workload", "half", "bypass"):
        shutil.copy(good / f"{run}.saif", bad / f"{run}.saif")
    shutil.copy(good / "workload.saif", bad / "idle.saif")
    return {"POWER_DIR": bad, "POWER_STEPS": "report"}, "idle activity taken from the full-load window"


def gating_input(args, out):
    """Every flop clocked straight from its clock port."""
    text = pathlib.Path(args.netlist).read_text()
    flops = re.compile(r"^(\s*SDFH\w+\s+\S+\s*\(\.CLK\()[^()]*\)", re.M)
    text, count = flops.subn(r"\1core_clk)", text)
    if not count:
        raise ValueError("cannot corrupt the netlist: no scan flops")
    bad = out / "gating_bad.v"
    bad.write_text(text)
    return {"GATING_NETLIST": bad}, f"{count} flops taken off their clock gates"


def m7_input(args, out):
    """A supply wire on M7 across the whole width."""
    text = pathlib.Path(args.def_file).read_text()
    width = re.search(r"DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*(-?\d+)", text).group(1)
    start = text.index("SPECIALNETS")
    routed = text.index("+ ROUTED", start)
    line_end = text.index("\n", routed)
    wire = f"\n      NEW M7 544 ( 0 75000 ) ( {width} 75000 )"
    bad = out / "m7_bad.def"
    bad.write_text(text[:line_end] + wire + text[line_end:])
    return {"M7_DEF": bad}, "an M7 supply wire across every band"


def floorplan_input(args, out):
    """The instance stream's valid pin moved to the east edge."""
    text = pathlib.Path(args.def_file).read_text()
    width = re.search(r"DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*(-?\d+)", text).group(1)
    start = text.index("- in_valid ")
    end = text.index(";", start)
    pin = re.sub(r"(PLACED|FIXED) \( -?\d+ ", rf"\1 ( {width} ", text[start:end], count=1)
    if pin == text[start:end]:
        raise ValueError("cannot corrupt the DEF: no placement for in_valid")
    bad = out / "floorplan_bad.def"
    bad.write_text(text[:start] + pin + text[end:])
    return {"FLOORPLAN_DEF": bad}, "in_valid on the east edge"


def equivalence_input(args, out):
    """Two survivor data outputs swapped."""
    text = pathlib.Path(args.netlist).read_text()
    text = replace_once(text, ".Y(surv_data[0])", ".Y(surv_data_swap)", "the netlist")
    text = replace_once(text, ".Y(surv_data[1])", ".Y(surv_data[0])", "the netlist")
    text = replace_once(text, ".Y(surv_data_swap)", ".Y(surv_data[1])", "the netlist")
    bad = out / "equivalence_bad.v"
    bad.write_text(text)
    return {"EQUIVALENCE_NETLIST": bad}, "surv_data[0] and surv_data[1] swapped"


def macro_clock_input(args, out):
    """The clock gates of the survivor macros held open in the patched RTL."""
    rtl = corrupt_source(args.eco_rtl, "icu_ram_survivor.sv", ".enable      (ce),", ".enable      (1'b1),", out)
    return {"MACRO_CLOCK_RTL": rtl, "MACRO_CLOCK_DIR": out / "macro_clocks"}, \
        "the survivor macros' clock gates held open"


# Each target, its corruption, and the line by which it must fail
CASES = [
    ("check-floorplan", floorplan_input, r"^  FAIL  pin sides: .*in_valid west but east"),
    ("check-gating",    gating_input,    r"^  FAIL  flops behind clock gates"),
    ("check-m7",        m7_input,        r"^  FAIL  declared bands"),
    ("check-scan",      scan_input,      r"^scan FAIL: pattern not intact in chain 2 "),
    ("check-reset-x",   reset_x_input,   r"^  FAIL  rtl stopped: .*in_ready"),
    (None,              equivalence_input, r"^equivalence FAIL: not equivalent"),
    ("check-power",     power_input,     r"^power FAIL: .*idle 100\.0%"),
    ("check-macro-clocks", macro_clock_input, r"^macro-clocks FAIL: .*edges without access"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", required=True)
    parser.add_argument("--equivalence-target", required=True, help="make target of the equivalence check")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--eco-rtl", nargs="+", required=True, help="the RTL with the ECO's patch")
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    caught = 0
    for target, corrupt, expected in CASES:
        target = target or args.equivalence_target
        began = time.time()
        try:
            variables, change = corrupt(args, out)
        except (OSError, ValueError, StopIteration, subprocess.CalledProcessError) as error:
            print(f"  FAIL  {target}: no corrupted input ({error})")
            continue
        command = shlex.split(args.make) + [target] + [f"{name}={value}" for name, value in variables.items()]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        verdicts = [line for line in result.stdout.splitlines() if re.match(r"^\S+ (PASS|FAIL)\b", line)]
        failed = result.returncode != 0 and re.search(expected, result.stdout, re.M) is not None
        caught += failed
        seconds = time.time() - began
        print(f"  {'pass' if failed else 'FAIL'}  {target} with {change}: "
              f"{verdicts[-1] if verdicts else 'no verdict'} ({seconds:.0f} s)")

    verdict = "PASS" if caught == len(CASES) else "FAIL"
    print(f"selftest {verdict}: {caught} of {len(CASES)} checks failed on their corrupted input")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
