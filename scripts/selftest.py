# ----------------------------------------------------------------------------
# selftest.py  Every project check fed a corrupted input must fail
# ----------------------------------------------------------------------------

import argparse
import heapq
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

import check_spares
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


def spare_layout(args):
    if not args.spares_def:
        raise ValueError("no layout with spare cells given")
    sizes, blocks, _ = check_spares.read_lefs(args.lefs)
    units, components, _ = check_spares.read_def(args.spares_def)
    groups, _ = check_spares.spare_groups(components)
    if not groups:
        raise ValueError(f"no spare groups in {args.spares_def}")
    return sizes, blocks, units, components, groups


def without_cells(path, names, bad):
    """The DEF with some components and every connection to them taken out."""
    if not names:
        raise ValueError("cannot corrupt the DEF: no components to take out")
    text = pathlib.Path(path).read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    lines = text[start:end].split("\n")
    kept = [line for line in lines if line.split()[1:2] == [] or line.split()[1] not in names]
    removed = len(lines) - len(kept)
    if removed != len(names):
        raise ValueError(f"cannot corrupt the DEF: {removed} of {len(names)} components found")
    kept[1] = re.sub(r"\d+", lambda match: str(int(match.group()) - removed), kept[1], count=1)
    text = text[:start] + "\n".join(kept) + text[end:]
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    pins = re.compile(r"\(\s*(?:" + "|".join(re.escape(name) for name in names) + r")\s+\S+\s*\)\s*")
    bad.write_text(text[:start] + pins.sub("", text[start:end]) + text[end:])


def spares_gap_input(args, out):
    """The spare group whose removal leaves the widest gap, taken out."""
    sizes, blocks, units, components, groups = spare_layout(args)
    labels, boxes = check_spares.group_boxes(groups, components, sizes, units)
    names, centres, _unplaced = check_spares.standard_cells(components, sizes, blocks, units)
    if len(boxes) < 2:
        raise ValueError("fewer than two placed spare groups")

    # Without its nearest group, a cell falls back on its second nearest,
    # unless the cell is one of that group's spares.
    gap = dict.fromkeys(labels, 0.0)
    for name, (x, y) in zip(names, centres):
        first, second = heapq.nsmallest(2, ((max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1), label)
                                            for label, (x0, y0, x1, y1) in zip(labels, boxes)))
        spare = check_spares.SPARE.match(name)
        if not (spare and spare.group(1) == first[1]):
            gap[first[1]] = max(gap[first[1]], second[0])
    label = max(gap, key=gap.get)
    if gap[label] <= 20.0:
        raise ValueError(f"no group leaves a gap over 20 um, at most {gap[label]:.2f} um")
    bad = out / "spares_gap.def"
    without_cells(args.spares_def, {name for members in groups[label].values() for name in members}, bad)
    return {"SPARES_DEF": bad}, f"group g{label} taken out, leaving {gap[label]:.2f} um"


def spares_type_input(args, out):
    """A group without its exclusive-or cell."""
    _sizes, _blocks, _units, _components, groups = spare_layout(args)
    label = min(groups)
    bad = out / "spares_type.def"
    without_cells(args.spares_def, set(groups[label]["xor2"]), bad)
    return {"SPARES_DEF": bad}, f"the xor2 of group g{label} taken out"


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
    ("check-spares",    spares_gap_input,  r"^  FAIL  reach: largest distance"),
    ("check-spares",    spares_type_input, r"^  FAIL  mix: g\d+ has 0 xor2 of 1"),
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
    parser.add_argument("--spares-def", help="layout with spare cells, without which their cases are left out")
    parser.add_argument("--lefs", nargs="+", default=[])
    parser.add_argument("--only", nargs="+", help="targets to test, all when not given")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = [case for case in CASES if not args.only or (case[0] or args.equivalence_target) in args.only]
    left_out = [case for case in cases if case[0] == "check-spares" and not args.spares_def]
    for target, _corrupt, _expected in left_out:
        print(f"  skip  {target}: no layout with spare cells")
    cases = [case for case in cases if case not in left_out]

    caught = 0
    for target, corrupt, expected in cases:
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

    verdict = "PASS" if cases and caught == len(cases) else "FAIL"
    skipped = f", {len(left_out)} spare cases not run" if left_out else ""
    print(f"selftest {verdict}: {caught} of {len(cases)} checks failed on their corrupted input{skipped}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
