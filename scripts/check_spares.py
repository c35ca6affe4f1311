# ----------------------------------------------------------------------------
# check_spares.py  Spare-cell groups, their mix and their reach
# ----------------------------------------------------------------------------

import argparse
import collections
import gzip
import re
import sys

import liberty

CHECK = "spares"

# Mix of every group: master and count of each type
MIX = {
    "inv":   ("INVx2_ASAP7_75t_R",       3),
    "buf":   ("BUFx2_ASAP7_75t_R",       1),
    "nand2": ("NAND2x1_ASAP7_75t_R",     1),
    "nor2":  ("NOR2x1_ASAP7_75t_R",      1),
    "aoi21": ("AOI21x1_ASAP7_75t_R",     1),
    "oai21": ("OAI21x1_ASAP7_75t_R",     1),
    "xor2":  ("XOR2x1_ASAP7_75t_R",      1),
    "delay": ("HB4xp67_ASAP7_75t_R",     1),
    "flop":  ("DFFASRHQNx1_ASAP7_75t_R", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_R",     1),
    "tielo": ("TIELOx1_ASAP7_75t_R",     1),
}
TIES = ("tiehi", "tielo")
FLOP_TIES = {"SETN": "tiehi", "CLK": "tielo", "D": "tielo", "RESETN": "tielo"}
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
COMPONENT_OPTIONS = [
    re.compile(r"SOURCE\s+(NETLIST|DIST|USER|TIMING)"),
    re.compile(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(" + "|".join(ORIENTS) + ")"),
    re.compile(r"UNPLACED"),
    re.compile(r"WEIGHT\s+\d+"),
    re.compile(r"REGION\s+\S+"),
    re.compile(r"HALO(\s+SOFT)?(\s+-?\d+){4}"),
    re.compile(r"ROUTEHALO\s+\d+\s+\S+\s+\S+"),
    re.compile(r"EEQMASTER\s+\S+"),
    re.compile(r"MASKSHIFT\s+\d+"),
    re.compile(r"PROPERTY\s+.+"),
]
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
NET_OPTIONS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "+ USE", "+ SOURCE", "+ WEIGHT",
               "+ NONDEFAULTRULE", "+ SHIELDNET", "+ VPIN", "+ SUBNET", "+ XTALK", "+ PATTERN",
               "+ ESTCAP", "+ ORIGINAL", "+ FIXEDBUMP", "+ FREQUENCY", "+ PROPERTY", "NEW ")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEFs."""
    sizes = {}
    blocks = set()
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                directions[macro][pin] = words[1]
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ValueError("no macro sizes in the LEFs")
    return sizes, blocks, directions


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def cell_block(text, start):
    """Text of the cell group that begins at start, braces balanced."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError(f"cell at {start} has no closing brace")


def read_leakage(paths, masters):
    """Leakage of each master in pW, from cell_leakage_power or else the mean
    over the states of its leakage_power groups."""
    scale = {"1pW": 1.0, "1nW": 1e3, "1uW": 1e6, "1mW": 1e9, "1W": 1e12}
    leakage = {}
    for path in paths:
        try:
            with open_text(path) as stream:
                text = stream.read()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise ValueError(f"cannot read {path}: {error}")
        unit = re.search(r"leakage_power_unit\s*:\s*\"?(\w+)\"?\s*;", text)
        if not unit or unit.group(1) not in scale:
            raise ValueError(f"{path}: no known leakage_power_unit")
        starts = {match.group(1): match.start()
                  for match in re.finditer(r'^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)', text, re.M)}
        if not starts:
            raise ValueError(f"{path}: no cell groups")
        for master in masters:
            if master in leakage or master not in starts:
                continue
            block = cell_block(text, starts[master])
            cell = liberty.parse(block).find("cell")[0]
            if "cell_leakage_power" in cell.attrs:
                value = float(cell.attrs["cell_leakage_power"])
            else:
                states = collections.defaultdict(float)
                for group in cell.find("leakage_power"):
                    states[group.attrs.get("when", "")] += float(group.attrs["value"])
                if not states:
                    raise ValueError(f"{path}: {master} has no leakage")
                value = sum(states.values()) / len(states)
            leakage[master] = value * scale[unit.group(1)]
    return leakage


def read_def(path):
    """Units, components and net connections of a DEF."""
    units = None
    components = {}
    nets = {}
    section = None
    record = ""
    net = None
    connecting = False
    declared = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;$", text):
                    section = text.split()[0].lower()
                    declared[section] = int(text.split()[1])
                continue
            if not text:
                continue

            # Components, one record up to its semicolon
            if section == "components":
                if text == "END COMPONENTS":
                    if record:
                        raise ValueError(f"{path}:{number}: component record without its semicolon")
                    section = None
                    continue
                record = f"{record} {text}" if record else text
                if not record.endswith(";"):
                    continue
                words = record[:-1].split(" + ")
                head = words[0].split()
                if len(head) != 3 or head[0] != "-":
                    raise ValueError(f"{path}:{number}: unparsed component {record[:80]}")
                place = None
                for option in words[1:]:
                    option = option.strip()
                    matched = next((form.fullmatch(option) for form in COMPONENT_OPTIONS
                                    if form.fullmatch(option)), None)
                    if matched is None:
                        raise ValueError(f"{path}:{number}: unparsed component option {option[:60]!r}")
                    if matched.re is COMPONENT_OPTIONS[1]:
                        place = (int(matched.group(2)), int(matched.group(3)), matched.group(4))
                components[head[1]] = (head[2], place)
                record = ""
                continue

            # Nets, only their connections are kept
            if text == "END NETS":
                break
            if text.startswith(NET_OPTIONS):
                connecting = False
            elif text.startswith("- ") or (text.startswith("(") and connecting):
                if text.startswith("- "):
                    head = text[2:].split(None, 1)
                    net = head[0]
                    nets[net] = []
                    rest = head[1] if len(head) > 1 else ""
                    connecting = True
                else:
                    rest = text
                position = 0
                while True:
                    match = CONNECTION.match(rest, position)
                    if not match:
                        break
                    nets[net].append((match.group(1), match.group(2)))
                    position = match.end()
                tail = rest[position:].strip()
                if tail.startswith("+"):
                    connecting = False
                elif tail not in ("", ";"):
                    raise ValueError(f"{path}:{number}: unparsed net line {text[:80]}")
            else:
                raise ValueError(f"{path}:{number}: unparsed net line {text[:80]}")
            if text.endswith(";"):
                net = None
                connecting = False
        else:
            raise ValueError(f"{path}: no END NETS")
    if units is None or not components:
        raise ValueError(f"{path}: no units or no components")
    if declared != {"components": len(components), "nets": len(nets)}:
        raise ValueError(f"{path}: {len(components)} components and {len(nets)} nets, but the header counts "
                         f"{declared.get('components')} and {declared.get('nets')}")
    return units, components, nets


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def outline(place, size, units):
    x, y, orient = place
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return x / units, y / units, x / units + width, y / units + height


def nearest_group(centres, boxes):
    """Per centre, the Manhattan distance to the nearest box and its index."""
    result = []
    for x, y in centres:
        best = (float("inf"), -1)
        for index, (x0, y0, x1, y1) in enumerate(boxes):
            dx = x0 - x if x < x0 else (x - x1 if x > x1 else 0.0)
            if dx >= best[0]:
                continue
            dy = y0 - y if y < y0 else (y - y1 if y > y1 else 0.0)
            if dx + dy < best[0]:
                best = (dx + dy, index)
        result.append(best)
    return result


def spare_groups(components):
    """Spares by group and type, and the spare names that do not parse."""
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    strange = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match and match.group(2) in MIX:
            groups[match.group(1)][match.group(2)].append(name)
        else:
            strange.append(name)
    return groups, strange


def group_boxes(groups, components, sizes, units):
    labels = []
    boxes = []
    for label in sorted(groups):
        corners = [outline(components[name][1], sizes[components[name][0]], units)
                   for members in groups[label].values() for name in members if components[name][1]]
        if corners:
            labels.append(label)
            boxes.append((min(c[0] for c in corners), min(c[1] for c in corners),
                          max(c[2] for c in corners), max(c[3] for c in corners)))
    return labels, boxes


def standard_cells(components, sizes, blocks, units):
    """Names and centres of the placed standard cells, and the unplaced ones."""
    names = []
    centres = []
    unplaced = []
    for name, (master, place) in components.items():
        if master.startswith(NOT_LOGIC) or name.startswith("FILLER_") or master in blocks:
            continue
        if place is None:
            unplaced.append(name)
            continue
        x0, y0, x1, y1 = outline(place, sizes[master], units)
        names.append(name)
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    return names, centres, unplaced


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def connection_faults(groups, components, nets, directions):
    """Spare outputs that drive anything, tie outputs that leave their group,
    and spare inputs that are not on one of their own group's tie cells."""
    group_of = {}
    type_of = {}
    for label, types in groups.items():
        for kind, members in types.items():
            for name in members:
                group_of[name] = label
                type_of[name] = kind
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            if pin[0] in group_of:
                pin_net[pin] = net

    # A spare whose output drives a net is taken as used by a metal change.
    # None of its inputs may stay on a tie cell.
    used = []
    for name in group_of:
        if type_of[name] in TIES:
            continue
        master = components[name][0]
        outputs = [pin_net.get((name, pin)) for pin, direction in directions[master].items() if direction == "OUTPUT"]
        if any(len(nets.get(net, [])) > 1 for net in outputs if net):
            used.append(name)

    driving = []
    leaving = []
    floating = []
    inputs = 0
    for name, label in group_of.items():
        master = components[name][0]
        if name in used:
            for pin, direction in directions[master].items():
                net = pin_net.get((name, pin))
                if direction == "INPUT" and (net is None or any(type_of.get(other) in TIES for other, _ in nets.get(net, []))):
                    floating.append(f"{name}/{pin}")
            continue
        for pin, direction in directions[master].items():
            if direction == "OUTPUT":
                net = pin_net.get((name, pin))
                others = [other for other in nets.get(net, []) if other != (name, pin)]
                if type_of[name] not in TIES:
                    if others:
                        driving.append(f"{name}/{pin}")
                    continue
                for other, other_pin in others:
                    if group_of.get(other) != label or type_of[other] in TIES or other in used or \
                            directions[components[other][0]].get(other_pin) != "INPUT":
                        leaving.append(f"{name}/{pin} to {other}/{other_pin}")
            elif direction == "INPUT" and type_of[name] not in TIES:
                inputs += 1
                net = pin_net.get((name, pin))
                ties = [other for other, _ in nets.get(net, [])
                        if group_of.get(other) == label and type_of[other] in TIES]
                wanted = FLOP_TIES.get(pin) if type_of[name] == "flop" else None
                if len(ties) != 1 or (wanted and type_of[ties[0]] != wanted):
                    floating.append(f"{name}/{pin}")
    return inputs, sorted(used), driving, leaving, floating


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final layout DEF")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="slow-corner Liberty files")
    parser.add_argument("--max-distance-um", type=float, required=True)
    parser.add_argument("--used", type=int, default=0, help="spares that the layout's metal changes use")
    args = parser.parse_args()

    try:
        sizes, blocks, directions = read_lefs(args.lefs)
        units, components, nets = read_def(args.def_file)
        masters = sorted({master for master, _ in MIX.values()} |
                         {master for name, (master, _) in components.items() if name.startswith("spare_")})
        leakage = read_leakage(args.libs, masters)
    except (OSError, ValueError, EOFError, IndexError) as error:
        print(f"{CHECK} FAIL: {error}")
        sys.exit(1)
    missing = [master for master in masters if master not in leakage or master not in sizes]
    unsized = sorted({master for master, _ in components.values() if master not in sizes})
    if missing or unsized:
        print(f"{CHECK} FAIL: no Liberty leakage or LEF size for {(missing + unsized)[:3]}")
        sys.exit(1)

    lines = []
    groups, strange = spare_groups(components)
    spares = [name for types in groups.values() for members in types.values() for name in members]
    if not spares:
        print(f"{CHECK} FAIL: no spare cells (spare_g<NN>_<type>_<k>) in {args.def_file}")
        sys.exit(1)

    # Spares and their placement
    names, centres, unplaced = standard_cells(components, sizes, blocks, units)
    unplaced_spares = [name for name in spares if components[name][1] is None]
    share = len(spares) / (len(names) + len(unplaced))
    text = (f"spares: {len(groups)} groups, {len(spares)} cells, {share:.2%} of "
            f"{len(names) + len(unplaced)} standard cells (spares included)")
    problems = []
    if unplaced_spares:
        problems.append(f"not placed: {len(unplaced_spares)} ({unplaced_spares[0]})")
    if strange:
        problems.append(f"names of no known type: {len(strange)} ({strange[0]})")
    lines.append((not problems, text + (f"; {', '.join(problems)}" if problems else ", every one placed")))

    # Mix of every group
    counts = collections.Counter()
    wrong = []
    for label in sorted(groups):
        for kind, (master, count) in MIX.items():
            members = groups[label].get(kind, [])
            counts[kind] += len(members)
            if len(members) != count:
                wrong.append(f"g{label} has {len(members)} {kind} of {count}")
            wrong += [f"{name} is {components[name][0]}" for name in members if components[name][0] != master]
    totals = " ".join(f"{kind} {counts[kind]}" for kind in MIX)
    if wrong:
        more = f" and {len(wrong) - 4} more" if len(wrong) > 4 else ""
        text = f"mix: {', '.join(wrong[:4])}{more}; totals {totals}"
    else:
        text = f"mix: every group holds {sum(count for _, count in MIX.values())} cells as the mix; totals {totals}"
    lines.append((not wrong, text))

    # Reach of every standard cell
    labels, boxes = group_boxes(groups, components, sizes, units)
    distances = nearest_group(centres, boxes) if boxes else []
    if distances:
        farthest = max(range(len(distances)), key=lambda index: distances[index][0])
        largest, index = distances[farthest]
        reach = (f"largest distance {largest:.2f} um, from {names[farthest]} "
                 f"({components[names[farthest]][0]}) to group g{labels[index]}")
        within = largest <= args.max_distance_um and not unplaced
    else:
        largest = float("inf")
        reach = "no placed group"
        within = False
    if unplaced:
        reach += f"; standard cells not placed: {len(unplaced)} ({unplaced[0]})"
    lines.append((within, f"reach: {reach} (limit {args.max_distance_um:g} um, cell centre to the nearest "
                          f"group outline, {len(names)} cells)"))

    # Connections
    inputs, used, driving, leaving, floating = connection_faults(groups, components, nets, directions)
    faults = []
    if len(used) != args.used:
        faults.append(f"spares in use: {len(used)}, expected {args.used}")
    if driving:
        faults.append(f"outputs connected: {len(driving)} ({driving[0]})")
    if leaving:
        faults.append(f"tie connections beyond their group's spare inputs: {len(leaving)} ({leaving[0]})")
    if floating:
        faults.append(f"inputs not on their group's tie cell: {len(floating)} ({floating[0]})")
    lines.append((not faults, f"connections: {inputs} inputs on their group's tie cells, outputs open"
                  if not faults else f"connections: {'; '.join(faults)}"))
    lines.append((not faults, f"in use: {len(used)} spares with their output connected and no input tied"
                  + (f" ({', '.join(used)})" if used else "")))

    # Area and leakage
    area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in spares)
    power = sum(leakage[components[name][0]] for name in spares) * 1e-6
    lines.append((True, f"area and leakage: area {area:.2f} um^2, leakage {power:.3f} uW at the slow corner "
                        f"(Liberty, mean over each cell's leakage states)"))

    for passed, text in lines:
        print(f"  {'pass' if passed else 'FAIL'}  {text}")
    verdict = all(passed for passed, _ in lines)
    print(f"{CHECK} {'PASS' if verdict else 'FAIL'}: {len(groups)} groups, {len(spares)} spares "
          f"({share:.2%} of standard cells), largest distance {largest:.2f} um (limit "
          f"{args.max_distance_um:g} um), area {area:.2f} um^2, leakage {power:.3f} uW slow corner")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"{CHECK} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
