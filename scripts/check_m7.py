# ----------------------------------------------------------------------------
# check_m7.py  M7 tracks left to the top level, in the DEF and the LEF
# ----------------------------------------------------------------------------

import argparse
import bisect
import math
import pathlib
import re
import sys

CHECK = "m7"
LAYER = "M7"
SHARE = 1 / 3

# A run of free tracks narrower than this is not counted as a band, since
# scattered free tracks between the block's own wires make no channel for
# the top level's buses.
BAND_LEAST = 16

# Each third of the block's width must hold this share of the band tracks,
# so that the bands are spread over the width.
THIRD_LEAST = 0.25

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0), "FW": (0, 1, 1, 0),
}


def transform(rect, orientation, x=0, y=0):
    a, b, c, d = ORIENTATIONS.get(orientation, ORIENTATIONS["N"])
    points = [(a * px + b * py, c * px + d * py) for px in (rect[0], rect[2]) for py in (rect[1], rect[3])]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs) + x, min(ys) + y, max(xs) + x, max(ys) + y)


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_technology(path, dbu):
    """Default M7 width and the fixed vias' shapes, in database units."""
    text = open(path).read()
    layer = re.search(rf"^LAYER {LAYER}\b.*?^\s*WIDTH\s+([\d.]+)\s*;", text, re.S | re.M)
    if not layer:
        raise ValueError(f"{path}: no width for {LAYER}")
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.S | re.M):
        vias[name] = lef_rects(body, dbu)
    return round(float(layer.group(1)) * dbu), vias


def lef_rects(body, dbu):
    """Rectangles of a LEF body by layer."""
    rects = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer:
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            if xs and ys:
                rects.append((layer, (round(min(xs) * dbu), round(min(ys) * dbu),
                                      round(max(xs) * dbu), round(max(ys) * dbu))))
    return rects


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    for statement in body.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens and tokens[0] == "-":
            yield tokens


def def_vias(body, vias):
    """Vias that the DEF defines, by fixed shapes or by a via rule."""
    for tokens in statements(body):
        name = tokens[1]
        rects = []
        rule = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
                layer = tokens[index + 2]
                index += 3
                numbers = []
                while index < len(tokens) and tokens[index] != "+":
                    if re.fullmatch(r"-?\d+", tokens[index]):
                        numbers.append(int(tokens[index]))
                    index += 1
                xs, ys = numbers[0::2], numbers[1::2]
                rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif tokens[index] == "+":
                key = tokens[index + 1]
                index += 2
                values = []
                while index < len(tokens) and tokens[index] != "+":
                    values.append(tokens[index])
                    index += 1
                rule[key] = values
            else:
                index += 1
        if "LAYERS" in rule:
            cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
            space_x, space_y = (int(value) for value in rule["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
            rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
            half_width = (columns * cut_x + (columns - 1) * space_x) / 2
            half_height = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _cut, top = rule["LAYERS"]
            for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                x = origin_x + offset_x
                y = origin_y + offset_y
                rects.append((layer, (math.floor(x - half_width - enclosure_x), math.floor(y - half_height - enclosure_y),
                                      math.ceil(x + half_width + enclosure_x), math.ceil(y + half_height + enclosure_y))))
        vias[name] = rects


def routing_layers(via):
    layers = [layer for layer, _ in via if layer.startswith("M")]
    return sorted(set(layers))


def wiring(tokens, vias, default_width, special, shapes):
    """M7 shapes of the wiring in one net statement."""
    index = 0
    while index < len(tokens):
        if tokens[index] in ("ROUTED", "FIXED", "COVER", "SHIELDED", "NOSHIELD") and index and tokens[index - 1] == "+":
            index += 1
            if tokens[index - 1] == "SHIELDED":
                index += 1
            index = wire(tokens, index, vias, default_width, special, shapes)
        elif special and tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            numbers = []
            index += 3
            while index < len(tokens) and tokens[index] != "+":
                if re.fullmatch(r"-?\d+", tokens[index]):
                    numbers.append(int(tokens[index]))
                index += 1
            if layer == LAYER and numbers:
                shapes.append((min(numbers[0::2]), max(numbers[0::2])))
        else:
            index += 1


def wire(tokens, index, vias, default_width, special, shapes):
    layer = tokens[index]
    index += 1
    width = default_width
    if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
        width = int(tokens[index])
        index += 1
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and layer == LAYER:
                half = width // 2
                shapes.append((min(x, previous[0]) - half, max(x, previous[0]) + half))
            previous = (x, y)
            index = end + 1
        elif token == "NEW":
            layer = tokens[index + 1]
            index += 2
            width = default_width
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index])
                index += 1
            previous = None
        elif token == "+":
            if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            else:
                return index
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token in ("TAPER", "VIRTUAL"):
            if token == "VIRTUAL":
                end = tokens.index(")", index)
                previous = (int(tokens[index + 2]), int(tokens[index + 3]))
                index = end + 1
            else:
                index += 1
        elif token == "RECT":
            end = tokens.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:end])
            if layer == LAYER and previous is not None:
                shapes.append((previous[0] + min(dx0, dx1), previous[0] + max(dx0, dx1)))
            index = end + 1
        elif token in vias:
            orientation = "N"
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                orientation = tokens[index]
                index += 1
            repeat_x, repeat_y, step_x, step_y = 1, 1, 0, 0
            if index < len(tokens) and tokens[index] == "DO":
                repeat_x, repeat_y = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                index += 7
            if previous is not None:
                for via_layer, rect in vias[token]:
                    if via_layer == LAYER:
                        x0, _, x1, _ = transform(rect, orientation, *previous)
                        shapes.append((x0, x1 + (repeat_x - 1) * step_x))
                layers = routing_layers(vias[token])
                if len(layers) == 2 and layer in layers:
                    layer = layers[1] if layer == layers[0] else layers[0]
        else:
            index += 1
    return index


def read_def(path, vias, default_width):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    tracks = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER [^;]*\b{LAYER}\b", text, re.M)
    if not units or not die or not tracks:
        raise ValueError(f"{path}: no units, die area or {LAYER} tracks")
    def_vias(section(text, "VIAS"), vias)

    shapes = []
    pins = 0
    for tokens in statements(section(text, "PINS")):
        # A port's shapes come ahead of its placement.
        pending = []
        for i, token in enumerate(tokens):
            if token == "LAYER" and tokens[i + 1] == LAYER:
                first = tokens.index("(", i)
                numbers = [int(word) for word in tokens[first:first + 8] if re.fullmatch(r"-?\d+", word)]
                pending.append(numbers[:4])
            elif token in ("PLACED", "FIXED", "COVER") and tokens[i - 1] == "+":
                x, y, orientation = int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5]
                for rect in pending:
                    x0, _, x1, _ = transform(rect, orientation, x, y)
                    shapes.append((x0, x1))
                    pins += 1
                pending = []

    special = len(shapes)
    for tokens in statements(section(text, "SPECIALNETS")):
        wiring(tokens, vias, default_width, True, shapes)
    special = len(shapes) - special

    routed_nets = 0
    signal = len(shapes)
    for tokens in statements(section(text, "NETS")):
        if "ROUTED" in tokens or "FIXED" in tokens:
            routed_nets += 1
        wiring(tokens, vias, default_width, False, shapes)
    signal = len(shapes) - signal

    # The reservation as the floorplan declares it, as blockages over the
    # whole height
    die_box = tuple(int(value) for value in die.groups())
    declared = []
    for tokens in statements(section(text, "BLOCKAGES")):
        if tokens[1:3] == ["LAYER", LAYER] and "RECT" in tokens:
            first = tokens.index("RECT")
            x0, y0, x1, y1 = (int(word) for word in tokens[first + 1:first + 9] if re.fullmatch(r"-?\d+", word))
            if min(y0, y1) <= die_box[1] and max(y0, y1) >= die_box[3]:
                declared.append((min(x0, x1), max(x0, x1)))

    start, count, step = (int(value) for value in tracks.groups())
    return {
        "declared": declared,
        "dbu": int(units.group(1)), "die": die_box, "tracks": [start + k * step for k in range(count)],
        "shapes": shapes, "routed": routed_nets > 0,
        "counts": f"{pins} pin, {special} supply and {signal} signal shapes",
    }


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_abstract(path, macro, dbu, vias):
    text = open(path).read()
    match = re.search(rf"^MACRO\s+{macro}\b(.*?)^END\s+{macro}\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    shapes = []
    for layer, rect in lef_rects(body, dbu):
        if layer == LAYER:
            shapes.append((rect[0], rect[2]))
    for x, y, name in re.findall(r"^\s*VIA\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)\s*;", body, re.M):
        for layer, rect in vias.get(name, []):
            if layer == LAYER:
                x0, _, x1, _ = transform(rect, "N", round(float(x) * dbu), round(float(y) * dbu))
                shapes.append((x0, x1))
    if not size:
        raise ValueError(f"{path}: no SIZE for {macro}")
    return (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu)), shapes


# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

def bands(tracks, shapes, die_x0, die_x1):
    """Free track runs of at least BAND_LEAST tracks, and whether they meet the share and spread."""
    used = [False] * len(tracks)
    for x0, x1 in shapes:
        first = bisect.bisect_right(tracks, x0)
        last = bisect.bisect_left(tracks, x1)
        for k in range(first, last):
            used[k] = True
    runs = []
    start = None
    for k, taken in enumerate(used + [True]):
        if not taken and start is None:
            start = k
        elif taken and start is not None:
            if k - start >= BAND_LEAST:
                runs.append((start, k - 1))
            start = None
    reserved = sum(last - first + 1 for first, last in runs)
    width = die_x1 - die_x0
    thirds = [0, 0, 0]
    for first, last in runs:
        for k in range(first, last + 1):
            thirds[min(2, int(3 * (tracks[k] - die_x0) / width))] += 1
    share_ok = reserved >= math.ceil(SHARE * len(tracks))
    spread_ok = reserved > 0 and all(third >= THIRD_LEAST * reserved for third in thirds)
    text = (f"{reserved} of {len(tracks)} {LAYER} tracks free ({reserved / len(tracks):.1%}, "
            f"at least {SHARE:.1%}) in {len(runs)} bands; by thirds of the width "
            f"{' '.join(str(third) for third in thirds)}")
    return share_ok and spread_ok, text, runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology-lef", required=True)
    parser.add_argument("--abstract", required=True, help="the block's LEF abstract")
    parser.add_argument("--reservation-def", help="placed DEF with the M7 blockages, where the routed one has none")
    parser.add_argument("--macro", default="arlberg_icu")
    args = parser.parse_args()

    lines = []
    try:
        dbu_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(4096))
        dbu = int(dbu_match.group(1)) if dbu_match else 1000
        default_width, vias = read_technology(args.technology_lef, dbu)
        layout = read_def(args.def_file, vias, default_width)
        source = args.def_file
        if not layout["declared"] and args.reservation_def:
            placed = read_def(args.reservation_def, vias, default_width)
            if placed["die"] != layout["die"] or placed["tracks"] != layout["tracks"]:
                raise ValueError(f"{args.reservation_def} has another die or other tracks")
            layout["declared"] = placed["declared"]
            source = args.reservation_def
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"{CHECK} FAIL: cannot read the layout: {error}")
        sys.exit(1)

    kind = "routed" if layout["routed"] else "placed: pins and supply nets"
    die_x0, _, die_x1, _ = layout["die"]
    tracks = layout["tracks"]
    passed, text, runs = bands(tracks, layout["shapes"], die_x0, die_x1)
    lines.append((passed, f"DEF ({kind}; {layout['counts']} on {LAYER}): {text}"))

    # The bands that the floorplan declares must hold the share themselves,
    # spread over the width, and stay free of the block's shapes.
    declared = set()
    for x0, x1 in layout["declared"]:
        declared.update(range(bisect.bisect_right(tracks, x0), bisect.bisect_left(tracks, x1)))
    taken = [(tracks[k] - 1, tracks[k] + 1) for k in range(len(tracks)) if k not in declared]
    entered = declared - {k for first, last in runs for k in range(first, last + 1)}
    passed, text, _runs = bands(tracks, taken, die_x0, die_x1)
    lines.append((passed and not entered,
                  f"declared bands ({len(layout['declared'])} {LAYER} blockages in "
                  f"{pathlib.Path(source).name}): {text}; "
                  f"{len(entered)} of them carry a shape of the block"))

    if not pathlib.Path(args.abstract).is_file():
        lines.append((False, f"LEF abstract: none at {args.abstract}; make views writes it"))
    else:
        try:
            size, shapes = read_abstract(args.abstract, args.macro, dbu, vias)
        except (OSError, ValueError) as error:
            lines.append((False, f"LEF abstract: cannot read it: {error}"))
        else:
            die_size = (layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1])
            if size != die_size:
                lines.append((False, f"LEF abstract: size {size} differs from the die {die_size}"))
            else:
                passed, text, abstract_runs = bands(tracks, shapes, die_x0, die_x1)
                closed = declared - {k for first, last in abstract_runs for k in range(first, last + 1)}
                lines.append((passed and not closed,
                              f"LEF abstract ({len(shapes)} {LAYER} shapes): {text}; "
                              f"{len(closed)} declared tracks closed"))

    for passed, text in lines:
        print(f"  {'pass' if passed else 'FAIL'}  {text}")
    verdict = all(passed for passed, _ in lines)
    parts = ["layout", "declared bands", "LEF abstract"]
    print(f"{CHECK} {'PASS' if verdict else 'FAIL'}: "
          + ", ".join(f"{part} {'pass' if passed else 'FAIL'}" for part, (passed, _) in zip(parts, lines))
          + f"; {len(declared)} of {len(tracks)} {LAYER} tracks declared for the top level")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"{CHECK} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
