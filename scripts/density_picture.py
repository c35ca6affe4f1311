# ----------------------------------------------------------------------------
# density_picture.py  Placement density map of a DEF
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

import numpy

COMPONENTS = re.compile(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", re.S | re.M)
PLACED = re.compile(r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                    re.S | re.M)
LEF_SIZE = re.compile(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.S | re.M)
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+)")
FILL = ("FILLER", "DECAP")

# Density scale, white to dark red, with macros grey
STOPS = [(0.0, (255, 255, 255)), (0.4, (255, 230, 120)), (0.7, (240, 120, 40)), (1.0, (140, 0, 0))]
MACRO_GREY = (150, 150, 150)


def colour(value):
    value = min(max(value, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return tuple(round(a + part * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--bin-um", type=float, default=2.7, help="square bin of the map")
    parser.add_argument("--pixels-per-bin", type=int, default=8)
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    sizes = {}
    for lef in args.lefs:
        for name, width, height in LEF_SIZE.findall(open(lef).read()):
            sizes[name] = (float(width), float(height))
    text = open(args.def_file).read()
    units, die, section = UNITS.search(text), DIE.search(text), COMPONENTS.search(text)
    if not units or not die or not section:
        print(f"density picture FAIL: no units, die area or components in {args.def_file}")
        sys.exit(1)
    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    columns = int(numpy.ceil((x1 - x0) / args.bin_um))
    rows = int(numpy.ceil((y1 - y0) / args.bin_um))
    cells = numpy.zeros((rows, columns))
    macros = numpy.zeros((rows, columns), dtype=bool)

    placed = PLACED.findall(section.group(1))
    missing = sorted({master for master, *_ in placed if master not in sizes})
    if not placed or missing:
        print(f"density picture FAIL: no placed components, or masters without a LEF size: {missing[:3]}")
        sys.exit(1)

    # Each cell's area goes to the bins that it overlaps.
    for master, x, y, orientation in placed:
        if master.startswith(FILL):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / dbu - x0, int(y) / dbu - y0
        first_column, last_column = int(left // args.bin_um), int((left + width - 1e-9) // args.bin_um)
        first_row, last_row = int(bottom // args.bin_um), int((bottom + height - 1e-9) // args.bin_um)
        for row in range(first_row, min(last_row, rows - 1) + 1):
            for column in range(first_column, min(last_column, columns - 1) + 1):
                overlap_x = min(left + width, (column + 1) * args.bin_um) - max(left, column * args.bin_um)
                overlap_y = min(bottom + height, (row + 1) * args.bin_um) - max(bottom, row * args.bin_um)
                if master.startswith("fakeram"):
                    macros[row, column] = True
                else:
                    cells[row, column] += overlap_x * overlap_y
    density = cells / (args.bin_um * args.bin_um)

    # Rows of the image run from the top of the die down.
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    for row in range(rows):
        for column in range(columns):
            image[rows - 1 - row, column] = MACRO_GREY if macros[row, column] else colour(density[row, column])
    image = image.repeat(args.pixels_per_bin, axis=0).repeat(args.pixels_per_bin, axis=1)
    header = f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode()
    subprocess.run(["convert", "ppm:-", args.out], input=header + image.tobytes(), check=True)

    free = density[~macros]
    print(f"density picture: {columns} x {rows} bins of {args.bin_um} um, free bins: mean {free.mean():.0%}, "
          f"above 90% {numpy.mean(free > 0.9):.1%}, largest {free.max():.0%}; {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"density picture FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
