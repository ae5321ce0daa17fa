# Minimum port budgets from measured arrivals

import argparse
import csv
import fnmatch
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = {"dsk_lane": "lane", "dsk_skew": "skew"}
MODES = ("func", "shift")
LEAST_MARGIN_PS = 10
SDC_HEADER = "# Written by scripts/min_budgets.py from {template} and {arrivals}, margin {margin} ps; do not edit\n"
TOML_BEGIN = "# Port budgets, written by scripts/min_budgets.py"
TOML_END = "# End of the port budgets"

DELAY_LINE = re.compile(r"^(?P<head>\s*set_(?P<side>input|output)_delay\s+\{\*\}\$\w+\s+-(?P<bound>min|max)\s+)"
                        r"(?P<value>-?[0-9.]+)(?P<tail>\s+(?P<ports>.+?))\s*$")
PORT_SET = re.compile(r"^\s*set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
PORT_EXPRESSION = re.compile(r"^(\$(\w+)|\[get_ports\s+(\{[^}]*\}|\S+)\])$")


class BudgetError(Exception):
    pass


def patterns_of(text):
    return text.strip("{}").split()


# Read the arrivals of every partition pin
def read_arrivals(paths):
    pins = defaultdict(list)
    for path in paths:
        try:
            handle = open(path, newline="")
        except OSError as error:
            raise BudgetError(f"cannot read {path}: {error.strerror}")
        with handle:
            lines = [line for line in handle if not line.startswith("#")]
        reader = csv.DictReader(lines)
        wanted = {"mode", "corner", "instance", "module", "port", "direction", "mean_clock_ps", "arrival_ps", "required_ps"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            raise BudgetError(f"{path}: the header lacks {sorted(wanted - set(reader.fieldnames or []))}")
        for number, row in enumerate(reader, start=2):
            if row["corner"] != "fast":
                raise BudgetError(f"{path} line {number}: corner {row['corner']}, the budgets take the fast corner only")
            if row["mode"] not in MODES or row["direction"] not in ("input", "output"):
                raise BudgetError(f"{path} line {number}: mode {row['mode']} or direction {row['direction']} unknown")
            values = {}
            for key in ("mean_clock_ps", "arrival_ps", "required_ps"):
                text = row[key]
                if text == "none":
                    values[key] = None
                    continue
                try:
                    values[key] = float(text)
                except ValueError:
                    raise BudgetError(f"{path} line {number}: {key} '{text}' is not a number")
                if not math.isfinite(values[key]):
                    raise BudgetError(f"{path} line {number}: {key} '{text}' is not finite")
            if values["mean_clock_ps"] is None:
                raise BudgetError(f"{path} line {number}: no mean clock arrival")
            base = re.sub(r"\[\d+\]$", "", row["port"])
            pins[(row["module"].split("_u_")[0], row["mode"], row["direction"], base)].append(
                (row["instance"], row["port"], values))
    if not pins:
        raise BudgetError("no arrivals read")
    return pins


# Find the budget of one group of ports in one mode
# An input may start no earlier than its source's earliest arrival, and an output must not change before its receiver's
# need, each taken over every bit and copy and less the margin.
def group_budget(pins, module, mode, side, patterns, margin, where):
    direction = "input" if side == "input" else "output"
    bases = sorted({base for (mod, mod_mode, mod_dir, base) in pins
                    if mod == module and mod_mode == mode and mod_dir == direction
                    and any(fnmatch.fnmatchcase(base, pattern.replace("[", "[[]")) for pattern in patterns)})
    if not bases:
        raise BudgetError(f"{where}: no measured {direction} of {module} in mode {mode} matches {' '.join(patterns)}")
    slack = None
    worst = None
    for base in bases:
        for instance, port, values in pins[(module, mode, direction, base)]:
            if side == "input":
                if values["arrival_ps"] is None:
                    raise BudgetError(f"{where}: {instance}/{port} has no arrival in mode {mode}")
                value = values["arrival_ps"] - values["mean_clock_ps"]
            else:
                if values["required_ps"] is None:
                    raise BudgetError(f"{where}: {instance}/{port} has no receiver's need in mode {mode}")
                value = values["mean_clock_ps"] - values["required_ps"]
            if slack is None or value < slack:
                slack = value
                worst = f"{instance}/{port}"
    return math.floor(slack - margin), slack, worst, bases


# Rewrite one constraint file with the measured minimum budgets
def write_sdc(template, pins, module, mode, margin, arrivals_names):
    try:
        lines = Path(template).read_text().splitlines(keepends=True)
    except OSError as error:
        raise BudgetError(f"cannot read {template}: {error.strerror}")
    port_sets = {}
    maxima = {}
    for line in lines:
        found = PORT_SET.match(line)
        if found:
            port_sets[found.group(1)] = patterns_of(found.group(2))
        found = DELAY_LINE.match(line)
        if found and found.group("bound") == "max":
            maxima[(found.group("side"), found.group("ports"))] = float(found.group("value"))

    rows = []
    out = [SDC_HEADER.format(template=template, arrivals=" and ".join(arrivals_names), margin=margin)]
    for number, line in enumerate(lines, start=1):
        found = DELAY_LINE.match(line)
        if not found or found.group("bound") != "min":
            out.append(line)
            continue
        where = f"{template} line {number}"
        if float(found.group("value")) != 0:
            raise BudgetError(f"{where}: the template's minimum is {found.group('value')}, not 0")
        expression = PORT_EXPRESSION.match(found.group("ports"))
        if not expression:
            raise BudgetError(f"{where}: cannot read the ports '{found.group('ports')}'")
        if expression.group(2):
            if expression.group(2) not in port_sets:
                raise BudgetError(f"{where}: ${expression.group(2)} is set by no get_ports line above")
            patterns = port_sets[expression.group(2)]
        else:
            patterns = patterns_of(expression.group(3))
        side = found.group("side")
        maximum = maxima.get((side, found.group("ports")))
        if maximum is None:
            raise BudgetError(f"{where}: no -max line for {found.group('ports')}")

        # Give each bus of the group a line of its own
        _, _, _, bases = group_budget(pins, module, mode, side, patterns, margin, where)
        for base in bases:
            budget, slack, worst, _ = group_budget(pins, module, mode, side, [base], margin, where)
            if side == "input" and budget > maximum:
                raise BudgetError(f"{where}: minimum {budget} ps of {base} over the maximum {maximum:g} ps")
            bus = any(port != base for _, port, _ in pins[(module, mode, side, base)])
            ports = f"[get_ports {{{base}[*]}}]" if bus else f"[get_ports {base}]"
            out.append(f"{found.group('head')}{budget} {ports}\n")
            rows.append({"side": side, "ports": [base], "bases": [base], "budget": budget, "slack": slack,
                         "worst": worst, "max": maximum})
    if not rows:
        raise BudgetError(f"{template}: no minimum delay line to budget")
    return "".join(out), rows


# Write the port section of a sign-off configuration
# One entry for each group of ports, named by its buses; the bound on the minimum is the larger of the two modes', on the
# maximum the smaller.
def toml_section(results):
    groups = {}
    for mode in MODES:
        for row in results[mode]:
            key = (row["side"], tuple(row["ports"]))
            entry = groups.setdefault(key, {"min": [], "max": [], "bases": row["bases"]})
            entry["min"].append(row["budget"])
            entry["max"].append(row["max"])
    text = [TOML_BEGIN + " from the measured arrivals; do not edit\n"]
    for (side, ports), entry in groups.items():
        names = ", ".join(f'"{base}"' for base in entry["bases"])
        key = "input_ns" if side == "input" else "output_ns"
        text.append(f"[[timing.port]]\nname = [{names}]\n{key} = [{max(entry['min']) / 1000:.3f}, "
                    f"{min(entry['max']) / 1000:.3f}]\n\n")
    text.append(TOML_END + "\n")
    return "".join(text)


def replace_section(path, section):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise BudgetError(f"cannot read {path}: {error.strerror}")
    begin = text.find(TOML_BEGIN)
    end = text.find(TOML_END)
    if begin < 0 or end < begin:
        raise BudgetError(f"{path}: no port budget section between '{TOML_BEGIN}' and '{TOML_END}'")
    end = text.index("\n", end) + 1
    return text[:begin] + section + text[end:]


# Write the table of the budgets document
def table(results_by_level, margin):
    lines = [".. Written by scripts/min_budgets.py from the measured arrivals; do not edit.\n\n"]
    for level, results in results_by_level.items():
        lines.append(f".. list-table:: ``{level}`` minimum budgets (ps), margin {margin} ps\n   :header-rows: 1\n\n")
        lines.append("   * - Ports\n     - Dir\n     - Earliest, func\n     - Earliest, shift\n     - ``func`` min\n"
                     "     - ``shift`` min\n     - Bit that binds\n")
        shift_rows = {(row["side"], tuple(row["ports"])): row for row in results["shift"]}
        for row in results["func"]:
            other = shift_rows[(row["side"], tuple(row["ports"]))]
            names = ", ".join(f"``{base}``" for base in row["bases"])
            lines.append(f"   * - {names}\n     - {'in' if row['side'] == 'input' else 'out'}\n"
                         f"     - {row['slack']:.1f}\n     - {other['slack']:.1f}\n     - {row['budget']}\n"
                         f"     - {other['budget']}\n     - ``{row['worst']}``\n")
        lines.append("\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the partitions' minimum port budgets from measured arrivals")
    parser.add_argument("--arrivals", action="append", required=True, help="arrivals table of one mode, fast corner")
    parser.add_argument("--templates", required=True, help="folder of the constraint files the budgets start from")
    parser.add_argument("--out", required=True, help="folder of the constraint files with the budgets")
    parser.add_argument("--configs", required=True, help="sign-off configuration of each level, LEVEL=PATH,...")
    parser.add_argument("--table", required=True, help="table of the budgets document")
    parser.add_argument("--margin", type=int, required=True)
    parser.add_argument("--check", action="store_true", help="compare with the files as they stand, and write nothing")
    options = parser.parse_args()

    try:
        if options.margin < LEAST_MARGIN_PS:
            raise BudgetError(f"a margin of {options.margin} ps is under the least of {LEAST_MARGIN_PS} ps")
        configs = dict(item.split("=", 1) for item in options.configs.split(","))
        if set(configs) != set(LEVELS):
            raise BudgetError(f"--configs must name {', '.join(LEVELS)}")
        pins = read_arrivals(options.arrivals)
        for mode in MODES:
            if not any(key[1] == mode for key in pins):
                raise BudgetError(f"no arrivals of mode {mode}")
        names = [Path(path).name for path in options.arrivals]

        outputs = {}
        results_by_level = {}
        for level in LEVELS:
            results = {}
            for mode in MODES:
                template = Path(options.templates) / f"{level}.{mode}.sdc"
                text, rows = write_sdc(template, pins, level, mode, options.margin, names)
                outputs[Path(options.out) / f"{level}.{mode}.sdc"] = text
                results[mode] = rows
                print(f"min_budgets: {level} {mode}: {len(rows)} groups, " +
                      ", ".join(f"{'/'.join(row['bases'][:2])}{'...' if len(row['bases']) > 2 else ''} {row['budget']}"
                                for row in rows))
            outputs[Path(configs[level])] = replace_section(configs[level], toml_section(results))
            results_by_level[level] = results
        outputs[Path(options.table)] = table(results_by_level, options.margin)
    except BudgetError as error:
        sys.exit(f"min_budgets: {error}")

    # Compare or write
    stale = []
    for path, text in outputs.items():
        if options.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path))
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"min_budgets: wrote {path}")
    if stale:
        sys.exit("min_budgets: these files differ from what the arrivals give: " + ", ".join(stale))
    if options.check:
        print(f"min_budgets: {len(outputs)} files agree with the arrivals")


if __name__ == "__main__":
    main()
