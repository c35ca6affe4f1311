# ----------------------------------------------------------------------------
# pin_timing.py  Timing at the block's pins, read from its Liberty models
# ----------------------------------------------------------------------------
#
# Reads the block's timing models of one mode at the slow and the fast corner
# and prints, for each interface, the worst setup and hold time of its inputs
# and the latest and earliest clock-to-output of its outputs, at a 20 ps slew
# on the clock and the data pins and a 4 fF load. The time left outside is
# the period less the setup uncertainty and the setup time or the latest
# clock-to-output; both come from the mode's SDC. The output is the
# integration notes' pin-timing table.
#
# A model that cannot be read, an interface without a timed port or a table
# that the reader does not understand fails the script.

import argparse
import bisect
import pathlib
import re
import subprocess
import sys
import tempfile

from liberty import cell_pins, read_cell

SLEW_PS = 20.0
LOAD_FF = 4.0

# Interfaces by port name, with the clock of their registers
INTERFACES = [
    ("Instance stream", re.compile(r"in_(valid|ready|data)"), "core_clk"),
    ("Hi-Z load", re.compile(r"hz_"), "core_clk"),
    ("Survivor port", re.compile(r"surv_"), "core_clk"),
    ("AHB-Lite", re.compile(r"h(sel|addr|trans|write|size|wdata|ready|rdata|resp|readyout)"), "fab_clk"),
    ("Scan 0 to 6", re.compile(r"scan_(in|out)\[[0-6]\]"), "core_clk"),
    ("Scan 7", re.compile(r"scan_(in|out)\[7\]"), None),
]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def numbers(values):
    return [float(v) for item in values for v in item.split(",") if v.strip()]


def interpolate(index, value):
    """Index and fraction for a value on an axis, clamped to its ends."""
    if len(index) == 1:
        return 0, 0.0
    k = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return k, (value - index[k]) / (index[k + 1] - index[k])


def lookup(table, templates, x_value, y_value):
    # 'scalar' is Liberty's built-in template of a single value
    template = templates.get(table.args[0]) if table.args and table.args[0] != "scalar" else None
    if table.args and table.args[0] != "scalar" and template is None:
        raise ValueError(f"table template {table.args[0]} is not defined")
    axes = {}
    for axis in ("index_1", "index_2"):
        source = table.attrs.get(axis) or (template.attrs.get(axis) if template else None)
        if source is not None:
            axes[axis] = numbers(source)
    values = numbers(table.attrs["values"])
    first = axes.get("index_1", [0.0])
    second = axes.get("index_2")
    variables = [template.attrs.get("variable_1"), template.attrs.get("variable_2")] if template else [None, None]
    if second is None:
        k, f = interpolate(first, x_value)
        return values[k] + f * (values[min(k + 1, len(values) - 1)] - values[k])
    if len(values) != len(first) * len(second):
        raise ValueError(f"table of {len(values)} values for axes of {len(first)} x {len(second)}")
    # The second variable is a load for an output arc, a slew for a check.
    y = LOAD_FF if variables[1] and "capacitance" in variables[1] else y_value
    i, fi = interpolate(first, x_value)
    j, fj = interpolate(second, y)
    n = len(second)
    v00, v01 = values[i * n + j], values[i * n + j + 1]
    v10, v11 = values[(i + 1) * n + j], values[(i + 1) * n + j + 1]
    return (v00 * (1 - fi) * (1 - fj) + v01 * (1 - fi) * fj + v10 * fi * (1 - fj) + v11 * fi * fj)


def pin_figures(path):
    """Per pin: direction, clock and the worst setup, hold, latest and earliest."""
    library, cell = read_cell(path)
    if library.attrs.get("time_unit") != "1ps":
        raise ValueError(f"{path}: time unit {library.attrs.get('time_unit')}, expected 1ps")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    figures = {}
    for pin in cell_pins(cell):
        name = pin.args[0]
        entry = {"direction": pin.attrs.get("direction"), "clock": set(),
                 "setup": [], "hold": [], "late": [], "early": []}
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            clock = timing.attrs.get("related_pin")
            tables = [group for group in timing.groups
                      if group.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            values = [lookup(table, templates, SLEW_PS, SLEW_PS) for table in tables]
            if not values:
                continue
            if kind == "setup_rising":
                entry["setup"].append(max(values))
            elif kind == "hold_rising":
                entry["hold"].append(max(values))
            elif kind == "rising_edge":
                key = "early" if "sdf_cond" in timing.attrs else "late"
                entry[key] += values
            else:
                continue
            entry["clock"].add(clock)
        figures[name] = entry
    return figures


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraint files compute their periods (the speed grade's table), so
# they are run in tclsh with the clock commands recorded and every other
# command ignored.
CLOCK_READER = r"""
rename source tcl_source
proc source {args} {}
proc unknown {args} {return ""}
proc get_ports {args} {return [lindex $args end]}
proc all_clocks {} {return all_clocks}
proc create_clock {args} {
  puts "clock [lindex $args [expr {[lsearch $args -name] + 1}]] [lindex $args [expr {[lsearch $args -period] + 1}]]"
}
proc set_clock_uncertainty {args} {
  if {[lindex $args 0] eq "-setup"} {
    puts "uncertainty [lindex $args 1] [lindex $args 2]"
  }
}
tcl_source [lindex $argv 0]
"""


def clock_budgets(path):
    """Clock periods less the setup uncertainty, in ps, from the mode's SDC."""
    pathlib.Path(path).read_text()
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as reader:
        reader.write(CLOCK_READER)
        reader.flush()
        result = subprocess.run(["tclsh", reader.name, str(path)], capture_output=True, text=True)
    if result.returncode:
        raise ValueError(f"tclsh: {result.stderr.strip()}")
    periods = {}
    uncertainty = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["clock"] and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[:1] == ["uncertainty"] and len(fields) == 3 and fields[2] == "all_clocks":
            uncertainty.append(float(fields[1]))
    if not periods:
        raise ValueError("no create_clock with -name and -period")
    if len(uncertainty) != 1:
        raise ValueError(f"{len(uncertainty)} setup uncertainties for [all_clocks], expected one")
    return {name: period - uncertainty[0] for name, period in periods.items()}


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def worst_of(entries, direction):
    """Worst setup time and hold time of inputs, or latest and earliest
    clock-to-output of outputs, over the ports of one interface."""
    if direction == "input":
        first = [max(entry["setup"]) for entry in entries if entry["setup"]]
        second = [max(entry["hold"]) for entry in entries if entry["hold"]]
        return (max(first) if first else None, max(second) if second else None)
    first = [max(entry["late"]) for entry in entries if entry["late"]]
    second = [min(entry["early"] or entry["late"]) for entry in entries if entry["late"]]
    return (max(first) if first else None, min(second) if second else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="model at the slow corner")
    parser.add_argument("--fast", required=True, help="model at the fast corner")
    parser.add_argument("--sdc", required=True, help="the mode's constraints, in ps")
    parser.add_argument("--mode", required=True)
    args = parser.parse_args()

    try:
        budgets = clock_budgets(args.sdc)
    except (OSError, ValueError) as error:
        print(f"pin-timing FAIL: {args.sdc}: {error}")
        return 1

    corners = {}
    for corner, path in (("Slow", args.slow), ("Fast", args.fast)):
        try:
            corners[corner] = pin_figures(path)
        except (OSError, ValueError, IndexError, KeyError) as error:
            print(f"pin-timing FAIL: {path}: {error}")
            return 1

    rows = []
    faults = []
    for label, pattern, clock in INTERFACES:
        for direction in ("input", "output"):
            names = [name for name in corners["Slow"] if pattern.match(name)
                     and corners["Slow"][name]["direction"] == direction]
            if not names:
                continue
            short = "in" if direction == "input" else "out"
            cells = [worst_of([corners[corner][name] for name in names], direction)
                     for corner in ("Slow", "Fast")]
            clocks = set().union(*(corners[corner][name]["clock"]
                                   for corner in ("Slow", "Fast") for name in names))
            if not clocks:
                # Only scan_out may lack arcs, in func, behind its scan_en gate
                if not (label.startswith("Scan") and direction == "output" and args.mode == "func"):
                    faults.append(f"{label} {direction}: no timed port")
                rows.append((label, short, None, None, None))
                continue
            if len(clocks) != 1:
                faults.append(f"{label} {direction}: clocks {sorted(clocks)}")
                continue
            port_clock = clocks.pop()
            if clock and port_clock != clock:
                faults.append(f"{label} {direction}: clock {port_clock}, expected {clock}")
            if port_clock not in budgets:
                faults.append(f"{label} {direction}: clock {port_clock} is not in {args.sdc}")
                continue
            rows.append((label, short, port_clock, cells, budgets[port_clock]))

    if faults:
        print("pin-timing FAIL: " + "; ".join(faults))
        return 1

    print(f"Pin timing, mode {args.mode}, at a {SLEW_PS:g} ps slew and a {LOAD_FF:g} fF load, in ps")
    print("(generated by scripts/pin_timing.py from the models "
          f"{pathlib.Path(args.slow).name} and {pathlib.Path(args.fast).name})")
    print()
    rule = "==================  ====  ========  =========  ==========  ==========  =========  ==========  =========="
    print(rule)
    print("Interface           Dir   Clock     Slow:      Slow:       Slow: hold  Fast:      Fast:       Fast: hold")
    print("                                    setup or   left        or          setup or   left        or")
    print("                                    latest     outside     earliest    latest     outside     earliest")
    print(rule)
    for label, direction, clock, cells, budget in rows:
        if cells is None:
            print(f"{label:18s}  {direction:4s}  {'(none)':8s}  (no arc)")
            continue
        text = []
        for worst, other in cells:
            if worst is None:
                text += ["-", "-", "-"]
            else:
                text += [f"{worst:.0f}", f"{budget - worst:,.0f}", f"{other:.0f}" if other is not None else "-"]
        short = clock.replace("_clk", "")
        print(f"{label:18s}  {direction:4s}  {short:8s}  {text[0]:9s}  {text[1]:10s}  {text[2]:10s}  "
              f"{text[3]:9s}  {text[4]:10s}  {text[5]}")
    print(rule)
    print(f"pin-timing PASS: {len(rows)} rows, mode {args.mode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
