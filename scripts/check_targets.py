# Target checks of the final layouts

import argparse
import json
import math
import os
import re
import sys

from check_floorplan import LEVELS, PARTITIONS, Report, read_lef, statements

SLVT_LIMIT = 28.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
IR_LIMIT = 3.0
IR_SHARE = 1.5
IR_CORNERS = {"slow": "SS", "fast": "FF"}
RAILS = ("VDD", "VSS")
TOP = "bowfell_dsk"

# Bench figures of the top, with their worst run's figure where the report has one
BENCH_BOUNDS = [
    ("bench_latency_cycles", "bench_max_latency_cycles", "at most", 13.0),
    ("bench_output_gbps", "bench_min_output_gbps", "at least", 425.0),
    ("bench_output_gaps", "bench_max_output_gaps", "equal to", 0.0),
]


def within(value, relation, bound):
    if relation == "at most":
        return value <= bound
    if relation == "at least":
        return value >= bound
    return value == bound


def platform_lefs(platform):
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, f"{memory}.lef") for memory in ("fakeram_256x64", "fakeram_256x128")]
    return lefs


def def_components(path):
    with open(path) as handle:
        text = handle.read()
    found = statements(text, "COMPONENTS")
    if found is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = {}
    for words in found:
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{path}: unread component {' '.join(words)[:60]}")
        components[words[1]] = words[2]
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if declared is None or int(declared.group(1)) != len(components):
        raise ValueError(f"{path}: {len(components)} components read, the header declares "
                         f"{declared.group(1) if declared else 'none'}")
    return components


# Instances of the netlist by master, from the lines that open an instance
def netlist_masters(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def kind_of(master, masters):
    if master in PARTITIONS:
        return "macro"
    entry = masters.get(master)
    if entry is None:
        return None
    kind = entry["class"]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    if kind == "CORE WELLTAP":
        return "tap"
    if kind.startswith("CORE"):
        return "logic"
    return None


def check_slvt(report, args):
    masters, _ = read_lef(platform_lefs(args.platform))
    levels = args.level or list(LEVELS)
    print("SLVT: counting logic and tie cells (LEF class CORE), leaving out fill and decap (CORE SPACER), "
          "taps (CORE WELLTAP) and macros (BLOCK)", flush=True)
    for level in levels:
        def_path = args.def_path or os.path.join(args.build, level, "6_final.def")
        netlist_path = args.netlist or os.path.join(args.build, level, "6_final.v")
        print(f"SLVT {level}: counting {def_path} and {netlist_path}", flush=True)
        try:
            components = def_components(def_path)
        except (OSError, ValueError) as error:
            report.judge(level, "SLVT share", False, f"cannot read the DEF: {error}")
            continue

        # Count the DEF's instances by kind
        counts = {"logic": 0, "fill": 0, "decap": 0, "tap": 0, "macro": 0}
        slvt = 0
        unknown = set()
        for master in components.values():
            kind = kind_of(master, masters)
            if kind is None:
                unknown.add(master)
                continue
            counts[kind] += 1
            if kind == "logic" and master.endswith(SLVT_SUFFIX):
                slvt += 1
        if unknown:
            report.judge(level, "SLVT share", False, f"masters of no known class: {sorted(unknown)[:3]}")
            continue
        if counts["logic"] == 0:
            report.judge(level, "SLVT share", False, "no standard cells to count")
            continue
        share = 100.0 * slvt / counts["logic"]
        report.judge(level, "SLVT share", share <= SLVT_LIMIT,
                     f"{slvt} of {counts['logic']} standard cells are SLVT, {share:.2f}% against a limit of "
                     f"{SLVT_LIMIT:.0f}%, with {counts['fill']} fill, {counts['decap']} decap, {counts['tap']} tap "
                     f"and {counts['macro']} macro instances left out")

        # Count the netlist's cells the same way, as a check on the DEF's count
        try:
            netlist = netlist_masters(netlist_path)
        except OSError as error:
            report.judge(level, "SLVT netlist", False, f"cannot read the netlist: {error}")
            continue
        logic = sum(count for master, count in netlist.items() if kind_of(master, masters) == "logic")
        logic_slvt = sum(count for master, count in netlist.items()
                         if kind_of(master, masters) == "logic" and master.endswith(SLVT_SUFFIX))
        report.judge(level, "SLVT netlist", (logic, logic_slvt) == (counts["logic"], slvt),
                     f"the netlist has {logic} standard cells, {logic_slvt} of them SLVT, "
                     f"the DEF {counts['logic']} and {slvt}")


def read_ir(path):
    result = {"drop": {}, "source": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "drop" and len(words) == 4 and words[1] in RAILS:
                result["drop"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "source" and len(words) > 2 and words[1] in RAILS:
                result["source"][words[1]] = " ".join(words[2:])
            elif words[0] in ("level", "corner") and len(words) == 2:
                result[words[0]] = words[1]
            elif words[0] in ("supply_v", "power_w", "cell_power_w", "memory_power_w", "partition_power_w",
                              "activity") and len(words) == 2:
                result[words[0]] = float(words[1])
            else:
                raise ValueError(f"{path} line {number}: unread line '{line.strip()}'")
    for key in ("level", "corner", "supply_v", "power_w", "cell_power_w", "memory_power_w", "partition_power_w",
                "activity"):
        if key not in result:
            raise ValueError(f"{path}: no {key} line")
    for rail in RAILS:
        if rail not in result["drop"] or rail not in result["source"]:
            raise ValueError(f"{path}: no drop or source of {rail}")
    for value in [result["supply_v"], result["power_w"]] + [drop for pair in result["drop"].values() for drop in pair]:
        if not math.isfinite(value) or value < 0:
            raise ValueError(f"{path}: a figure is not a finite positive number")
    return result


def check_ir(report, args):
    print("IR: worst static drop of each level in % of its supply, the levels fed at their supply pins, "
          "the top fed at its M9 straps and the partitions drawing their own analysed power through their pins",
          flush=True)
    for corner, tag in IR_CORNERS.items():

        # Read each level's analysis
        results = {}
        for level in LEVELS:
            path = os.path.join(args.results, level, f"ir_{corner}.txt")
            try:
                result = read_ir(path)
            except (OSError, ValueError) as error:
                report.judge(level, f"IR {tag}", False, f"cannot read the analysis: {error}")
                continue
            if (result["level"], result["corner"]) != (level, corner):
                report.judge(level, f"IR {tag}", False, f"{path} holds {result['level']} at {result['corner']}")
                continue
            results[level] = result
            drops = ", ".join(f"{rail} {1e3 * result['drop'][rail][0]:.2f} mV ({result['drop'][rail][1]:.3f}%)"
                              for rail in RAILS)
            print(f"IR {level} {tag}: {drops} of {result['supply_v']:.2f} V at {1e3 * result['power_w']:.2f} mW, "
                  f"of which cells {1e3 * result['cell_power_w']:.2f} at activity {result['activity']:g}, "
                  f"SRAMs {1e3 * result['memory_power_w']:.2f} and partitions {1e3 * result['partition_power_w']:.2f}, "
                  f"fed at {result['source']['VDD']}", flush=True)
            for rail in RAILS:
                if result["drop"][rail][1] > IR_SHARE:
                    print(f"note: {level} {tag} {rail} takes {result['drop'][rail][1]:.3f}%, more than its "
                          f"{IR_SHARE}% share of the plan's split", flush=True)
        if len(results) != len(LEVELS):
            continue

        # Add each partition's drop to the top's, rail by rail
        if results[TOP]["partition_power_w"] <= 0:
            report.judge(TOP, f"IR {tag}", False, "the top's analysis gave the partitions no power")
            continue
        supplies = {result["supply_v"] for result in results.values()}
        if len(supplies) != 1:
            report.judge(TOP, f"IR {tag}", False, f"the levels were analysed at different supplies {sorted(supplies)}")
            continue
        for partition in PARTITIONS:
            for rail in RAILS:
                own = results[partition]["drop"][rail][1]
                top = results[TOP]["drop"][rail][1]
                total = own + top
                report.judge(f"{partition}+{TOP}", f"IR {tag} {rail}", total <= IR_LIMIT,
                             f"{own:.3f}% + {top:.3f}% = {total:.3f}%, limit {IR_LIMIT:.0f}%")


def check_bench(report, args):
    path = os.path.join(args.signoff, "report.json")
    print(f"bench: figures of {path}", flush=True)
    try:
        with open(path) as handle:
            data = json.load(handle)
        figures = data["figures"]
    except (OSError, KeyError, TypeError, json.JSONDecodeError) as error:
        report.judge(TOP, "bench figures", False, f"cannot read: {error}")
        return

    # Judge the bench check, then each figure
    bench = data.get("checks", {}).get("bench", {})
    status = bench.get("status", "missing")
    failed = [item["name"] for item in bench.get("items", []) if item.get("status") != "pass"]
    report.judge(TOP, "bench runs", status == "pass",
                 f"the bench check is {status}" + (f" ({', '.join(failed[:3])})" if failed else "") +
                 ", and the figures stand only on a passing bench")
    for name, worst, relation, bound in BENCH_BOUNDS:
        for key in (name, worst):
            value = figures.get(key)
            if key == worst and value is None:
                print(f"bench: no {worst} in the report, so only {name} is judged", flush=True)
                continue
            if not isinstance(value, (int, float)) or not math.isfinite(value):
                report.judge(TOP, key, False, f"no figure {key} in {path}")
                continue
            report.judge(TOP, key, within(value, relation, bound), f"{value:g}, {relation} {bound:g}")


# Hold buffers and spares of release 1.2
HOLD_BUFFERS_MAX = 3650
LANE_COPIES = 4
SPARE_SHARE = (0.8, 1.5)
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_(?:tie_(\w+_\d+)|[a-z]+[0-9]*_(\w+_\d+)_\d+)$")


def synthesized_cells(path):
    cells = 0
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s+[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)\s", line):
                cells += 1
    return cells


def check_recovery(report, args):
    holds = {}
    for level in LEVELS:
        path = os.path.join(args.build, level, "6_final.def")
        print(f"recovery: {level} from {path}", flush=True)
        try:
            components = def_components(path)
            cells = synthesized_cells(os.path.join(args.build, level, "synth.v"))
        except OSError as error:
            report.judge(level, "hold buffers", False, f"cannot read: {error}")
            continue
        holds[level] = sum(1 for name in components if HOLD_NAME.match(name))
        spares = [name for name in components if name.startswith("spare_")]
        groups = {next(part for part in SPARE_NAME.match(name).groups() if part) for name in spares if SPARE_NAME.match(name)}
        unnamed = [name for name in spares if not SPARE_NAME.match(name)]
        share = 100.0 * len(spares) / cells if cells else 0.0
        low, high = SPARE_SHARE
        report.judge(level, "spares", not unnamed and groups and low <= share <= high,
                     f"{len(spares)} spare cells in {len(groups)} groups, {share:.2f}% of {cells} synthesized cells, "
                     f"planned {low:g} to {high:g}%" + (f", unnamed {unnamed[0]}" if unnamed else ""))
    if len(holds) == len(LEVELS):
        placed = sum(holds[level] * (LANE_COPIES if level == "dsk_lane" else 1) for level in LEVELS)
        report.judge(TOP, "hold buffers of the placed design", placed <= HOLD_BUFFERS_MAX,
                     f"{placed} ({', '.join(f'{level} {count}' for level, count in holds.items())}, "
                     f"{LANE_COPIES} lane copies), at most {HOLD_BUFFERS_MAX}")


def main():
    parser = argparse.ArgumentParser(description="Checks of the targets on the final layouts")
    commands = parser.add_subparsers(dest="command", required=True)
    slvt = commands.add_parser("slvt", help="share of SLVT cells of each level")
    slvt.add_argument("--build", default="build")
    slvt.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    slvt.add_argument("--level", action="append", choices=LEVELS)
    slvt.add_argument("--def", dest="def_path", help="DEF in place of the level's final one")
    slvt.add_argument("--netlist", help="netlist in place of the level's final one")
    ir = commands.add_parser("ir", help="sums of the static drops of partition and top")
    ir.add_argument("--results", default="build/targets")
    bench = commands.add_parser("bench", help="latency and throughput of the top's bench")
    bench.add_argument("--signoff", default=os.path.join("build", "signoff", TOP))
    recovery = commands.add_parser("recovery", help="hold buffers of the placed design and spares of each level")
    recovery.add_argument("--build", default="build")
    args = parser.parse_args()
    if args.command == "slvt" and (args.def_path or args.netlist) and len(args.level or []) != 1:
        parser.error("--def and --netlist need exactly one --level")

    report = Report()
    {"slvt": check_slvt, "ir": check_ir, "bench": check_bench, "recovery": check_recovery}[args.command](report, args)
    if report.misses:
        print(f"targets {args.command}: {len(report.misses)} misses: {', '.join(report.misses)}")
        return 1
    print(f"targets {args.command}: no misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
