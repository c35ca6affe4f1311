# ----------------------------------------------------------------------------
# check_views.py  Open every hand-off view in a fresh session
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys

from liberty import cell_pins, read_cell

CHECK = "views"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SESSION_LIMIT_S = 900
DONE = "views-open-done"

# Pin sides of the floorplan, by port name
SIDES = [
    (r"in_", "west"),
    (r"surv_", "east"),
    (r"hz_", "north"),
    (r"", "south"),
]
SIGNAL_LAYERS = [f"M{k}" for k in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLIES = ("VDD", "VSS")

# The kit has no layout for its SRAM macros, so the GDS names them only.
MACRO_PREFIX = "fakeram"

# Ports that no model times: the clocks carry the clock tree paths, and both
# modes hold scan_en and test_mode by case analysis.
UNTIMED = {"scan_en", "test_mode"}
CLOCKS = {"core_clk", "fab_clk"}

# Both modes bound the reset inputs by a maximum delay, not an input delay.
RESETS = {"core_rst_n", "fab_rst_n"}

# Ports that a mode holds constant: each scan_out bit leaves through an AND
# with scan_en, which func holds at 0 by case analysis.
CONSTANT = {"func": re.compile(r"scan_out\[\d+\]$"), "shift": None}


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def session(timer, name, commands, out):
    """Runs commands in a fresh timer session; returns (opened, log text)."""
    script = out / f"{name}.tcl"
    log = out / f"{name}.log"
    script.write_text("\n".join(commands + [f'puts "{DONE}"']) + "\n")
    try:
        result = subprocess.run(shlex.split(timer) + [str(script)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=SESSION_LIMIT_S)
        text = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = f"timeout after {SESSION_LIMIT_S} s"
    log.write_text(text)
    errors = [line for line in text.splitlines() if re.match(r"\s*(\[ERROR|Error:)", line)]
    opened = status == 0 and DONE in text.splitlines() and not errors
    reason = "" if opened else f"exit {status}; " + ("; ".join(errors[:2]) or "no end mark") + f" (see {log})"
    return opened, text, reason


def read_lefs(lefs):
    return [f"read_lef {lef}" for lef in lefs]


def read_libs(libs):
    return [f"read_liberty {lib}" for lib in libs]


def linked(lefs, libs, netlist, top):
    return read_lefs(lefs) + read_libs(libs) + [f"read_verilog {netlist}", f"link_design {top}"]


# ----------------------------------------------------------------------------
# Contents
# ----------------------------------------------------------------------------

def side_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(gaps, key=gaps.get)


def judge_lef(text, top, ports):
    size = None
    pins = {}
    obstructions = {}
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "size":
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin":
            pins.setdefault(fields[1], []).append((fields[2], tuple(map(float, fields[3:7]))))
        elif fields[0] == "obs":
            obstructions.setdefault(fields[1], []).append(tuple(map(float, fields[2:6])))
    faults = []
    if size is None:
        return [f"no macro {top} in the abstract"], ""
    signal = set(pins) - set(SUPPLIES)
    if signal != ports:
        faults.append(f"{len(ports - signal)} ports missing, {len(signal - ports)} extra")
    for supply in SUPPLIES:
        layers = {layer for layer, _ in pins.get(supply, [])}
        if layers != {SUPPLY_LAYER}:
            faults.append(f"{supply} on {sorted(layers) or 'no layer'}")
    wrong = []
    for name in sorted(signal):
        expected = next(side for prefix, side in SIDES if name.startswith(prefix))
        for layer, box in pins[name]:
            if side_of(box, size) != expected or layer not in SIGNAL_LAYERS:
                wrong.append(f"{name} ({layer}, {side_of(box, size)})")
    if wrong:
        faults.append(f"{len(wrong)} pins off their side, e.g. {', '.join(wrong[:3])}")
    die = size[0] * size[1]
    cover = {layer: sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in obstructions.get(layer, []))
             for layer in SIGNAL_LAYERS}
    thin = [layer for layer in SIGNAL_LAYERS[:6] if cover[layer] < 0.99 * die]
    if thin:
        faults.append(f"obstruction under 99% of the die on {', '.join(thin)}")
    open_m7 = 1 - cover["M7"] / die
    if not 0.30 <= open_m7 <= 0.40:
        faults.append(f"M7 open over {open_m7:.1%} of the die")
    figure = (f"{size[0]} x {size[1]} um, {len(signal)} signal pins, supplies on {SUPPLY_LAYER}, "
              f"M7 open over {open_m7:.1%}")
    return faults, figure


def judge_liberty(path, top, ports, unread, cells, mode):
    faults = []
    held = CONSTANT[mode]
    constant = {name for name in ports if held and held.match(name)}
    if top not in cells:
        faults.append(f"no cell {top}")
    try:
        _, cell = read_cell(path)
    except (OSError, ValueError, IndexError) as error:
        return faults + [f"cannot read it: {error}"], ""
    arcs = {pin.args[0]: len(pin.find("timing")) for pin in cell_pins(cell)}
    if set(arcs) != ports:
        faults.append(f"{len(ports - set(arcs))} ports missing, {len(set(arcs) - ports)} extra")
    bare = sorted(name for name in ports & set(arcs)
                  if not arcs[name] and name not in UNTIMED | unread | constant)
    if bare:
        faults.append(f"{len(bare)} ports without an arc, e.g. {', '.join(bare[:3])}")
    # A port that the mode holds constant must have no arc: one would mean
    # that the scan_en gate is missing.
    timed_constant = sorted(name for name in constant if arcs.get(name))
    if timed_constant:
        faults.append(f"{len(timed_constant)} ports held constant in {mode} have arcs, "
                      f"e.g. {', '.join(timed_constant[:3])}")
    timed = sum(1 for name in arcs if arcs[name])
    return faults, (f"{len(arcs)} pins, {timed} with arcs, {sum(arcs.values())} arcs "
                    f"({len(unread)} unread inputs and {len(constant)} constant outputs have none)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = pathlib.Path(args.views)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = args.top
    libs = {"slow": args.slow_libs, "fast": args.fast_libs}
    netlist = views / f"{top}.v"
    lef = views / f"{top}.lef"

    # Sessions
    sessions = {
        "netlist": linked(args.lefs, [], netlist, top) + [
            "set block [ord::get_db_block]",
            "foreach bterm [$block getBTerms] { puts \"port [$bterm getName]\" }",
            "foreach bterm [$block getBTerms] { if {![llength [[$bterm getNet] getITerms]]} {"
            " puts \"unread [$bterm getName]\" } }",
            "puts \"instances [llength [$block getInsts]]\""],
        "lef": read_lefs([args.lefs[0], lef]) + [
            f"set master [[ord::get_db] findMaster {top}]",
            "set dbu [[ord::get_db_tech] getDbUnitsPerMicron]",
            "proc micron {value} { return [expr {double($value) / $::dbu}] }",
            "puts \"size [micron [$master getWidth]] [micron [$master getHeight]]\"",
            "foreach mterm [$master getMTerms] { foreach mpin [$mterm getMPins] { foreach box [$mpin getGeometry] {",
            "  puts \"pin [$mterm getName] [[$box getTechLayer] getName] [micron [$box xMin]] [micron [$box yMin]]"
            " [micron [$box xMax]] [micron [$box yMax]]\" } } }",
            "foreach box [$master getObstructions] { if {[$box getTechLayer] ne \"NULL\"} {",
            "  puts \"obs [[$box getTechLayer] getName] [micron [$box xMin]] [micron [$box yMin]]"
            " [micron [$box xMax]] [micron [$box yMax]]\" } }"],
    }
    for mode in MODES:
        for corner in CORNERS:
            name = f"{top}_{mode}_{corner}"
            sessions[f"liberty_{mode}_{corner}"] = read_libs([views / f"{name}.lib"]) + [
                "foreach cell [get_lib_cells */*] { puts \"cell [get_name $cell]\" }"]
    for corner in CORNERS:
        sessions[f"spef_{corner}"] = linked(args.lefs, libs[corner], netlist, top) + [
            f"read_spef {views / f'{top}_{corner}.spef'}",
            "report_parasitic_annotation -report_unannotated",
            "foreach net [[ord::get_db_block] getNets] { set iterms [$net getITerms]",
            "  if {[llength $iterms] == 1 && ![llength [$net getBTerms]]} { set iterm [lindex $iterms 0]",
            "    puts \"dangling [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\" } }",
            "foreach inst [[ord::get_db_block] getInsts] { foreach iterm [$inst getITerms] {",
            "  if {[$iterm getNet] eq \"NULL\" && [$iterm isOutputSignal]} {",
            "    puts \"dangling [$inst getName]/[[$iterm getMTerm] getName]\" } } }"]
    for mode in MODES:
        sessions[f"sdc_{mode}"] = linked(args.lefs, libs["slow"], netlist, top) + [
            f"read_sdc {views / f'{top}_{mode}.sdc'}",
            "foreach clock [all_clocks] { puts \"clock [get_name $clock] [get_property $clock period]\" }",
            "check_setup -verbose -no_input_delay"]

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(session, args.timer, name, commands, out): name
                   for name, commands in sessions.items()}
        for future in futures:
            results[futures[future]] = future.result()

    lines = []
    opened, text, reason = results["netlist"]
    ports = {line.split()[1] for line in text.splitlines() if line.startswith("port ")}
    unread = {line.split()[1] for line in text.splitlines() if line.startswith("unread ")}
    instances = re.search(r"^instances (\d+)", text, re.M)
    if opened and ports and instances:
        lines.append((True, f"{netlist.name}: {len(ports)} ports, {instances.group(1)} instances"))
    else:
        lines.append((False, f"{netlist.name}: {reason or 'no ports or instances'}"))

    opened, text, reason = results["lef"]
    if opened:
        faults, figure = judge_lef(text, top, ports)
        lines.append((not faults, f"{lef.name}: " + ("; ".join(faults) or figure)))
    else:
        lines.append((False, f"{lef.name}: {reason}"))

    for mode in MODES:
        for corner in CORNERS:
            path = views / f"{top}_{mode}_{corner}.lib"
            opened, text, reason = results[f"liberty_{mode}_{corner}"]
            if opened:
                cells = {line.split()[1] for line in text.splitlines() if line.startswith("cell ")}
                faults, figure = judge_liberty(path, top, ports, unread, cells, mode)
                lines.append((not faults, f"{path.name}: " + ("; ".join(faults) or figure)))
            else:
                lines.append((False, f"{path.name}: {reason}"))

    for corner in CORNERS:
        path = views / f"{top}_{corner}.spef"
        opened, text, reason = results[f"spef_{corner}"]
        missing = re.search(r"Found (\d+) unannotated drivers", text)
        partial = re.search(r"Found (\d+) partially unannotated drivers", text)
        if opened and missing and partial:
            dangling = {line.split()[1] for line in text.splitlines() if line.startswith("dangling ")}
            listed = re.findall(r"^ (\S+/\S+)$", text, re.M)
            loaded = [pin for pin in listed if pin not in dangling]
            count = len(loaded) + int(partial.group(1)) + abs(int(missing.group(1)) - len(listed))
            lines.append((count == 0, f"{path.name}: {len(loaded)} unannotated drivers with loads, "
                                      f"{partial.group(1)} partly annotated "
                                      f"({len(listed) - len(loaded)} outputs without a load have no wire)"))
        else:
            lines.append((False, f"{path.name}: {reason or 'no annotation report'}"))

    for mode in MODES:
        path = views / f"{top}_{mode}.sdc"
        opened, text, reason = results[f"sdc_{mode}"]
        clocks = {line.split()[1] for line in text.splitlines() if line.startswith("clock ")}
        undelayed = {line.strip() for line in text.splitlines() if line.startswith("  ")} & ports
        if opened and clocks == CLOCKS and undelayed <= RESETS:
            lines.append((True, f"{path.name}: clocks {', '.join(sorted(clocks))}; "
                                f"inputs without a delay: {', '.join(sorted(undelayed)) or 'none'}"))
        elif opened:
            lines.append((False, f"{path.name}: clocks {', '.join(sorted(clocks)) or 'none'}; "
                                 f"{len(undelayed - RESETS)} inputs without a delay, "
                                 f"e.g. {', '.join(sorted(undelayed - RESETS)[:3])}"))
        else:
            lines.append((False, f"{path.name}: {reason}"))

    gds = views / f"{top}.gds"
    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(str(gds))
        cell = layout.cell(top)
        if cell is None:
            raise ValueError(f"no cell {top}")
        empty = sorted(child.name for child in layout.each_cell() if child.is_empty())
        macros = sorted(name for name in empty if name.startswith(MACRO_PREFIX))
        missing = sorted(set(empty) - set(macros))
        box = cell.dbbox()
        lines.append((not missing, f"{gds.name}: {layout.cells()} cells, top {box.width():.3f} x {box.height():.3f} um, "
                                   f"{len(missing)} cells without layout"
                                   + (f" ({', '.join(missing[:3])})" if missing else "")
                                   + f"; SRAM macros placed as references only: {', '.join(macros) or 'none'}"))
    except Exception as error:
        lines.append((False, f"{gds.name}: cannot read it: {error}"))

    for passed, text in lines:
        print(f"  {'pass' if passed else 'FAIL'}  {text}")
    failed = sum(1 for passed, _ in lines if not passed)
    print(f"{CHECK} {'PASS' if not failed else 'FAIL'}: {len(lines) - failed} of {len(lines)} views opened"
          + (f", {failed} failed" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
