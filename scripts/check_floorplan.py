# Floorplan and scan check

import argparse
import os
import re
import sys
import tomllib

LEVELS = ("dsk_lane", "dsk_skew", "bowfell_dsk")
PARTITIONS = ("dsk_lane", "dsk_skew")

# Partition abstract that the top was laid out with, by stage
STAGES = {"4_place": "{part}_placed.lef", "6_final": "views/{part}.lef"}

# Targets of the physical plan
UTILIZATION = {"dsk_lane": 0.53, "dsk_skew": 0.48}
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.4
ASPECT_TOLERANCE = 0.07
CHANNEL_LIMIT = 12.0
PAIR_CHANNEL = (6.0, 12.0)
EDGE_TOLERANCE = 1.5
CAPTURE_LIMIT = 8.0
WEST_CLEAR = 10.0
TAP_LIMIT = 30.0
ROW_HEIGHT = 0.27
SCAN_CHAINS = {
    "dsk_lane": {0: "clk", 1: "clk", 2: "clk", 3: "clk"},
    "dsk_skew": {0: "clk", 1: "clk", 2: "clk", 3: "clk"},
    "bowfell_dsk": {20: "clk", 21: "clk", 22: "mgmt_clk"},
}
PARTITION_CHAINS = range(20)
FIRST_STAGE = re.compile(r"(^|[./])stage1($|[^0-9A-Za-z])")
REPEATERS = ("BUF", "HB", "INV", "CKINV")
INVERTERS = ("INV", "CKINV")

# Edge of each interface by port pattern
PIN_SIDES = {
    "dsk_lane": [
        (r"rx_data\[", "west"),
        (r"(rd_data|rd_addr|rd_en)\[", "east"),
        (r"am_", "east"),
        (r"(cfg_|ev_|scan_)", "north"),
    ],
    "dsk_skew": [
        (r"(rd_data|rd_addr|rd_en)\[", "west"),
        (r"am_", "west"),
        (r"(dsk_|trig_)", "east"),
        (r"(ts_|cfg_|st_|hist_|scan_)", "north"),
    ],
    "bowfell_dsk": [
        (r"rx_data\[", "west"),
        (r"(clk|rst_n)$", "west"),
        (r"(dsk_|trig_)", "east"),
        (r"(mgmt_|scan_)", "north"),
    ],
}

# Buses in lane order from north to south, with their bits per lane
LANE_ORDER = {
    "dsk_lane": [("rx_data", 25), ("rd_data", 51)],
    "dsk_skew": [("rd_data", 51), ("dsk_data", 25)],
    "bowfell_dsk": [("rx_data", 25), ("dsk_data", 25)],
}

ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


class Report:
    def __init__(self):
        self.misses = []

    def judge(self, level, name, ok, detail):
        word = "pass" if ok else "MISS"
        print(f"{word} {level} {name}: {detail}", flush=True)
        if not ok:
            self.misses.append(f"{level} {name}")


def plain(name):
    return name.replace("\\", "")


def read_lef(paths, spacings=None):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        if spacings is not None:
            read_spacing_tables(text, spacings)
        lines = text.splitlines()
        macro = None
        pin = None
        site = None
        layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END" and words[1:] == [site]:
                site = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INOUT"
                layer = None
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and layer and words[0] == "RECT":
                macro.setdefault("shapes", []).append((layer, *(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
                    pin = None
    return masters, sites


# Spacing of each routing layer by width and parallel run, from the technology's tables
def read_spacing_tables(text, spacings):
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", match.group(2))
        if not table:
            continue
        words = table.group(1).split()
        first = words.index("WIDTH")
        runs = [float(value) for value in words[:first]]
        rows = []
        for part in " ".join(words[first:]).split("WIDTH")[1:]:
            values = [float(value) for value in part.split()]
            rows.append((values[0], values[1:]))
        spacings[match.group(1)] = (runs, rows)


def spacing(spacings, layer, width, run):
    runs, rows = spacings[layer]
    values = [values for least, values in rows if width >= least][-1]
    return [value for least, value in zip(runs, values) if run >= least][-1]


# Room that a memory's pins need beyond one edge of its outline, from a neighbour whose blockage covers its own outline
def clearance(master, spacings, edge, orient):
    width, height = master["size"]
    wide = min(width, height)
    if orient in ("FN", "S"):
        edge = {"west": "east", "east": "west"}.get(edge, edge)
    if orient in ("FS", "S"):
        edge = {"south": "north", "north": "south"}.get(edge, edge)
    needed = 0.0
    for layer, x0, y0, x1, y1 in master.get("shapes", []):
        if layer not in spacings:
            continue
        inset = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}[edge]
        run = y1 - y0 if edge in ("west", "east") else x1 - x0
        needed = max(needed, spacing(spacings, layer, wide, run) - inset)
    return needed


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(across), int(up),
                               int(step_x) / scale, int(step_y) / scale))
    design["components"] = {}
    for words in statements(text, "COMPONENTS") or []:
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[i + 2]) / scale, int(words[i + 3]) / scale, words[i + 5])
        design["components"][name] = (master, place)
    design["pins"] = {}
    for words in statements(text, "PINS") or []:
        if words[0] != "-":
            continue
        name = words[1]
        pin = {"net": None, "direction": None, "layer": None, "place": None}
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[i + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[i + 1]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER") and pin["place"] is None:
                pin["place"] = (int(words[i + 2]) / scale, int(words[i + 3]) / scale)
        design["pins"][name] = pin
    design["nets"] = {}
    for words in statements(text, "NETS") or []:
        if words[0] != "-":
            continue
        connections = []
        i = 2
        while i < len(words) and words[i] != "+":
            if words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")":
                connections.append((words[i + 1], words[i + 2]))
                i += 4
            else:
                i += 1
        design["nets"][words[1]] = connections
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\S+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def box_of(design, masters, name):
    master, place = design["components"][name]
    if place is None or master not in masters or masters[master]["size"] is None:
        return None
    width, height = masters[master]["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_box(design, sites):
    boxes = []
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        width, height = sites.get(site, (step_x, 0.27))
        boxes.append((x, y, x + max(across * step_x, width), y + max(up * step_y, height)))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def side_of(design, point):
    x0, y0, x1, y1 = design["die"]
    x, y = point
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def bus_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Area of the placed instances inside the core over the core, where the core is the box of the rows.
# Fill and decap cells are left out, so that the figure is the same before and after the rows are filled.
# The targets hold for the placed partition, the frozen netlist with its scan flops and placement repair.
# The clock tree and hold repair add area after that, so the final figure is printed and not judged.
def check_utilization(report, level, design, masters, sites, stage, after_freeze=False):
    core = core_box(design, sites)
    if core is None:
        report.judge(level, "utilization", False, "no rows in the DEF")
        return
    area = 0.0
    unknown = set()
    spacers = 0
    for name, (master, place) in design["components"].items():
        if master not in masters:
            unknown.add(master)
            continue
        if masters[master]["class"] == "CORE SPACER":
            spacers += 1
            continue
        box = box_of(design, masters, name)
        if box is None:
            continue
        left, bottom = max(box[0], core[0]), max(box[1], core[1])
        right, top = min(box[2], core[2]), min(box[3], core[3])
        if right > left and top > bottom:
            area += (right - left) * (top - bottom)
    if unknown:
        report.judge(level, "utilization", False, f"masters not in the LEFs: {sorted(unknown)[:3]}")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = area / core_area
    target = UTILIZATION[level]
    detail = (f"{100 * share:.2f}% of {core_area:.0f} um2 of rows, counting cells, taps and macros and leaving out "
              f"{spacers} fill and decap cells")
    if stage != "4_place":
        print(f"note {level} utilization at {stage}: {detail}, not judged", flush=True)
        return
    if after_freeze:
        print(f"note {level} utilization at {stage}: {detail}, not judged: the netlist is a later release's on the "
              f"outline of the freeze, and the target of {100 * target:.0f}% holds at the freeze", flush=True)
        return
    report.judge(level, "utilization", abs(share - target) <= UTILIZATION_TOLERANCE + 1e-9,
                 f"{detail}, target {100 * target:.0f}% within {100 * UTILIZATION_TOLERANCE:.1f} points")


def check_taps(report, level, design, masters):
    taps = {}
    cells = []
    for name, (master, place) in design["components"].items():
        kind = masters.get(master, {}).get("class", "")
        box = box_of(design, masters, name)
        if box is None or not kind.startswith("CORE"):
            continue
        row = round(box[1] / ROW_HEIGHT)
        if kind == "CORE WELLTAP":
            taps.setdefault(row, []).append((box[0] + box[2]) / 2)
        else:
            cells.append((name, row, box))
    for row in taps:
        taps[row].sort()
    far = []
    for name, row, box in cells:
        for wells in ((row, row - 1), (row, row + 1)):
            nearest = min((max(tap - box[2], box[0] - tap, 0.0) for r in wells for tap in taps.get(r, [])),
                          default=float("inf"))
            if nearest > TAP_LIMIT:
                far.append(f"{plain(name)} at {nearest:.1f} um")
                break
    report.judge(level, "taps", bool(cells) and not far,
                 f"{len(cells)} cells, {len(far)} farther than {TAP_LIMIT} um from a tap along a well" +
                 (f", such as {far[0]}" if far else ""))


def macros_of(design, masters):
    found = []
    for name, (master, place) in design["components"].items():
        if masters.get(master, {}).get("class", "").startswith("BLOCK"):
            found.append(name)
    return found


def check_keepouts(report, level, design, masters, settings):
    halo = [float(value) for value in settings.get("macro_halo", "").split()]
    if len(halo) != 2:
        report.judge(level, "keep-outs", False, "no macro_halo in the settings")
        return
    halos = []
    if not macros_of(design, masters):
        report.judge(level, "keep-outs", False, "no macros to judge")
        return
    for name in macros_of(design, masters):
        box = box_of(design, masters, name)
        if box is None:
            report.judge(level, "keep-outs", False, f"macro {plain(name)} is not placed")
            return
        halos.append((name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])))
    inside = []
    for name, (master, place) in design["components"].items():
        if not masters.get(master, {}).get("class", "").startswith("CORE"):
            continue
        box = box_of(design, masters, name)
        if box is None:
            continue
        for macro, area in halos:
            if overlap(box, area):
                inside.append(f"{plain(name)} in {plain(macro)}")
                break
    report.judge(level, "keep-outs", not inside,
                 f"{len(inside)} cells inside a macro halo of {halo[0]} x {halo[1]} um" +
                 (f", such as {inside[0]}" if inside else ""))


def check_pin_sides(report, level, design):
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            unplaced.append(name)
            continue
        for pattern, side in PIN_SIDES[level]:
            if re.match(pattern, name):
                actual = side_of(design, pin["place"])
                if actual != side:
                    wrong.append(f"{name} on the {actual} edge, wanted {side}")
                break
    report.judge(level, "pin sides", not wrong and not unplaced,
                 f"{len(design['pins'])} pins, {len(wrong)} on a wrong edge, {len(unplaced)} unplaced" +
                 (f": {wrong[0]}" if wrong else ""))
    for bus, per_lane in LANE_ORDER[level]:
        lanes = {}
        for name, pin in design["pins"].items():
            port, bit = bus_bit(name)
            if port == bus and pin["place"]:
                lanes.setdefault(bit // per_lane, []).append(pin["place"][1])
        if not lanes:
            report.judge(level, f"{bus} lane order", False, "no such pins")
            continue
        means = [sum(lanes[k]) / len(lanes[k]) for k in sorted(lanes)]
        ordered = all(a > b for a, b in zip(means, means[1:]))
        report.judge(level, f"{bus} lane order", ordered, f"{len(lanes)} lanes, lane 0 north" if ordered else
                     "lanes are not in order from north to south")
    if level == "bowfell_dsk":
        y0, y1 = design["die"][1], design["die"][3]
        for name in ("clk", "rst_n"):
            place = design["pins"].get(name, {}).get("place")
            middle = place is not None and y0 + (y1 - y0) / 3 <= place[1] <= y1 - (y1 - y0) / 3
            report.judge(level, f"{name} in the west middle", middle,
                         f"at y {place[1]:.2f} um" if place else "not placed")


# Gap between two memories side by side (axis 0) or stacked (axis 1), and the gap that their pins need
def facing_gap(design, masters, spacings, low, high, axis):
    _, low_name, low_box, low_orient = low
    _, high_name, high_box, high_orient = high
    gap = high_box[axis] - low_box[axis + 2]
    low_edge, high_edge = ("east", "west") if axis == 0 else ("north", "south")
    needed = max(clearance(masters[design["components"][low_name][0]], spacings, low_edge, low_orient),
                 clearance(masters[design["components"][high_name][0]], spacings, high_edge, high_orient))
    return gap, needed


def check_memory_spacing(report, level, design, masters, spacings, placed):
    if not spacings:
        report.judge(level, "memory spacing", False, "no spacing tables in the technology LEF")
        return
    tight = []
    pairs = 0
    for i, first in enumerate(placed):
        for second in placed[i + 1:]:
            a, b = first[2], second[2]
            if a[1] < b[3] and b[1] < a[3]:
                axis = 0
            elif a[0] < b[2] and b[0] < a[2]:
                axis = 1
            else:
                continue
            low, high = sorted((first, second), key=lambda entry: entry[2][axis])
            gap, needed = facing_gap(design, masters, spacings, low, high, axis)

            # Judge only neighbours, with no memory between them
            hull = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
            if gap > 0 and any(entry[2] not in (a, b) and overlap(entry[2], hull) for entry in placed):
                continue
            pairs += 1
            if gap < needed - 1e-6:
                tight.append(f"{plain(low[1])} and {plain(high[1])} {gap:.3f} um apart, their pins need {needed:.3f} um")
    report.judge(level, "memory spacing", not tight,
                 f"{pairs} facing pairs, {len(tight)} closer than their pins' spacing allows" +
                 (f": {tight[0]}" if tight else ""))


def check_memories(report, level, design, masters, sites, spacings):
    core = core_box(design, sites)
    placed = []
    for name in macros_of(design, masters):
        box = box_of(design, masters, name)
        placed.append((box[0], name, box, design["components"][name][1][2]))
    placed.sort()
    check_memory_spacing(report, level, design, masters, spacings, placed)
    if level == "dsk_lane":
        orients = [orient for _, _, _, orient in placed]
        wanted = [ORIENT["MY"], ORIENT["R0"], ORIENT["MY"], ORIENT["R0"]]
        report.judge(level, "memory orientation", orients == wanted,
                     f"west to east {orients}, wanted {wanted} (MY beside R0)")
        if len(placed) != 4:
            report.judge(level, "memory row", False, f"{len(placed)} memories, wanted 4")
            return
        gaps = [placed[i + 1][2][0] - placed[i][2][2] for i in range(3)]
        facing = PAIR_CHANNEL[0] <= gaps[0] <= PAIR_CHANNEL[1] and PAIR_CHANNEL[0] <= gaps[2] <= PAIR_CHANNEL[1]
        report.judge(level, "pin channels", facing and gaps[1] < 1.0,
                     f"gaps {gaps[0]:.2f}, {gaps[1]:.3f}, {gaps[2]:.2f} um; channels of "
                     f"{PAIR_CHANNEL[0]} to {PAIR_CHANNEL[1]} um between facing pins, backs under 1 um apart")
        south = all(box[1] - core[1] <= EDGE_TOLERANCE for _, _, box, _ in placed)
        east = core[2] - placed[-1][2][2] <= EDGE_TOLERANCE
        report.judge(level, "memory row south east", south and east,
                     "one row on the south edge, its end on the east edge" if south and east else
                     "the row leaves the south edge or the east edge")
    elif level == "dsk_skew":
        orients = [orient for _, _, _, orient in placed]
        report.judge(level, "memory orientation", bool(placed) and all(o == ORIENT["R0"] for o in orients),
                     f"{orients}, wanted R0 with pins facing west")
        east = all(core[2] - box[2] <= EDGE_TOLERANCE for _, _, box, _ in placed)
        west_free = all(box[0] - core[0] >= WEST_CLEAR for _, _, box, _ in placed)
        report.judge(level, "memories on the east edge", bool(placed) and east and west_free,
                     f"stacked on the east edge, none within {WEST_CLEAR} um of the west edge" if east and west_free
                     else f"a memory leaves the east edge or comes within {WEST_CLEAR} um of the west edge")


def trace_clock(design, masters, net, ports, seen=0):
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for comp, pin in design["nets"].get(net, []):
            if comp == "PIN":
                if ports.get(pin, {}).get("direction") == "INPUT":
                    return pin
                continue
            master = design["components"].get(comp, (None, None))[0]
            if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                driver = comp
        if driver is None:
            return None
        master = design["components"][driver][0]
        net = None
        for pin in ("CLK", "A"):
            if pin in masters[master]["pins"]:
                net = design["net_of"].get((driver, pin))
                break
    return None


# Nets that drive a net through buffers and inverters, with the inverters passed on the way
def back_through_repeaters(design, net):
    reached = {net: 0}
    current = net
    while True:
        driver = None
        for comp, pin in design["nets"].get(current, []):
            master = design["components"].get(comp, ("", None))[0]
            if pin == "Y" and master.startswith(REPEATERS):
                driver = (comp, master)
        if driver is None:
            return reached
        other = design["net_of"].get((driver[0], "A"))
        if other is None or other in reached:
            return reached
        reached[other] = reached[current] + driver[1].startswith(INVERTERS)
        current = other


# Nets that a net reaches through buffers and inverters, with the inverters passed on the way
def through_repeaters(design, net):
    reached = {net: 0}
    frontier = [net]
    while frontier:
        following = []
        for current in frontier:
            for comp, pin in design["nets"].get(current, []):
                master = design["components"].get(comp, ("", None))[0]
                if pin != "A" or not master.startswith(REPEATERS):
                    continue
                other = design["net_of"].get((comp, "Y"))
                if other is not None and other not in reached:
                    reached[other] = reached[current] + master.startswith(INVERTERS)
                    following.append(other)
        frontier = following
    return reached


def check_chains(report, level, design, masters):
    design["net_of"] = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            design["net_of"][(comp, pin)] = net
    ports = design["pins"]
    # Leave out the spare scan flops, whose inputs are tied until a change wires them
    scan_flops = {name for name, (master, _) in design["components"].items()
                  if master.startswith("SDFH") and not name.startswith("spare_")}
    chained = set()
    for bit, clock in SCAN_CHAINS[level].items():
        start = ports.get(f"scan_in[{bit}]", {}).get("net")
        end = ports.get(f"scan_out[{bit}]", {}).get("net")
        if start is None or end is None:
            report.judge(level, f"scan chain {bit}", False, "no scan_in or scan_out port on a net")
            continue

        # Follow each flop's output to the next scan input, through the repeaters that repair adds
        flops = []
        net = start
        fault = None
        while len(flops) <= len(scan_flops):
            reached = through_repeaters(design, net)
            step = [(comp, reached[other]) for other in reached for comp, pin in design["nets"].get(other, [])
                    if pin == "SI" and comp in scan_flops]
            if end in reached and not step:
                if reached[end] % 2:
                    fault = f"inverted on the way to scan_out[{bit}]"
                break
            if len(step) != 1:
                fault = f"broken after {len(flops)} flops"
                break
            if step[0][1] % 2:
                fault = f"inverted between flops {len(flops)} and {len(flops) + 1}"
                break
            flops.append(step[0][0])
            net = design["net_of"].get((step[0][0], "QN"))
        if fault is None and not flops:
            fault = "broken after 0 flops"
        if fault is not None:
            report.judge(level, f"scan chain {bit}", False, fault)
            continue
        clocks = {trace_clock(design, masters, design["net_of"].get((flop, "CLK")), ports) for flop in flops}
        last = plain(flops[-1])
        ok = clocks == {clock} and not FIRST_STAGE.search(last)
        report.judge(level, f"scan chain {bit}", ok,
                     f"{len(flops)} flops on {sorted(str(c) for c in clocks)}, wanted {clock}, ends on {last}" +
                     (" (a synchronizer's first stage)" if FIRST_STAGE.search(last) else ""))
        chained.update(flops)
    left = scan_flops - chained
    report.judge(level, "scan coverage", bool(scan_flops) and not left,
                 f"{len(chained)} of {len(scan_flops)} scan flops in the level's chains" +
                 (f", left out such as {plain(sorted(left)[0])}" if left else ""))
    if level == "bowfell_dsk":
        faults = []
        for bit in PARTITION_CHAINS:
            for port, trace in ((f"scan_in[{bit}]", through_repeaters), (f"scan_out[{bit}]", back_through_repeaters)):
                net = ports.get(port, {}).get("net")
                reached = trace(design, net) if net else {}
                inversions = [count for other, count in reached.items() for comp, pin in design["nets"].get(other, [])
                              if design["components"].get(comp, ("", None))[0] in PARTITIONS and pin.startswith("scan_")]
                if not inversions:
                    faults.append(f"{port} reaches no partition scan pin")
                elif inversions[0] % 2:
                    faults.append(f"{port} inverted between the port and its partition")
        report.judge(level, "partition chains", not faults,
                     "scan ports 0 to 19 reach the partitions, each through an even number of inverters" if not faults
                     else f"{len(faults)} faults, such as {faults[0]}")


def check_layers(report, level, settings, signoff_dir):
    path = os.path.join(signoff_dir, f"{level}.limits.toml")
    try:
        with open(path, "rb") as handle:
            routing = tomllib.load(handle)["routing"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        report.judge(level, "routing layers", False, f"cannot read {path}: {error}")
        return
    top = settings.get("max_routing_layer")
    supply = settings.get("supply_pin_layer")
    report.judge(level, "routing layers", top == routing["top_layer"],
                 f"max_routing_layer {top}, limit {routing['top_layer']}")
    report.judge(level, "supply pin layer", supply == routing["top_supply_layer"],
                 f"supply_pin_layer {supply}, limit {routing['top_supply_layer']}")


def check_capture(report, level, design, masters, sites):
    core = core_box(design, sites)
    net_of = design.setdefault("net_of", {})
    distances = []
    for name, pin in design["pins"].items():
        if not name.startswith("rd_data[") or pin["net"] is None:
            continue

        # Pass the port's buffer, then at most one gate
        reached = []
        for comp, term in [connection for net in through_repeaters(design, pin["net"])
                           for connection in design["nets"].get(net, [])]:
            master = design["components"].get(comp, ("", None))[0]
            if master.startswith("SDFH") and term == "D":
                reached.append(comp)
            elif master in masters and not master.startswith(("SDFH", "DFF")) and \
                    masters[master]["class"].startswith("CORE"):
                for out, direction in masters[master]["pins"].items():
                    if direction == "OUTPUT":
                        for next_comp, next_term in design["nets"].get(net_of.get((comp, out)), []):
                            if design["components"].get(next_comp, ("", None))[0].startswith("SDFH") and next_term == "D":
                                reached.append(next_comp)
        for comp in reached:
            box = box_of(design, masters, comp)
            distances.append(box[0] - core[0])
    if not distances:
        report.judge(level, "rd_data capture", False, "no capture registers found behind rd_data")
        return
    report.judge(level, "rd_data capture", max(distances) <= CAPTURE_LIMIT,
                 f"{len(distances)} capture registers at most {max(distances):.2f} um from the west edge, "
                 f"limit {CAPTURE_LIMIT} um")


def partition_pins(build, partition, stage):
    path = os.path.join(build, partition, f"{stage}.def")
    return read_def(path)["pins"]


def check_top(report, design, masters, build, stage):
    x0, y0, x1, y1 = design["die"]
    aspect = (y1 - y0) / (x1 - x0)
    report.judge("bowfell_dsk", "outline aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"{x1 - x0:.2f} x {y1 - y0:.2f} um, height over width {aspect:.3f}, target {ASPECT}")
    blocks = {}
    for name, (master, place) in design["components"].items():
        if master in PARTITIONS:
            blocks[name] = (master, box_of(design, masters, name), place)
    lanes = sorted([(box[3], name) for name, (master, box, _) in blocks.items() if master == "dsk_lane"], reverse=True)
    skews = [box for name, (master, box, _) in blocks.items() if master == "dsk_skew"]
    if len(lanes) != 4 or len(skews) != 1:
        report.judge("bowfell_dsk", "partitions", False, f"{len(lanes)} lane and {len(skews)} skew partitions")
        return
    channels = []
    for (_, upper), (_, lower) in zip(lanes, lanes[1:]):
        channels.append(blocks[upper][1][1] - blocks[lower][1][3])
    column = skews[0][0] - max(blocks[name][1][2] for _, name in lanes)
    channels.append(column)
    report.judge("bowfell_dsk", "partition channels", all(0 <= gap <= CHANNEL_LIMIT for gap in channels),
                 f"channels {', '.join(f'{gap:.2f}' for gap in channels)} um, limit {CHANNEL_LIMIT} um")
    try:
        pins = {part: partition_pins(build, part, stage) for part in PARTITIONS}
    except (OSError, ValueError) as error:
        report.judge("bowfell_dsk", "pins level across levels", False, f"cannot read a partition DEF: {error}")
        return
    worst = 0.0
    pairs = 0
    for net, connections in design["nets"].items():
        ys = []
        for comp, pin in connections:
            if comp == "PIN":
                place = design["pins"].get(pin, {}).get("place")
                if place and side_of(design, place) in ("west", "east"):
                    ys.append(place[1])
            elif comp in blocks:
                master, box, place = blocks[comp]
                inner = pins[master].get(pin, {}).get("place")
                if inner and place and place[2] == "N":
                    ys.append(place[1] + inner[1])
        if len(ys) >= 2 and (any(bus_bit(pin)[0] in ("rd_data", "rd_addr", "rx_data", "dsk_data")
                                 for _, pin in connections)):
            pairs += 1
            worst = max(worst, max(ys) - min(ys))
    report.judge("bowfell_dsk", "pins level across levels", pairs > 0 and worst <= 0.05,
                 f"{pairs} nets between facing pins, worst offset {worst:.3f} um")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of the placed levels")
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--level", action="append", choices=LEVELS)
    parser.add_argument("--stage", choices=STAGES, default="4_place",
                        help="stage of the layouts to check: the placed ones or the final ones")
    parser.add_argument("--def", dest="def_path", help="DEF to check in place of the level's own at that stage")
    parser.add_argument("--settings", help="settings in place of the level's own")
    parser.add_argument("--after-freeze", action="store_true",
                        help="the layout holds a netlist later than the RTL freeze, so utilization is noted, not judged")
    args = parser.parse_args()
    levels = args.level or list(LEVELS)
    if (args.def_path or args.settings) and len(levels) != 1:
        parser.error("--def and --settings need exactly one --level")

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, f"{memory}.lef") for memory in ("fakeram_256x64", "fakeram_256x128")]
    report = Report()
    try:
        spacings = {}
        masters, sites = read_lef(lefs, spacings)
    except OSError as error:
        report.judge("all", "libraries", False, f"cannot read the LEFs: {error}")
        return 1

    for level in levels:
        def_path = args.def_path or os.path.join(args.build, level, f"{args.stage}.def")
        settings_path = args.settings or os.path.join(args.flow, f"{level}.cfg.tcl")
        try:
            design = read_def(def_path)
            settings = read_settings(settings_path)
        except (OSError, ValueError) as error:
            report.judge(level, "inputs", False, f"cannot read: {error}")
            continue
        if level == "bowfell_dsk":
            try:
                masters.update(read_lef([os.path.join(args.build, part, STAGES[args.stage].format(part=part))
                                         for part in PARTITIONS])[0])
            except OSError as error:
                report.judge(level, "partition views", False, f"cannot read: {error}")
        print(f"floorplan check: {level} from {def_path} and {settings_path}", flush=True)
        if level in UTILIZATION:
            check_utilization(report, level, design, masters, sites, args.stage, args.after_freeze)
        check_keepouts(report, level, design, masters, settings)
        check_taps(report, level, design, masters)
        check_pin_sides(report, level, design)
        if level in PARTITIONS:
            check_memories(report, level, design, masters, sites, spacings)
        check_chains(report, level, design, masters)
        check_layers(report, level, settings, args.signoff)
        if level == "dsk_skew":
            check_capture(report, level, design, masters, sites)
        if level == "bowfell_dsk":
            check_top(report, design, masters, args.build, args.stage)

    if report.misses:
        print(f"floorplan check: {len(report.misses)} misses: {', '.join(report.misses)}")
        return 1
    print("floorplan check: no misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
