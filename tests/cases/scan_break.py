# Broken scan chains for the shift check

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+_ASAP7_75t_\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
REPEATERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SCAN_FLOPS = ("SDFH", "SDFL")


class Netlist:
    """Standard cells of one routed netlist, with their pins and the loads of each net."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.spans = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            pins = {pin: net for pin, net in PIN.findall(body)}
            self.cells[name] = (cell, pins)
            self.spans[name] = match.span()
            for pin, net in pins.items():
                if net:
                    self.loads.setdefault(net, []).append((name, pin))
        print(f"scan_break: {path} has {len(self.cells)} cells")

    def next_flop(self, net):
        """Follow a chain net through repeaters to the next scan input, counting inverters."""
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inversions = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name][0]
                if cell.startswith(SCAN_FLOPS) and pin == "SI":
                    found.append((name, inversions))
                elif cell.startswith(REPEATERS + INVERTERS) and pin == "A":
                    extra = 1 if cell.startswith(INVERTERS) else 0
                    todo.append((self.cells[name][1]["Y"], inversions + extra))
        if len(found) > 1:
            sys.exit(f"scan_break: net {net} reaches {len(found)} scan inputs")
        return found[0] if found else None

    def chain(self, port):
        """List the scan flops of the chain that starts at a scan input port."""
        flops = []
        step = self.next_flop(port)
        while step is not None:
            name = step[0]
            if name in flops:
                sys.exit(f"scan_break: chain from {port} loops at {name}")
            flops.append(name)
            step = self.next_flop(self.cells[name][1]["QN"])
        return flops

    def connect(self, name, pin, net):
        """Reconnect one pin of one cell in the text."""
        start, end = self.spans[name]
        body = self.text[start:end]
        changed, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({spaced(net)})", body)
        if count != 1:
            sys.exit(f"scan_break: {name} has no pin {pin}")
        self.text = self.text[:start] + changed + self.text[end:]
        self.find_spans()

    def insert_before(self, name, lines):
        """Put new lines in front of a cell."""
        start = self.spans[name][0]
        self.text = self.text[:start] + lines + self.text[start:]
        self.find_spans()

    def find_spans(self):
        self.spans = {match.group(2): match.span() for match in INSTANCE.finditer(self.text)}

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(self.text)


def spaced(net):
    """End an escaped name with the space that closes it."""
    return net + " " if net.startswith("\\") else net


def gated_flops(netlist, gate):
    """Scan flops clocked by a clock gate, through the clock buffers behind it."""
    flops = set()
    todo = [netlist.cells[gate][1]["GCLK"]]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name][0]
            if cell.startswith(SCAN_FLOPS) and pin == "CLK":
                flops.add(name)
            elif cell.startswith(REPEATERS + INVERTERS) and pin == "A":
                todo.append(netlist.cells[name][1]["Y"])
    return flops


def main():
    parser = argparse.ArgumentParser(description="Write routed netlists with broken scan chains")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    expected = []

    # Close one clock gate of the lane partition in shift
    lane = Netlist(os.path.join(args.build, "dsk_lane", "6_final.v"))
    chain_of = {}
    for local in range(4):
        for flop in lane.chain(f"scan_in[{local}]"):
            chain_of[flop] = local
    gate = None
    for name in sorted(lane.cells):
        if not lane.cells[name][0].startswith("ICG"):
            continue
        chains = {chain_of.get(flop) for flop in gated_flops(lane, name)}
        if len(chains) == 1 and None not in chains:
            gate = name
            local = chains.pop()
            break
    if gate is None:
        sys.exit("scan_break: no clock gate of dsk_lane feeds a single chain")
    lane.connect(gate, "ENA", "1'b0")
    lane.connect(gate, "SE", "1'b0")
    lane.write(os.path.join(args.out, "dsk_lane.v"))
    print(f"scan_break: dsk_lane clock gate {gate} held closed, its flops on local chain {local}")
    for copy in range(4):
        expected.append((4 * copy + local, "unknown samples"))

    # Skip one flop of the skew partition's chain 1
    skew = Netlist(os.path.join(args.build, "dsk_skew", "6_final.v"))
    flops = skew.chain("scan_in[1]")
    middle = len(flops) // 2
    skew.connect(flops[middle + 1], "SI", skew.cells[flops[middle]][1]["SI"])
    skew.write(os.path.join(args.out, "dsk_skew.v"))
    print(f"scan_break: dsk_skew chain 1 of {len(flops)} flops skips {flops[middle]}")
    expected.append((17, "wrong length"))

    # Invert the top's chain 21 and cut the top's chain 22
    top = Netlist(os.path.join(args.build, "bowfell_dsk", "6_final.v"))
    flops = top.chain("scan_in[21]")
    target = flops[len(flops) // 2]
    net = top.cells[flops[len(flops) // 2 - 1]][1]["QN"]
    top.insert_before(target, f" wire scan_break_inverted;\n INVx1_ASAP7_75t_R scan_break_inverter (.A({spaced(net)}),\n    .Y(scan_break_inverted));\n")
    top.connect(target, "SI", "scan_break_inverted")
    print(f"scan_break: bowfell_dsk chain 21 of {len(flops)} flops inverted in front of {target}")
    expected.append((21, "wrong polarity"))
    flops = top.chain("scan_in[22]")
    target = flops[len(flops) // 2]
    top.connect(target, "SI", "")
    top.write(os.path.join(args.out, "bowfell_dsk.v"))
    print(f"scan_break: bowfell_dsk chain 22 of {len(flops)} flops open at the scan input of {target}")
    expected.append((22, "unknown samples"))

    # List the misses the check must name
    with open(os.path.join(args.out, "expected_misses.txt"), "w") as handle:
        for chain, reason in sorted(expected):
            handle.write(f"{chain} {reason}\n")
    print(f"scan_break: {len(expected)} chains must miss, listed in {args.out}/expected_misses.txt")


if __name__ == "__main__":
    main()
