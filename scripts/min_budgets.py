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
def write_sdc(template, pins, module, mode, margin, arrivals_names, pair_budgets=None):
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
            if pair_budgets and base in pair_budgets:
                if side not in pair_budgets[base]:
                    raise BudgetError(f"{where}: {base} is an {side} here, but the arrivals show it the other way")
                budget, slack, worst = pair_budgets[base][side]
            else:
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


# Find each bus between the two partitions
# The two sides share the crossing's hold slack. The sender guarantees the midpoint between the receiver's need and its
# own earliest change, both at the sender's pin, and never more than that change less the margin. The receiver assumes
# the guarantee, moved earlier where its own earliest arrival falls before the sender's, as it does where the receiver's
# clock runs later than the sender's. Wire time, which can only add, is not counted. Each bus takes the earlier figures
# of the two modes, so that the sign-off tables compose as the constraints do.
def pair_figures(pins, pairs, margin):
    crossing = {base for (module, _, direction, base) in pins if direction == "output"} & \
        {base for (module, _, direction, base) in pins if direction == "input"}
    crossing = {base for base in crossing
                if {module for (module, _, direction, name) in pins if name == base and direction == "output"} !=
                {module for (module, _, direction, name) in pins if name == base and direction == "input"}}
    unlisted = sorted(crossing - set(pairs))
    if unlisted:
        raise BudgetError(f"--pairs leaves out {', '.join(unlisted)}, which the arrivals show between the partitions")
    figures = {}
    for bus in pairs:
        senders = sorted({module for (module, _, direction, base) in pins if base == bus and direction == "output"})
        receivers = sorted({module for (module, _, direction, base) in pins if base == bus and direction == "input"})
        if len(senders) != 1 or len(receivers) != 1 or senders == receivers:
            raise BudgetError(f"{bus}: measured as an output of {', '.join(senders) or 'no level'} and an input of "
                              f"{', '.join(receivers) or 'no level'}, not one of each")
        sender, receiver = senders[0], receivers[0]
        sent = []
        received = []
        needs = []
        for mode in MODES:
            sender_rows = pins.get((sender, mode, "output", bus), [])
            receiver_rows = pins.get((receiver, mode, "input", bus), [])
            if not sender_rows or not receiver_rows:
                raise BudgetError(f"{bus}: no measured {'output of ' + sender if not sender_rows else 'input of ' + receiver}"
                                  f" in mode {mode}")
            for rows, found in ((sender_rows, sent), (receiver_rows, received)):
                for instance, port, values in rows:
                    if values["arrival_ps"] is None:
                        raise BudgetError(f"{bus}: {instance}/{port} has no arrival in mode {mode}")
                    found.append((values["arrival_ps"] - values["mean_clock_ps"], f"{instance}/{port}"))
            needs += [values["required_ps"] - values["mean_clock_ps"] for _, _, values in sender_rows
                      if values["required_ps"] is not None]
        sender_earliest, sender_bit = min(sent)
        receiver_earliest, receiver_bit = min(received)
        if not needs:
            raise BudgetError(f"{bus}: no receiver's need measured at {sender}")
        guarantee = min(math.floor((sender_earliest + max(needs)) / 2), math.floor(sender_earliest - margin))
        assumption = min(guarantee, math.floor(guarantee + receiver_earliest - sender_earliest))
        figures[bus] = {"sender": sender, "receiver": receiver, "sender_earliest": sender_earliest,
                        "sender_bit": sender_bit, "receiver_earliest": receiver_earliest, "receiver_bit": receiver_bit,
                        "need": max(needs), "guarantee": guarantee, "assumption": assumption}
    return figures


def pair_budgets_of(figures, module):
    budgets = {}
    for bus, figure in figures.items():
        if figure["sender"] == module:
            budgets[bus] = {"output": (-figure["guarantee"], figure["sender_earliest"], figure["sender_bit"])}
        elif figure["receiver"] == module:
            budgets[bus] = {"input": (figure["assumption"], figure["receiver_earliest"], figure["receiver_bit"])}
    return budgets


# Check that every pair composes
# The receiver may assume no later a change than the sender guarantees, in each mode's constraints and in the sign-off
# tables, which bound the minimum by the larger of the two modes' figures.
def check_pairs(results_by_level, figures):
    problems = []
    for bus, figure in figures.items():
        sender, receiver = figure["sender"], figure["receiver"]
        outputs = []
        inputs = []
        for mode in MODES:
            sent = [row["budget"] for row in results_by_level[sender][mode]
                    if row["side"] == "output" and bus in row["bases"]]
            received = [row["budget"] for row in results_by_level[receiver][mode]
                        if row["side"] == "input" and bus in row["bases"]]
            if len(sent) != 1 or len(received) != 1:
                problems.append(f"{bus} in mode {mode}: {len(sent)} output lines in {sender}, {len(received)} input lines "
                                f"in {receiver}")
                continue
            outputs += sent
            inputs += received
            if received[0] > -sent[0]:
                problems.append(f"{bus} in mode {mode}: {sender} guarantees {-sent[0]} ps (output minimum {sent[0]}), "
                                f"{receiver} assumes {received[0]} ps")
        if outputs and inputs and max(inputs) > -max(outputs):
            problems.append(f"{bus} in the sign-off tables: {sender} guarantees {-max(outputs)} ps, {receiver} assumes "
                            f"{max(inputs)} ps")
    if problems:
        raise BudgetError("these pairs do not compose:\n  " + "\n  ".join(problems))


# Read the minimum lines of earlier constraints
def previous_minima(folder, module, mode):
    path = Path(folder) / f"{module}.{mode}.sdc"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise BudgetError(f"cannot read {path}: {error.strerror}")
    minima = {}
    for line in lines:
        found = DELAY_LINE.match(line)
        if found and found.group("bound") == "min":
            expression = PORT_EXPRESSION.match(found.group("ports"))
            if expression and expression.group(3):
                for pattern in patterns_of(expression.group(3)):
                    minima[(found.group("side"), re.sub(r"(\[\*\]|\*)$", "", pattern))] = int(float(found.group("value")))
    return minima


# Write the table of the pairs
def pair_table(figures, margin, previous):
    lines = [f".. list-table:: Minimum budgets between the partitions (ps), margin {margin} ps\n   :header-rows: 1\n\n",
             "   * - Bus\n     - From\n     - To\n     - Sender's earliest\n     - Receiver's earliest\n"
             "     - Receiver's need\n     - Guarantee\n     - Assumption\n"]
    if previous:
        label = previous[0]
        lines.append(f"     - {label} guarantee\n     - {label} assumption\n")
    lines.append("     - Bits that bind\n")
    for bus, figure in figures.items():
        lines.append(f"   * - ``{bus}``\n     - ``{figure['sender']}``\n     - ``{figure['receiver']}``\n"
                     f"     - {figure['sender_earliest']:.1f}\n     - {figure['receiver_earliest']:.1f}\n"
                     f"     - {figure['need']:.1f}\n     - {figure['guarantee']}\n     - {figure['assumption']}\n")
        if previous:
            minima = previous[1]
            sent = minima.get((figure["sender"], "output", bus))
            received = minima.get((figure["receiver"], "input", bus))
            if sent is None or received is None:
                raise BudgetError(f"{bus}: the earlier constraints have no minimum line for it")
            lines.append(f"     - {-sent}\n     - {received}\n")
        bits = f"``{figure['sender_bit']}``"
        if figure["assumption"] < figure["guarantee"]:
            bits += f", ``{figure['receiver_bit']}``"
        lines.append(f"     - {bits}\n")
    lines.append("\n")
    return "".join(lines)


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
def table(results_by_level, margin, pairs=(), head=""):
    lines = [".. Written by scripts/min_budgets.py from the measured arrivals; do not edit.\n\n", head]
    for level, results in results_by_level.items():
        title = "minimum budgets of the ports that face the top" if pairs else "minimum budgets"
        lines.append(f".. list-table:: ``{level}`` {title} (ps), margin {margin} ps\n   :header-rows: 1\n\n")
        lines.append("   * - Ports\n     - Dir\n     - Earliest, func\n     - Earliest, shift\n     - ``func`` min\n"
                     "     - ``shift`` min\n     - Bit that binds\n")
        shift_rows = {(row["side"], tuple(row["ports"])): row for row in results["shift"]}
        for row in results["func"]:
            if set(row["bases"]) & set(pairs):
                continue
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
    parser.add_argument("--pairs", help="buses between the partitions, BUS,...; each pair must compose")
    parser.add_argument("--split", choices=("other", "shared"), default="other",
                        help="a pair's budgets each from the other side's measurement (other), or sharing its slack (shared)")
    parser.add_argument("--previous", help="constraints of the release before, LABEL=FOLDER, for the pairs' table")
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
        pairs = options.pairs.split(",") if options.pairs else []
        if options.split == "shared" and not pairs:
            raise BudgetError("--split shared needs --pairs")
        figures = pair_figures(pins, pairs, options.margin) if pairs else {}

        outputs = {}
        results_by_level = {}
        for level in LEVELS:
            results = {}
            pair_budgets = pair_budgets_of(figures, level) if options.split == "shared" else None
            for mode in MODES:
                template = Path(options.templates) / f"{level}.{mode}.sdc"
                text, rows = write_sdc(template, pins, level, mode, options.margin, names, pair_budgets)
                outputs[Path(options.out) / f"{level}.{mode}.sdc"] = text
                results[mode] = rows
                print(f"min_budgets: {level} {mode}: {len(rows)} groups, " +
                      ", ".join(f"{'/'.join(row['bases'][:2])}{'...' if len(row['bases']) > 2 else ''} {row['budget']}"
                                for row in rows))
            outputs[Path(configs[level])] = replace_section(configs[level], toml_section(results))
            results_by_level[level] = results
        head = ""
        if pairs:
            check_pairs(results_by_level, figures)
            print(f"min_budgets: {len(figures)} pairs compose, " +
                  ", ".join(f"{bus} {figure['guarantee']}/{figure['assumption']}" for bus, figure in figures.items()))
            previous = None
            if options.previous:
                label, folder = options.previous.split("=", 1)
                minima = {}
                for level in LEVELS:
                    minima.update({(level,) + key: value for key, value in previous_minima(folder, level, "func").items()})
                previous = (label, minima)
            head = pair_table(figures, options.margin, previous)
        outputs[Path(options.table)] = table(results_by_level, options.margin, pairs, head)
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
