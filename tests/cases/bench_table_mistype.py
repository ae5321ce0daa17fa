#!/usr/bin/env python3
# Marker table with one mistyped byte
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy the bench package with one byte of one marker table row changed.")
parser.add_argument("--row", type=int, required=True, help="PCS lane whose row is mistyped")
parser.add_argument("--byte", type=int, default=13, help="byte of the row, in line order (13 is UM4)")
parser.add_argument("--in", dest="source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.source).read()
start = text.find("MARKER_TABLE [16][MARKER_BYTES] = '{")
if start < 0:
    sys.exit("bench_table_mistype: no MARKER_TABLE in " + args.source)

# find the row and flip the lowest bit of the chosen byte
rows = list(re.finditer(r"'\{((?:8'h[0-9A-Fa-f]{2}, ){14}8'h[0-9A-Fa-f]{2})\}", text[start:]))
if len(rows) != 16:
    sys.exit(f"bench_table_mistype: found {len(rows)} table rows, not 16")
row = rows[args.row]
values = row.group(1).split(", ")
old = int(values[args.byte][3:], 16)
values[args.byte] = f"8'h{old ^ 1:02X}"
begin = start + row.start(1)
end = start + row.end(1)
text = text[:begin] + ", ".join(values) + text[end:]

open(args.out, "w").write(text)
print(f"bench_table_mistype: row {args.row} byte {args.byte} changed from {old:02X} to {old ^ 1:02X} in {args.out}")
