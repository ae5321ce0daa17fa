#!/usr/bin/env python3
# Unique marker distance check
import re
import sys

# Read UM0 to UM5 of each lane from the package
text = open(sys.argv[1]).read()
table = text[text.index("UNIQUE_BYTES"):]
table = table[:table.index("};")]
rows = re.findall(r"'\{([^{}]*)\}", table)
patterns = [[int(x, 16) for x in re.findall(r"8'h([0-9A-Fa-f]{2})", r)] for r in rows]
print(f"check: {len(patterns)} lanes read")
if len(patterns) != 16 or any(len(p) != 6 for p in patterns):
    print("check: FAIL, table is not 16 lanes of 6 bytes")
    sys.exit(1)

# Count differing nibbles of every pair
def nibbles(p):
    return [(b >> s) & 15 for b in p for s in (0, 4)]

worst = 12
for a in range(16):
    for b in range(a + 1, 16):
        d = sum(x != y for x, y in zip(nibbles(patterns[a]), nibbles(patterns[b])))
        if d < worst:
            worst = d
            pair = (a, b)
print(f"check: smallest distance {worst} nibbles, lanes {pair[0]} and {pair[1]}")

# Require room for 3 nibble errors on each side
if worst < 8:
    print("check: FAIL, two lanes differ in fewer than 8 nibbles")
    sys.exit(1)
print("check: PASS")
