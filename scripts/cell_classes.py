# Cell classes of one level's layout

import argparse
import re
import sys
from collections import Counter, defaultdict

# Classes in report order, with the rule that admits an instance
CLASSES = [
    ("fill", "fill and decap", "master FILLER* or DECAP*"),
    ("tap", "taps", "master TAPCELL* (row taps TAP_*, row-end taps PHY_EDGE_*)"),
    ("port", "port buffers", "name input<n>, output<n> or input_held<n> (port buffering, held inputs included)"),
    ("hold", "hold buffers", "name hold<n> (hold repair)"),
    ("repair", "repair cells", "name rebuffer<n>, load_slew<n>, max_length<n>, max_cap<n>, wire<n>, split<n> "
     "or remap<n> (design and setup repair)"),
    ("clock", "clock tree", "name clkbuf_*, clkload*, clkinv*, clock_pad<n> or memory_clock<n> (tree and "
     "memory clock buffers)"),
    ("spare", "spares", "name spare_* (spare cells beside the SRAMs)"),
    ("tie", "tie cells", "master TIELO* or TIEHI* named <load>_<n> (ties of unused SRAM pins)"),
    ("scan", "scan flops", "master SDF*, a synthesized flop swapped for its scan twin under its own name"),
    ("logic", "logic", "any other master under a synthesis name: _<n>_, a name holding $ or a "
     "hierarchical name with a dot"),
]

# Blocks that a level places but does not own
BLOCK_MASTERS = re.compile(r"^(fakeram_\w+|dsk_lane|dsk_skew)$")

NAME_RULES = [
    ("port", re.compile(r"^(input|output|input_held)\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("repair", re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|split|remap)\d+$")),
    ("clock", re.compile(r"^(clkbuf_.*|clkload\d+|clkinv_.*|clock_pad\d+|memory_clock\d+)$")),
    ("spare", re.compile(r"^spare_")),
]

SYNTHESIS_NAME = re.compile(r"^_\d+_$|\$|\.")


def classify(name, master):
    # sort by master first
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"

    # then by the name the flow gave
    for kind, rule in NAME_RULES:
        if rule.match(name):
            return kind
    if master.startswith(("TIELO", "TIEHI")):
        return "tie"

    # keep what synthesis named
    if SYNTHESIS_NAME.search(name):
        return "scan" if master.startswith("SDF") else "logic"
    return None


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"cell_classes: cannot read {path}: {error.strerror}")

    # read the components
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"cell_classes: {path} has no COMPONENTS section")
    declared = int(section.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != declared:
        sys.exit(f"cell_classes: {path} declares {declared} components and lists {len(components)}")

    # read the nets as lists of instance pins
    nets = []
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if body:
        for net in re.finditer(r"^\s*-\s+\S+(.*?);", body.group(1), re.S | re.M):
            head = net.group(1).split("+", 1)[0]
            nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return components, nets


def hold_endpoints(components, nets, kinds):
    # Follow each hold buffer through later buffers to the pins that its chain serves
    masters = dict(components)
    sinks = {}
    for pins in nets:
        driver = next((inst for inst, pin in pins if pin == "Y" and masters.get(inst, "").startswith("BUF")), None)
        if driver:
            sinks[driver] = [(inst, pin) for inst, pin in pins if inst != driver]
    fed = {inst for driver, served in sinks.items() if kinds.get(driver) == "hold"
           for inst, pin in served if kinds.get(inst) == "hold" and pin == "A"}
    heads = [inst for inst, kind in kinds.items() if kind == "hold" and inst not in fed]

    # Credit each chain's hold buffers to the kinds of pin at its ends, each buffer once
    buffers = Counter()
    visited = set()
    for head in heads:
        todo = [head]
        seen = set()
        ends = set()
        while todo:
            inst = todo.pop()
            if inst in visited:
                continue
            visited.add(inst)
            seen.add(inst)
            for sink, pin in sinks.get(inst, []):
                if pin == "A" and masters.get(sink, "").startswith("BUF"):
                    todo.append(sink)
                elif sink == "PIN":
                    ends.add("output port")
                elif BLOCK_MASTERS.match(masters.get(sink, "")):
                    ends.add("block pin")
                elif pin == "SI":
                    ends.add("scan input SI")
                elif pin == "D":
                    ends.add("flop D")
                else:
                    ends.add("logic input")
        held = sum(1 for inst in seen if kinds.get(inst) == "hold")
        if held:
            buffers[" and ".join(sorted(ends)) or "no load"] += held
    missed = sum(1 for kind in kinds.values() if kind == "hold") - sum(buffers.values())
    if missed:
        sys.exit(f"cell_classes: {missed} hold buffers lie on no chain that was followed")
    return len(heads), buffers


def main():
    parser = argparse.ArgumentParser(description="Count a level's own cells by class from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("--holds", action="store_true", help="also follow the hold buffers to their endpoints")
    options = parser.parse_args()

    print(f"cell_classes: reading {options.def_file}")
    components, nets = read_def(options.def_file)

    # class every instance
    kinds = {}
    counts = Counter()
    blocks = Counter()
    unknown = []
    for name, master in components:
        if BLOCK_MASTERS.match(master):
            blocks[master] += 1
            continue
        kind = classify(name, master)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        kinds[name] = kind
        counts[kind] += 1
    if unknown:
        listed = ", ".join(unknown[:5])
        sys.exit(f"cell_classes: {len(unknown)} instances fit no class, first {listed}")

    # report the classes
    own = sum(counts.values()) - counts["fill"]
    print(f"{'class':<16}{'cells':>9}  rule")
    for kind, title, rule in CLASSES:
        print(f"{title:<16}{counts[kind]:>9}  {rule}")
    print(f"{'own, no fill':<16}{own:>9}  every class but fill and decap")
    print(f"{'blocks':<16}{sum(blocks.values()):>9}  " + ", ".join(f"{n} {m}" for m, n in sorted(blocks.items())))

    # trace the hold buffers
    if options.holds:
        if not nets:
            sys.exit(f"cell_classes: {options.def_file} has no NETS section to follow the hold buffers")
        chains, buffers = hold_endpoints(components, nets, kinds)
        print(f"hold chains {chains}, hold buffers by the pins they serve:")
        for ends, count in buffers.most_common():
            print(f"  {count:>7}  {ends}")
    print("cell_classes: done")


if __name__ == "__main__":
    main()
