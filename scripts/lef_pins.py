# ----------------------------------------------------------------------------
# lef_pins.py  Signal pins of two block abstracts compared
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHECK = "lef-pins"
SUPPLIES = ("VDD", "VSS")


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def read_pins(path):
    """Each signal pin's direction, use and port shapes, by name."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE statement")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if name in SUPPLIES:
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 5:
                    fail(f"{path}: pin {name}: unparsed shape '{line.strip()}'")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\S+)", body)
        use = re.search(r"USE (\S+)", body)
        if not shapes or not direction:
            fail(f"{path}: pin {name} has no shape or no direction")
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL", sorted(shapes))
    if not pins:
        fail(f"{path}: no signal pin")
    return (size.group(1), size.group(2)), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract to judge")
    parser.add_argument("--reference", required=True, help="abstract whose pins it must have")
    args = parser.parse_args()

    size, pins = read_pins(args.lef)
    reference_size, reference = read_pins(args.reference)
    problems = []
    if size != reference_size:
        problems.append(f"size {size[0]} x {size[1]}, reference {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(pins) | set(reference)):
        if name not in pins:
            problems.append(f"{name} missing")
        elif name not in reference:
            problems.append(f"{name} not in the reference")
        elif pins[name] != reference[name]:
            problems.append(f"{name} differs: {pins[name]} against {reference[name]}")
    if problems:
        fail(f"{len(problems)} differences, first {problems[0]}")
    print(f"{CHECK} PASS: {len(pins)} signal pins and the {size[0]} x {size[1]} um outline equal those of "
          f"{args.reference}")


if __name__ == "__main__":
    main()
