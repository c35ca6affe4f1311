# ----------------------------------------------------------------------------
# check_gating.py  Clock-gate share, SLVT share and utilization
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from netlist import Netlist, is_buffer, is_flop, is_inverter

CHECK = "gating"
GATED_LEAST = 0.92
SLVT_MOST = 0.25
UTILIZATION_TOLERANCE = 0.01
FILL = ("FILLER", "DECAP")
PHYSICAL_ONLY = ("TAPCELL",) + FILL

LEF_SIZE = re.compile(r"^(MACRO|SITE)\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.S | re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
COMPONENTS = re.compile(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", re.S | re.M)
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)
INSTANCE_CELL = re.compile(r"^\s*([A-Za-z_]\w*_ASAP7_75t_[A-Z]+|fakeram\w*)\s+\S", re.M)


def gate_of(design, net):
    """The clock gate that drives a net through clock buffers and inverters, if any."""
    for _ in range(64):
        driver = design.drivers.get(net)
        if driver is None:
            return None
        name, _pin = driver
        cell = design.cells[name]
        if cell.startswith("ICG"):
            return name
        if not (is_buffer(cell) or is_inverter(cell)):
            return None
        net = design.pins[name]["A"]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--synthesized", required=True, help="netlist from synthesis")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--start-utilization", type=float, default=0.52,
                        help="planned utilization of the core at the start")
    args = parser.parse_args()

    try:
        design = Netlist(args.netlist)
        def_text = open(args.def_file).read()
        synthesized = open(args.synthesized).read()
        sizes = {}
        sites = {}
        for lef in args.lefs:
            for kind, name, width, height in LEF_SIZE.findall(open(lef).read()):
                if kind == "SITE":
                    sites[name] = (float(width), float(height))
                else:
                    sizes[name] = float(width) * float(height)
    except (OSError, ValueError) as error:
        print(f"{CHECK} FAIL: {error}")
        sys.exit(1)

    lines = []

    # Flops behind clock gates. Spare flops have their clock pin tied low, so
    # they are set apart from both counts.
    flops = [name for name, cell in design.cells.items() if is_flop(cell)]
    spares = [name for name in flops if name.startswith("spare_")]
    flops = [name for name in flops if not name.startswith("spare_")]
    gated = [name for name in flops if gate_of(design, design.pins[name].get("CLK", "")) is not None]
    gates = {gate_of(design, design.pins[name]["CLK"]) for name in gated}
    share = len(gated) / len(flops) if flops else 0.0
    lines.append((bool(flops) and share >= GATED_LEAST,
                  f"flops behind clock gates {share:.1%} ({len(gated)} of {len(flops)}, "
                  f"{len(gates)} gates, {len(spares)} spare flops set apart; limit at least {GATED_LEAST:.0%})"))

    # SLVT share, over standard cells without the physical-only ones
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    section = COMPONENTS.search(def_text)
    components = COMPONENT.findall(section.group(1)) if section else []
    if not units or not components:
        print(f"{CHECK} FAIL: no units or no placed components in {args.def_file}")
        sys.exit(1)
    cells = [master for _name, master in components if "_ASAP7_75t_" in master]
    logic = [master for master in cells if not master.startswith(PHYSICAL_ONLY)]
    slvt = [master for master in logic if master.endswith("_SL")]
    slvt_share = len(slvt) / len(logic) if logic else 1.0
    with_physical = len(slvt) / len(cells) if cells else 1.0
    lines.append((bool(logic) and slvt_share <= SLVT_MOST,
                  f"SLVT cells {slvt_share:.1%} ({len(slvt)} of {len(logic)} standard cells, tap, fill and "
                  f"decap cells not counted; {with_physical:.1%} with them; limit at most {SLVT_MOST:.0%})"))

    # Utilization of the core, which the rows span
    dbu = float(units.group(1))
    corners = []
    for site, x, y, count_x, count_y, step_x, step_y in ROW.findall(def_text):
        if site not in sites:
            print(f"{CHECK} FAIL: row site {site} has no LEF size")
            sys.exit(1)
        width, height = sites[site]
        x, y = int(x) / dbu, int(y) / dbu
        corners.append((x, y,
                        x + (int(count_x) - 1) * int(step_x) / dbu + width,
                        y + (int(count_y) - 1) * int(step_y) / dbu + height))
    missing = sorted({master for _name, master in components if master not in sizes})
    if not corners or missing:
        print(f"{CHECK} FAIL: no rows in the DEF, or masters without a LEF size: {missing[:3]}")
        sys.exit(1)
    core_x0 = min(corner[0] for corner in corners)
    core_y0 = min(corner[1] for corner in corners)
    core_x1 = max(corner[2] for corner in corners)
    core_y1 = max(corner[3] for corner in corners)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    # Fill and decap cells only pad the rows, so the used area leaves them out.
    used_area = sum(sizes[master] for _name, master in components if not master.startswith(FILL))
    start_area = sum(sizes.get(master, 0.0) for master in INSTANCE_CELL.findall(synthesized))
    start = start_area / core_area
    used = used_area / core_area
    lines.append((abs(start - args.start_utilization) <= UTILIZATION_TOLERANCE,
                  f"utilization {start:.1%} at the start (synthesized cells and macros, target "
                  f"{args.start_utilization:.1%} within {UTILIZATION_TOLERANCE:.0%}), {used:.1%} in this layout "
                  f"(macros and cells with taps, scan, tree, repair and spares, without fill and decap), "
                  f"core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um"))

    for passed, text in lines:
        print(f"  {'pass' if passed else 'FAIL'}  {text}")
    verdict = all(passed for passed, _ in lines)
    print(f"{CHECK} {'PASS' if verdict else 'FAIL'}: gated {share:.1%} ({len(spares)} spare flops apart), "
          f"SLVT {slvt_share:.1%}, utilization {start:.1%} at the start and {used:.1%} without fill")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"{CHECK} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
