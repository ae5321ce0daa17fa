# RTL copy with one control flop left out of its reset

import argparse
import glob
import os
import re
import shutil
import sys

MODULE = "dsk_trigger.sv"
RESET_LINE = re.compile(r"^\s*trig_cause <= '0;\n", re.M)


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL and take trig_cause out of its reset")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Copy every RTL file
    os.makedirs(args.out, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
    if not sources:
        sys.exit(f"xreset_drop_reset: no RTL in {args.rtl}")
    for source in sources:
        shutil.copy(source, args.out)
    print(f"xreset_drop_reset: {len(sources)} RTL files copied to {args.out}")

    # Drop the reset assignment of trig_cause
    path = os.path.join(args.out, MODULE)
    with open(path) as handle:
        text = handle.read()
    text, count = RESET_LINE.subn("", text)
    if count != 1:
        sys.exit(f"xreset_drop_reset: {count} reset assignments of trig_cause in {path}, expected 1")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"xreset_drop_reset: trig_cause left out of the reset in {path}")


if __name__ == "__main__":
    main()
