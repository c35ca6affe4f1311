# ----------------------------------------------------------------------------
# check_scan.py  Shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import pathlib
import random
import shlex
import subprocess
import sys

from netlist import Netlist, is_buffer, is_flop, is_inverter

CHECK = "scan"


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def from_scan_enable(design, net):
    """Whether a net carries the scan_en port, through buffers and inverter pairs only."""
    inverted = 0
    while net != "scan_en":
        driver = design.drivers.get(net)
        if driver is None:
            return False
        cell = design.cells[driver[0]]
        if is_inverter(cell):
            inverted ^= 1
        elif not is_buffer(cell):
            return False
        net = design.pins[driver[0]]["A"]
    return not inverted


def next_stage(design, net):
    """Scan inputs, lockup latches and ports reached from a net through buffers, inverters and the output gates."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append((None, net, inverted))
        for name, pin in design.loads.get(net, []):
            cell = design.cells[name]
            if pin == "SI":
                found.append((name, "SI", inverted))
            elif pin == "D" and cell.startswith("DLL"):
                found.append((name, "D", inverted))
            elif pin == "A" and is_buffer(cell):
                frontier.append((design.pins[name]["Y"], inverted))
            elif pin == "A" and is_inverter(cell):
                frontier.append((design.pins[name]["Y"], inverted ^ 1))
            elif pin in ("A", "B") and cell.startswith("AND2") and \
                    from_scan_enable(design, design.pins[name]["B" if pin == "A" else "A"]):
                # The output gate, which passes the chain while scan_en is high
                frontier.append((design.pins[name]["Y"], inverted))
    return found


def trace_chain(design, chain):
    """Flops of one chain in shift order, and whether scan_out carries scan_in inverted."""
    net = f"scan_in[{chain}]"
    flops = []
    inverted = 0
    while True:
        stages = next_stage(design, net)
        if len(stages) != 1:
            fail(f"chain {chain} forks or stops after {len(flops)} flops at net {net}")
        name, pin, through = stages[0]
        inverted ^= through
        if name is None:
            if pin != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {pin}")
            return flops, inverted
        if pin == "SI":
            flops.append(name)
            # The scan flop has only QN, so every stage inverts.
            inverted ^= 1
            net = design.pins[name]["QN"]
        else:
            net = design.pins[name]["Q"]
        if len(flops) > len(design.cells):
            fail(f"chain {chain} loops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True, help="file list of the cell models")
    parser.add_argument("--ram-models", nargs="+", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Chains by structure
    try:
        design = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        fail(f"cannot read the netlist: {error}")
    chains = [trace_chain(design, chain) for chain in range(args.chains)]
    in_chains = [flop for flops, _ in chains for flop in flops]
    scan_flops = set(design.instances_of("SDF"))
    if len(in_chains) != len(set(in_chains)):
        fail("a flop stands in two chains")
    if set(in_chains) != scan_flops:
        fail(f"{len(scan_flops - set(in_chains))} scan flops are in no chain")
    lengths = [len(flops) for flops, _ in chains]

    # Pattern, one row of scan_in bits per shift cycle
    shifts = max(lengths) + 64
    generator = random.Random(7)
    rows = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(shifts)]
    pattern_file = out / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))

    files = out / "files.f"
    cell_models = pathlib.Path(args.cell_models).read_text().split()
    listing = cell_models + [args.netlist] + args.ram_models + [args.harness]
    files.write_text("\n".join(str(pathlib.Path(f).resolve()) for f in listing) + "\n")

    # Shift simulation
    command = shlex.split(args.simulator) + [
        "--top", "scan_shift_tb", "--files", str(files), "--gates", "--threads", args.threads,
        f"+pattern={pattern_file.resolve()}", f"+shifts={shifts}"]
    log = out / "shift.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the simulation ended with code {result.returncode}, see {log}")

    samples = {}
    done = False
    for line in log.read_text().splitlines():
        words = line.split()
        if words[:2] == ["SHIFT", "DONE"]:
            done = True
        elif len(words) == 3 and words[0] == "SHIFT":
            samples[int(words[1])] = words[2]
    if not done or len(samples) != shifts or any(len(value) != args.chains for value in samples.values()):
        fail(f"the simulation log {log} does not hold {shifts} samples of {args.chains} chains")

    # Each chain's output must be known from the cycle that its length gives
    # on, and equal to its input that many cycles earlier.
    problems = []
    measured = []
    for chain, (flops, inverted) in enumerate(chains):
        column = [samples[cycle][args.chains - 1 - chain] for cycle in range(shifts)]
        first_known = next((cycle for cycle, bit in enumerate(column) if bit in "01"), None)
        measured.append(first_known)
        length = len(flops)
        wrong = [cycle for cycle in range(length, shifts)
                 if column[cycle] != str(rows[cycle - length][chain] ^ inverted)]
        if first_known != length or wrong:
            where = f"first wrong bit in cycle {wrong[0]}" if wrong else f"known from cycle {first_known}"
            problems.append(f"chain {chain} ({length} flops, {where})")

    # Spare flops have no scan input and stay off the chains.
    off_chain = [name for name, cell in design.cells.items() if is_flop(cell) and name not in scan_flops]
    spares = [name for name in off_chain if name.startswith("spare_")]
    summary = (f"lengths {' '.join(str(length) for length in lengths)}, {len(in_chains)} flops in {args.chains} chains; "
               f"off the chains {len(spares)} spare flops by design and {len(off_chain) - len(spares)} other flops "
               f"without scan")
    if problems:
        fail(f"pattern not intact in {', '.join(problems)}; {summary}")
    inversions = "".join("i" if inverted else "t" for _, inverted in chains)
    print(f"{CHECK} PASS: {shifts} shifts at 200 MHz, every pattern intact; {summary}; "
          f"scan_out inverted (i) or true (t) per chain: {inversions}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"{CHECK} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
