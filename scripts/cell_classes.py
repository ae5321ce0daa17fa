# Cell classes of one level's layout

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

# Classes in report order, with the rule that admits an instance
CLASSES = [
    ("logic", "logic", "a master other than a flop or clock gate, under a synthesis name (_<n>_, a name holding $ "
     "or a dot) or an ECO name (eco_<n>, eco2_<n>)"),
    ("flop", "plain flops", "master DFF*, DHL* or DLL* under a synthesis or ECO name"),
    ("scan", "scan flops", "master SDF* under a synthesis or ECO name (flops swapped for their scan twins keep "
     "their names)"),
    ("gate", "clock gates", "master ICG* under a synthesis name (the clock gate wrappers)"),
    ("clock", "clock tree", "name clkbuf_*, clkload*, clkinv*, clock_pad<n> or memory_clock<n>"),
    ("hold", "hold buffers", "name hold<n>, from hold repair in the flow or in the ECO"),
    ("repair", "repair cells", "name rebuffer<n>, load_slew<n>, max_length<n>, max_cap<n>, wire<n>, split<n>, "
     "remap<n>, or the ECO's eco2_isolate_<n>"),
    ("port", "port buffers", "name input<n>, output<n> or input_held<n>"),
    ("spare", "spares", "name spare_* (spare cells beside the SRAMs)"),
    ("tie", "tie cells", "master TIELO* or TIEHI* under any name but spare_*"),
    ("tap", "row taps", "master TAPCELL*, name TAP_*"),
    ("end", "row ends", "master TAPCELL*, name PHY_EDGE_*"),
    ("fill", "fill", "master FILLER*, not owned"),
    ("decap", "decap", "master DECAP*, not owned"),
]
TITLES = {kind: title for kind, title, rule in CLASSES}
NOT_OWNED = ("fill", "decap")

# Blocks that a level places but does not own
BLOCK_MASTERS = re.compile(r"^(fakeram_\w+|dsk_lane|dsk_skew)$")

NAME_RULES = [
    ("port", re.compile(r"^(input|output|input_held)\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("repair", re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|split|remap)\d+$|^eco2_isolate_\d+$")),
    ("clock", re.compile(r"^(clkbuf_.*|clkload\d+|clkinv_.*|clock_pad\d+|memory_clock\d+)$")),
    ("spare", re.compile(r"^spare_")),
]

SYNTHESIS_NAME = re.compile(r"^_\d+_$|\$|\.")
ECO_NAME = re.compile(r"^eco2?_\d+$")
REPAIR_STEP = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|split|remap|eco2_isolate_)")

POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_TOLERANCE_MW = 1e-4
GROUP_ROWS = 15
STANDARD_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef")


def fail(message):
    sys.exit(f"cell_classes: {message}")


def note(message):
    print(f"cell_classes: {message}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


def classify(name, master):
    # sort by master first
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("TAPCELL"):
        if name.startswith("PHY_EDGE_"):
            return "end"
        if name.startswith("TAP_"):
            return "tap"
        return None

    # then by the name the flow gave
    for kind, rule in NAME_RULES:
        if rule.match(name):
            return kind
    if master.startswith(("TIELO", "TIEHI")):
        return "tie"

    # keep what synthesis and the ECOs named, by master
    if SYNTHESIS_NAME.search(name) or ECO_NAME.match(name):
        if master.startswith("SDF"):
            return "scan"
        if master.startswith(("DFF", "DHL", "DLL")):
            return "flop"
        if master.startswith("ICG"):
            return "gate"
        return "logic"
    return None


def section(text, keyword, path, needed=True):
    found = re.search(rf"^{keyword} (\d+) ;\n(.*?)^END {keyword}", text, re.S | re.M)
    if not found and needed:
        fail(f"{path} has no {keyword} section")
    return found


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # read the header
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not (design and units and die):
        fail(f"{path} lacks DESIGN, UNITS or DIEAREA")
    scale = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [x / scale for x, y in corners]
    ys = [y / scale for x, y in corners]
    layout = {"design": design.group(1), "scale": scale, "die": (min(xs), min(ys), max(xs), max(ys))}

    # read the components with their places
    found = section(text, "COMPONENTS", path)
    declared = int(found.group(1))
    components = []
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", found.group(2), re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry.group(3))
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
        components.append((plain(entry.group(1)), entry.group(2), location))
    if len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)}")
    layout["components"] = components

    # read the ports with their directions
    ports = {}
    found = section(text, "PINS", path, needed=False)
    if found:
        for entry in re.finditer(r"^\s*-\s+(\S+)\s+([^;]*);", found.group(2), re.M):
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry.group(2))
            if "+ SPECIAL" in entry.group(2) or not direction:
                continue
            ports[plain(entry.group(1))] = direction.group(1)
    layout["ports"] = ports

    # read the nets as lists of pins
    nets = []
    found = section(text, "NETS", path, needed=False)
    if found:
        for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);", found.group(2), re.S | re.M):
            head, _, rest = entry.group(2).partition("+")
            pins = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            clock = re.search(r"\+\s+USE\s+CLOCK", "+" + rest) is not None
            nets.append((plain(entry.group(1)), pins, clock))
    layout["nets"] = nets
    return layout


def read_lef(path, masters):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # collect each macro's size and pin directions
    master = None
    pin = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if line.startswith("MACRO "):
            master = {"size": None, "pins": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "SIZE" and len(words) >= 4:
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            master["pins"][pin] = ["INPUT", "SIGNAL"]
        elif words[0] == "DIRECTION" and pin:
            master["pins"][pin][0] = words[1]
        elif words[0] == "USE" and pin:
            master["pins"][pin][1] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return masters


def read_part_pins(path):
    # Take a partition's pin directions from its own DEF
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = section(text, "PINS", path)
    pins = {}
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+([^;]*);", found.group(2), re.M):
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry.group(2))
        use = re.search(r"\+\s+USE\s+(\w+)", entry.group(2))
        if direction:
            pins[plain(entry.group(1))] = [direction.group(1), use.group(1) if use else "SIGNAL"]
    return {"size": None, "pins": pins}


def read_report(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    values = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} has no figure {name}")
        values[name] = float(value)
    return values


def read_macro_power(path):
    # Read the power that sign-off adds to each instance of a macro
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    table = limits.get("power", {}).get("macro_mw", {})
    return {master: float(value) for master, value in table.items()}


def read_power(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")

    # find the columns by name
    header = lines[0].split("\t")
    missing = [name for name in POWER_COLUMNS if name not in header]
    if missing:
        fail(f"{path} lacks the column {', '.join(missing)}")
    index = [header.index(name) for name in POWER_COLUMNS]

    # read each row in mW
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
        instance, cell = fields[index[0]], fields[index[1]]
        values = []
        for column, position in zip(POWER_COLUMNS[2:], index[2:]):
            try:
                value = float(fields[position])
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                fail(f"{path} line {number}: {column} '{fields[position]}' is not a number")
            values.append(value * 1e3)
        if instance in rows:
            fail(f"{path} line {number}: {instance} is listed twice")
        rows[instance] = (cell, values)
    return rows


def table(title, headers, rows, note_line=None, align=None):
    # Print fixed-width columns, the first left and the rest right unless told
    align = align or "l" + "r" * (len(headers) - 1)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[i])] + [len(row[i]) for row in cells]) for i in range(len(headers))]

    def joined(values):
        return "  ".join(value.ljust(width) if side == "l" else value.rjust(width)
                         for value, width, side in zip(values, widths, align)).rstrip()

    print(title)
    print("  " + joined(headers))
    print("  " + "-" * len(joined(headers)))
    for row in cells:
        print("  " + joined(row))
    if note_line:
        print(f"  {note_line}")
    print()


def milliwatts(value):
    return f"{value:.4f}"


def group_name(name):
    # Drop bit indices, the synthesis suffix and instance numbers
    name = re.sub(r"\[\d+\]", "", name).split("$")[0]
    return re.sub(r"(?<=_)\d+(?=_|$)", "N", name)


class Netlist:
    """Drivers and loads of every net, with the kind of each pin"""

    def __init__(self, layout, masters):
        self.masters = {name: master for name, master, location in layout["components"]}
        self.ports = layout["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.clock_nets = set()

        # sort each pin by its direction
        for net, pins, clock in layout["nets"]:
            if clock:
                self.clock_nets.add(net)
            for inst, pin in pins:
                if inst == "PIN":
                    direction = self.ports.get(pin)
                    use = "SIGNAL"
                    if direction is None:
                        fail(f"net {net} names the port {pin}, which PINS does not list")
                    direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
                else:
                    master = self.masters.get(inst)
                    if master is None:
                        fail(f"net {net} names the instance {inst}, which COMPONENTS does not list")
                    lef = masters.get(master)
                    if lef is None:
                        fail(f"no abstract for the master {master} of {inst}")
                    if pin not in lef["pins"]:
                        fail(f"the abstract of {master} has no pin {pin} (net {net})")
                    direction, use = lef["pins"][pin]
                if direction == "OUTPUT":
                    if net in self.driver:
                        first = "/".join(self.driver[net])
                        fail(f"net {net} has two drivers, {first} and {inst}/{pin}")
                    self.driver[net] = (inst, pin)
                    if inst != "PIN":
                        self.outputs[inst].append(net)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin, use))
                    if inst != "PIN":
                        self.inputs[inst].append((pin, net, use))
                else:
                    fail(f"pin {inst}/{pin} on net {net} is {direction}, which this trace does not follow")
        self.start_memo = {}
        self.end_memo = {}
        self.near_start_memo = {}
        self.near_end_memo = {}

    def role(self, inst):
        # Say whether a cell starts and ends paths or passes them on
        master = self.masters[inst]
        if master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG")):
            return "reg"
        if master.startswith("fakeram"):
            return "sram"
        if master in ("dsk_lane", "dsk_skew"):
            return master.removeprefix("dsk_")
        if master.startswith(("TIELO", "TIEHI")):
            return "const"
        return "logic"

    def start_key(self, inst, pin):
        # Name the start of a path at a driver pin
        if inst == "PIN":
            return ("in", f"{group_name(pin)} (in)", pin)
        role = self.role(inst)
        if role == "reg":
            if self.masters[inst].startswith("ICG"):
                return ("clock", "clock gate output (clock)", inst)
            return ("reg", f"{group_name(inst)} (reg)", inst)
        if role == "const":
            return ("const", "tie cell (const)", inst)
        return (role, f"{group_name(inst)}/{group_name(pin)} ({role})", f"{inst}/{pin}")

    def end_key(self, inst, pin, use, net):
        # Name the end of a path at a load pin, or None to go on through the cell
        if inst == "PIN":
            return ("out", f"{group_name(pin)} (out)", pin)
        role = self.role(inst)
        if role in ("logic", "const"):
            return None
        if use == "CLOCK" or net in self.clock_nets:
            return ("clock", "clock pin (clock)", f"{inst}/{pin}")
        if role == "reg":
            return ("reg", f"{group_name(inst)} {pin} (reg)", f"{inst}/{pin}")
        return (role, f"{group_name(inst)}/{group_name(pin)} ({role})", f"{inst}/{pin}")

    def cone(self, net, memo, step, combine, what):
        # Walk a cone from one net, keeping each net's answer, and stop on a loop
        stack = [(net, False)]
        busy = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            leaves, nexts = step(current)
            if expanded:
                busy.discard(current)
                memo[current] = combine(leaves, [memo[following] for following in nexts])
                continue
            busy.add(current)
            stack.append((current, True))
            for following in nexts:
                if following not in memo:
                    if following in busy:
                        fail(f"the {what} of net {net} runs round a loop at net {following}")
                    stack.append((following, False))
        return memo[net]

    def backward_step(self, net):
        driver = self.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver, so its fan-in cannot be traced")
        inst, pin = driver
        if inst != "PIN" and self.role(inst) == "logic":
            return [], [input_net for input_pin, input_net, use in self.inputs[inst]]
        return [self.start_key(inst, pin)], []

    def forward_step(self, net):
        leaves = []
        nexts = []
        for inst, pin, use in self.loads.get(net, []):
            key = self.end_key(inst, pin, use, net)
            if key is None:
                nexts.extend(self.outputs[inst])
            else:
                leaves.append(key)
        return leaves, nexts

    def start_kinds(self, net):
        return self.cone(net, self.start_memo, self.backward_step, kinds_of, "fan-in")

    def end_kinds(self, net):
        return self.cone(net, self.end_memo, self.forward_step, kinds_of, "fan-out")

    def nearest_starts(self, net):
        return self.cone(net, self.near_start_memo, self.backward_step, nearest, "fan-in")[1]

    def nearest_ends(self, net):
        return self.cone(net, self.near_end_memo, self.forward_step, nearest, "fan-out")[1]


def kinds_of(leaves, results):
    # Keep the kinds of start or end in a cone
    return frozenset(key[0] for key in leaves).union(*results)


def nearest(leaves, results):
    # Keep the starts or ends fewest cells away, with that number of cells
    candidates = [(0, frozenset(leaves))] if leaves else []
    candidates += [(depth + 1, keys) for depth, keys in results if keys]
    if not candidates:
        return (0, frozenset())
    depth = min(depth for depth, keys in candidates)
    return (depth, frozenset().union(*(keys for level, keys in candidates if level == depth)))


def bands_of(centre, die, width):
    # List the die edges within the band, nearest first, or inside
    x, y = centre
    west, south, east, north = die
    distances = [("west", x - west), ("east", east - x), ("south", y - south), ("north", north - y)]
    near = [edge for edge, distance in sorted(distances, key=lambda item: item[1]) if distance <= width]
    return near or ["inside"]


def busiest(keys):
    # Pick the group with the most bits, the first name on a tie
    groups = Counter(group for kind, group, bit in keys)
    best = max(sorted(groups), key=lambda group: groups[group])
    return best, len(groups)


def report_holds(netlist, layout, masters, kinds, edge_band):
    holds = sorted(inst for inst, kind in kinds.items() if kind == "hold")
    if not holds:
        print("Hold buffers: none\n")
        return

    # place each hold buffer in a band from the die edges
    places = {name: (master, location) for name, master, location in layout["components"]}
    nearest_edge = defaultdict(Counter)
    within = Counter()
    for inst in holds:
        master, location = places[inst]
        size = masters[master]["size"]
        if location is None or size is None:
            fail(f"hold buffer {inst} has no place or its master {master} no size")
        centre = (location[0] + size[0] / 2, location[1] + size[1] / 2)
        near = bands_of(centre, layout["die"], edge_band)
        nearest_edge[near[0]][master.split("_ASAP7")[0]] += 1
        within.update(near)
    sizes = sorted({size for counts in nearest_edge.values() for size in counts})
    west, south, east, north = layout["die"]
    rows = []
    for band in ("west", "east", "south", "north", "inside"):
        counts = nearest_edge.get(band, Counter())
        rows.append([band, sum(counts.values())] + [counts[size] for size in sizes] + [within[band]])
    rows.append(["all", len(holds)] + [sum(nearest_edge[band][size] for band in nearest_edge) for size in sizes]
                + [""])
    table(f"Hold buffers by place, die {east - west:.3f} x {north - south:.3f} um",
          ["band", "nearest edge"] + sizes + [f"within {edge_band:g} um"], rows,
          f"A buffer counts at the nearest die edge whose band of {edge_band:g} um holds its centre, and in the last "
          "column at every edge whose band holds it.")

    # follow each hold chain from its head
    fed = set()
    for inst in holds:
        for net in netlist.outputs[inst]:
            fed.update(load for load, pin, use in netlist.loads.get(net, []) if kinds.get(load) == "hold")
    heads = [inst for inst in holds if inst not in fed]
    start_groups = defaultdict(Counter)
    end_groups = defaultdict(Counter)
    pairs = Counter()
    several_starts = several_ends = 0
    credited = 0
    for head in heads:
        chain = [head]
        for inst in chain:
            for net in netlist.outputs[inst]:
                chain.extend(load for load, pin, use in netlist.loads.get(net, [])
                             if kinds.get(load) == "hold" and load not in chain)
        starts = frozenset().union(*(netlist.nearest_starts(net) for pin, net, use in netlist.inputs[head]))
        ends = frozenset().union(*(netlist.nearest_ends(net) for net in netlist.outputs[head]))
        if not starts:
            fail(f"the hold chain at {head} reaches no start")
        if not ends:
            fail(f"the hold chain at {head} reaches no endpoint")
        start, start_count = busiest(starts)
        end, end_count = busiest(ends)
        several_starts += start_count > 1
        several_ends += end_count > 1
        for group, counts in ((start, start_groups), (end, end_groups)):
            counts[group]["chains"] += 1
            counts[group]["buffers"] += len(chain)
        pairs[(start, end)] += len(chain)
        credited += len(chain)
    if credited != len(holds):
        fail(f"{len(holds) - credited} hold buffers lie on no chain that was followed")

    # report the start and end groups
    note_line = ("A chain counts under the group of its nearest starts or ends, fewest cells away, and where "
                 "these lie in several groups, under the group with the most bits (the first name on a tie).")
    for title, counts, several in (("start", start_groups, several_starts), ("end", end_groups, several_ends)):
        ranked = sorted(counts.items(), key=lambda item: (-item[1]["buffers"], item[0]))
        rows = [[group, value["chains"], value["buffers"]] for group, value in ranked[:GROUP_ROWS]]
        if len(ranked) > GROUP_ROWS:
            rows.append([f"{len(ranked) - GROUP_ROWS} other groups", sum(value["chains"] for group, value in
                                                                         ranked[GROUP_ROWS:]),
                         sum(value["buffers"] for group, value in ranked[GROUP_ROWS:])])
        table(f"Hold buffers by the {title} group of their chain ({len(heads)} chains, {several} of them "
              f"reach several {title} groups)", [f"{title} group", "chains", "buffers"], rows, note_line)
    rows = [[f"{start} -> {end}", count] for (start, end), count in pairs.most_common(GROUP_ROWS)]
    if len(pairs) > GROUP_ROWS:
        rest = sum(pairs.values()) - sum(count for pair, count in pairs.most_common(GROUP_ROWS))
        rows.append([f"{len(pairs) - GROUP_ROWS} other pairs", rest])
    table("Hold buffers by start and end group, most first", ["start -> end", "buffers"], rows)


def report_repairs(netlist, kinds):
    cells = {kind: sorted(inst for inst, value in kinds.items() if value == kind) for kind in ("repair", "port")}

    # find the path groups through each cell
    exclusive = {kind: Counter() for kind in cells}
    shared = {kind: Counter() for kind in cells}
    for kind, insts in cells.items():
        for inst in insts:
            starts = set()
            ends = set()
            for pin, net, use in netlist.inputs[inst]:
                starts |= netlist.start_kinds(net)
            for net in netlist.outputs[inst]:
                ends |= netlist.end_kinds(net)
            data_ends = ends - {"clock"}
            if not data_ends:
                labels = ["clock only"] if ends else ["slew/fanout only"]
            else:
                labels = sorted(f"{start}2{end}" for start in starts for end in data_ends)
            exclusive[kind][" + ".join(labels)] += 1
            for label in labels:
                shared[kind][label] += 1

    # report the groups, each cell once and then on every group it serves
    order = sorted(set(exclusive["repair"]) | set(exclusive["port"]) | {"slew/fanout only"},
                   key=lambda label: (-exclusive["repair"][label], -exclusive["port"][label], label))
    rows = [[label, exclusive["repair"][label], exclusive["port"][label]] for label in order]
    rows.append(["all", len(cells["repair"]), len(cells["port"])])
    table("Repair cells and port buffers by the path groups through them, each cell once",
          ["path groups", "repair cells", "port buffers"], rows,
          "Starts are in (input port), reg (flop output), sram (SRAM output), lane or skew (partition output) and "
          "const (tie cell). Ends are reg (flop D, SI or SE, or a clock gate's enable), out (output port), sram "
          "(SRAM input) and lane or skew (partition input).")
    order = sorted(set(shared["repair"]) | set(shared["port"]),
                   key=lambda label: (-shared["repair"][label], -shared["port"][label], label))
    rows = [[label, shared["repair"][label], shared["port"][label]] for label in order]
    table("Repair cells and port buffers on each path group (a cell counts on every group it serves)",
          ["path group", "repair cells", "port buffers"], rows)

    # follow the repair chains
    repairs = set(cells["repair"])
    children = defaultdict(set)
    driven = set()
    for inst in repairs:
        for net in netlist.outputs[inst]:
            for load, pin, use in netlist.loads.get(net, []):
                if load in repairs:
                    children[inst].add(load)
                    driven.add(load)
    depth = {}

    def longest(inst):
        if inst not in depth:
            depth[inst] = 1 + max((longest(child) for child in children[inst]), default=0)
        return depth[inst]

    lengths = Counter()
    members = 0
    for head in sorted(repairs - driven):
        if children[head]:
            lengths[longest(head)] += 1
            tree = [head]
            for inst in tree:
                tree.extend(child for child in children[inst] if child not in tree)
            members += len(tree)
    alone = len(repairs) - members
    rows = [[length, count] for length, count in sorted(lengths.items())]
    rows.append(["all", sum(lengths.values())])
    table(f"Repair chains (a repair cell driving a repair cell): {sum(lengths.values())} chains holding {members} "
          f"cells, {alone} repair cells alone", ["longest run of cells", "chains"], rows)


def main():
    parser = argparse.ArgumentParser(description="Count a level's cells and power by class, and trace its hold "
                                     "buffers and repair cells, from its DEF and its power table")
    parser.add_argument("def_file")
    parser.add_argument("--heading", help="line to print above the tables")
    parser.add_argument("--platform", help="platform folder whose lef/ holds the cell and SRAM abstracts")
    parser.add_argument("--part-def", action="append", default=[], metavar="MASTER=DEF",
                        help="DEF of a partition placed at this level, for its pin directions")
    parser.add_argument("--power", help="sign-off's power/instances.tsv of the level")
    parser.add_argument("--figures", help="sign-off's report.json of the level, to add up to")
    parser.add_argument("--limits", help="limits file whose power.macro_mw gives the power added to an SRAM")
    parser.add_argument("--part-power", action="append", default=[], metavar="MASTER=REPORT",
                        help="sign-off's report.json of a partition placed at this level")
    parser.add_argument("--edge-band", type=float, default=15.0, help="band from each die edge in um")
    options = parser.parse_args()

    note(f"reading {options.def_file}")
    layout = read_def(options.def_file)
    if options.heading:
        print(options.heading)
        print("=" * len(options.heading))
        print()
    print(f"Level {layout['design']}, from {options.def_file}\n")

    # class every instance
    kinds = {}
    counts = Counter()
    blocks = Counter()
    unknown = []
    masters_of = defaultdict(Counter)
    for name, master, location in layout["components"]:
        if BLOCK_MASTERS.match(master):
            blocks[master] += 1
            continue
        kind = classify(name, master)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        kinds[name] = kind
        counts[kind] += 1
        masters_of[kind][master.split("_ASAP7")[0]] += 1
    if unknown:
        listed = ", ".join(unknown[:5])
        fail(f"{len(unknown)} instances fit no class, first {listed}")

    # report the classes
    own = sum(counts[kind] for kind in counts if kind not in NOT_OWNED)
    rows = [[title, counts[kind], rule] for kind, title, rule in CLASSES if kind not in NOT_OWNED]
    rows.append(["own cells", own, "every class above"])
    rows += [[title, counts[kind], rule] for kind, title, rule in CLASSES if kind in NOT_OWNED]
    rows.append(["blocks", sum(blocks.values()), ", ".join(f"{n} {m}" for m, n in sorted(blocks.items())) or "none"])
    table("Cells by class (fill, taps and ties by master, then the flow's names, then synthesis names by master)",
          ["class", "cells", "rule"], rows, align="lrl")
    steps = Counter(REPAIR_STEP.match(name).group(1) for name, kind in kinds.items() if kind == "repair")
    eco = Counter((name.split("_")[0], kinds[name]) for name, master, location in layout["components"]
                  if ECO_NAME.match(name) or name.startswith("eco2_isolate_"))
    rows = [[f"hold buffers, {size}", count] for size, count in sorted(masters_of["hold"].items())]
    rows += [[f"repair cells, {step}", count] for step, count in sorted(steps.items())]
    rows += [[f"{prefix}_ cells, {TITLES[kind]}", count] for (prefix, kind), count in sorted(eco.items())]
    table("Parts of the classes", ["part", "cells"], rows)

    # read the abstracts
    masters = {}
    if options.platform:
        lef_dir = os.path.join(options.platform, "lef")
        for name in STANDARD_LEFS:
            read_lef(os.path.join(lef_dir, name), masters)
        for master in blocks:
            if master.startswith("fakeram"):
                read_lef(os.path.join(lef_dir, f"{master}.lef"), masters)
    for entry in options.part_def:
        master, _, path = entry.partition("=")
        note(f"reading the pins of {master} from {path}")
        masters[master] = read_part_pins(path)

    # add the power by class
    if options.power:
        report_power(options, layout, kinds)
    else:
        print("Power by class: not run, no power table given\n")

    # trace the hold buffers and the repair cells
    if options.platform:
        if not layout["nets"]:
            fail(f"{options.def_file} has no NETS section to trace")
        netlist = Netlist(layout, masters)
        note("tracing the hold chains")
        report_holds(netlist, layout, masters, kinds, options.edge_band)
        note("tracing the repair cells")
        report_repairs(netlist, kinds)
    else:
        print("Hold and repair tracing: not run, no platform given\n")

    summary = {"hold": counts["hold"], "repair": counts["repair"], "rebuffer": steps["rebuffer"],
               "port": counts["port"], "row_ends": counts["end"], "row_taps": counts["tap"],
               "spares": counts["spare"], "own": own}
    print("summary " + layout["design"] + " " + " ".join(f"{key} {value}" for key, value in summary.items()))
    note("done")


def report_power(options, layout, kinds):
    note(f"reading {options.power}")
    rows = read_power(options.power)
    masters = {name: master for name, master, location in layout["components"]}

    # match the table and the DEF both ways
    strangers = [name for name in rows if name not in masters]
    if strangers:
        fail(f"{len(strangers)} instances of {options.power} are not in the DEF, first {strangers[0]}")
    absent = [name for name in masters if name not in rows]
    if absent:
        fail(f"{len(absent)} instances of the DEF are not in {options.power}, first {absent[0]}")
    for name, (cell, values) in rows.items():
        if cell != masters[name]:
            fail(f"{options.power} gives {name} the cell {cell}, the DEF {masters[name]}")

    # find the power that sign-off adds to each block
    added = {}
    if options.limits:
        added.update(read_macro_power(options.limits))
    for entry in options.part_power:
        master, _, path = entry.partition("=")
        added[master] = read_report(path)["power_mw"]

    # add up each class
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in rows.items():
        if name in kinds:
            key = kinds[name]
        elif masters[name] in added and not masters[name].startswith("fakeram"):
            key = name
        else:
            key = masters[name]
        entry = sums[key]
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += values[i]
        if name not in kinds:
            entry[5] += added.get(masters[name], 0.0)

    # list the own classes, then fill, then the blocks
    empty = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    lines = []
    every = list(empty)

    def line(label, entry):
        lines.append([label, entry[0]] + [milliwatts(v) for v in entry[1:4]] + [milliwatts(entry[5]),
                                                                               milliwatts(entry[4] + entry[5])])

    for kind, title, rule in CLASSES:
        if kind not in NOT_OWNED:
            line(title, sums.get(kind, empty))
            every = [a + b for a, b in zip(every, sums.get(kind, empty))]
    line("own cells", every)
    for kind in NOT_OWNED:
        line(TITLES[kind], sums.get(kind, empty))
        every = [a + b for a, b in zip(every, sums.get(kind, empty))]
    for key in sorted(key for key in sums if key not in TITLES):
        line(key if key in masters else f"{key} x {sums[key][0]}", sums[key])
        every = [a + b for a, b in zip(every, sums[key])]
    line("level", every)
    total = every[4] + every[5]
    table(f"Power by class in mW, from {options.power}", ["class", "cells", "internal", "switching", "leakage",
                                                          "added", "total"], lines,
          "Added is what sign-off counts beyond the table: power.macro_mw for each SRAM, and for each partition "
          "the power of its own run (the table lists a partition with zeros). Every instance of the DEF, fill and "
          "taps included, has a row, as the table holds them all.")

    # compare with the level's sign-off figures
    if options.figures:
        figures = read_report(options.figures)
        checks = [("internal", every[1], figures["internal_power_mw"]),
                  ("switching", every[2], figures["switching_power_mw"]),
                  ("leakage", every[3], figures["leakage_power_mw"]),
                  ("total", total, figures["power_mw"])]
        for name, ours, theirs in checks:
            if abs(ours - theirs) > POWER_TOLERANCE_MW:
                fail(f"the {name} power adds up to {ours:.4f} mW and {options.figures} gives {theirs:.4f} mW")
        print(f"Sign-off gives {figures['power_mw']:.4f} mW in {options.figures}, and the classes add up to "
              f"{total:.4f} mW.\n")


if __name__ == "__main__":
    main()
