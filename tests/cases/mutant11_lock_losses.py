#!/usr/bin/env python3
# RTL copy with the top's mutant 11
import argparse
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser(
    description="Copy the RTL with bit 9 of SerDes lane 9's LOCK_LOSSES counter stuck at 1 in its increment.")
parser.add_argument("--rtl", required=True, help="folder of the RTL to copy")
parser.add_argument("--out", required=True, help="folder for the changed copy")
args = parser.parse_args()

source = pathlib.Path(args.rtl)
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for path in source.glob("*.sv"):
    shutil.copy(path, out / path.name)


def change(name, old, new):
    path = out / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"mutant11_lock_losses: {name} holds '{old.strip()}' {text.count(old)} times, not once")
    path.write_text(text.replace(old, new))


# the counter takes a bit that its increment holds at 1
change("dsk_event_counter.sv",
       "  parameter int WIDTH = 16\n",
       "  parameter int WIDTH = 16,\n  parameter int STUCK_BIT = -1\n")
change("dsk_event_counter.sv",
       "  localparam int BYTES = WIDTH / BYTE_BITS;\n",
       "  localparam int BYTES = WIDTH / BYTE_BITS;\n"
       "  localparam logic [WIDTH-1:0] STUCK = (STUCK_BIT < 0) ? '0 : WIDTH'(1) << STUCK_BIT;\n")
change("dsk_event_counter.sv",
       "<= count[b*BYTE_BITS +: BYTE_BITS] + 1'b1;",
       "<= (count[b*BYTE_BITS +: BYTE_BITS] + 1'b1) | STUCK[b*BYTE_BITS +: BYTE_BITS];")

# only SerDes lane 9's lock-loss counter has it
change("dsk_counters.sv",
       "dsk_event_counter #(.WIDTH(EVENT_COUNT_BITS)) u_losses (",
       "dsk_event_counter #(.WIDTH(EVENT_COUNT_BITS), .STUCK_BIT(i == 9 ? 9 : -1)) u_losses (")

print(f"mutant11_lock_losses: {out} holds the RTL with mutant 11")
