#!/usr/bin/env python3
# Worst endpoints by class
import re
import sys

CLASSES = [
    ("scan shift", re.compile(r"/SI\b|scan_")),
    ("partition inputs", re.compile(r"^(lane_number|captured|marker_entry|marker_phase|marker_offset|marker_seen|lane_locked)\[|\(input\)")),
    ("read loop", re.compile(r"^rd_data|^rd_addr|^rd_en|u_rd_ctrl|u_sram|read_addr|write_pointer|u_capture|capture|rd_")),
    ("crossbar", re.compile(r"u_xbar|^dsk_data|^dsk_am|u_out")),
    ("register port", re.compile(r"u_regs|u_counters|u_history|u_timestamp|^mgmt_|^hist_|^st_|^cfg_|^trig_|u_trigger")),
    ("marker search", re.compile(r"u_search|u_lock|u_lane_id|u_realign|spacing_less|u_fifo_wr|lane_word|u_round_timer|u_skew_stamp|u_skew_calc|^am_|^ev_")),
]


def classify(name):
    for label, pattern in CLASSES:
        if pattern.search(name):
            return label
    return None


def main(path):
    sections = []
    corner = None
    kind = None
    misses = []
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines:
        misses.append("empty report")
    for line in lines:
        text = line.strip()
        match = re.search(r"corner (\w+)$", text)
        if match:
            corner = match.group(1)
            continue
        if text.startswith("max_delay/setup"):
            kind = "setup " + text.split("group")[-1].strip()
            sections.append((corner, kind, []))
            continue
        if text.startswith("min_delay/hold"):
            kind = "hold " + text.split("group")[-1].strip()
            sections.append((corner, kind, []))
            continue
        match = re.match(r"^(\S+)(?: \((\S+)\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$", text)
        if match:
            if not sections:
                misses.append(f"endpoint before any section: {text}")
                continue
            name = match.group(1)
            label = classify(name + (f" ({match.group(2)})" if match.group(2) else ""))
            if label is None:
                misses.append(f"no class for endpoint {name}")
                continue
            sections[-1][2].append((name, float(match.group(5)), label))
            continue
        if text == "" or text.startswith(("Endpoint", "Delay", "---", "worst endpoints", "Required")) or ": " in text and "worst endpoints" in text:
            continue
        misses.append(f"unparsed line: {text}")
    for corner_name, kind_name, rows in sections:
        if corner_name is None:
            misses.append(f"{kind_name} section without a corner")
        if len(rows) == 0:
            misses.append(f"{corner_name} {kind_name} section without endpoints")
    if len(sections) < 4:
        misses.append(f"{len(sections)} sections, expected setup and hold at two corners")
    for corner_name, kind_name, rows in sections:
        print(f"endpoints: {corner_name} {kind_name}: {len(rows)} endpoints, worst {min(r[1] for r in rows) if rows else 'none'} ps")
        counts = {}
        for name, slack, label in rows:
            counts.setdefault(label, []).append(slack)
        for label, slacks in sorted(counts.items(), key=lambda item: min(item[1])):
            print(f"endpoints:   {label:16s} {len(slacks):2d}  worst {min(slacks):7.1f} ps")
    for miss in misses:
        print(f"endpoints: miss: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: endpoint_classes.py REPORT")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
