# ----------------------------------------------------------------------------
# netlist.py  Reader for the flat gate-level netlist of the layout
# ----------------------------------------------------------------------------

import collections
import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", re.M)
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "module", "endmodule"}


class Netlist:
    """Instances, pins and nets of one flat module, as the layout writes it."""

    def __init__(self, path):
        text = open(path).read()
        header_end = text.find(");")
        if not text.lstrip().startswith("module") or header_end < 0:
            raise ValueError(f"{path}: no module header")
        self.path = path
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)

        for direction, high, low, name in PORT.findall(text):
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        for match in INSTANCE.finditer(text, header_end + 2):
            cell, name, body = match.groups()
            if cell in DECLARATIONS:
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit)
                elif net:
                    connections[pin] = unescape(net)
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        if not self.cells:
            raise ValueError(f"{path}: no instances")

    def instances_of(self, prefix):
        return [name for name, cell in self.cells.items() if cell.startswith(prefix)]


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))
