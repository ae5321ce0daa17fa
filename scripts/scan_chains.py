# Expected scan chains of the top

import argparse
import os
import re
import sys

CHAINS = 23
LANE_COPIES = 4
LANE_CHAINS = 4
SKEW_FIRST = 16
TOP_CHAINS = {20: "clk", 21: "clk", 22: "mgmt_clk"}
LINE = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)$")


def read_chains(path):
    """Read one level's chain list into a map of chain number to (clock, flops)."""
    if not os.path.isfile(path):
        sys.exit(f"scan_chains: MISS no chain list {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"scan_chains: MISS line {number} of {path} not understood: {line}")
            chain = int(match.group(1))
            if chain in chains:
                sys.exit(f"scan_chains: MISS chain {chain} listed twice in {path}")
            chains[chain] = (match.group(2), int(match.group(3)))
    print(f"scan_chains: {path} lists {len(chains)} chains")
    return chains


def expect(chains, numbers, path):
    """Stop unless the list holds exactly the chains named."""
    if sorted(chains) != sorted(numbers):
        sys.exit(f"scan_chains: MISS {path} lists chains {sorted(chains)}, expected {sorted(numbers)}")


def main():
    parser = argparse.ArgumentParser(description="Write the expected length and polarity of every top scan chain")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    parser.add_argument("--table", required=True, help="text table to write")
    args = parser.parse_args()

    # Read the three chain lists
    lane_path = os.path.join(args.build, "dsk_lane", "4_scan_chains.txt")
    skew_path = os.path.join(args.build, "dsk_skew", "4_scan_chains.txt")
    top_path = os.path.join(args.build, "bowfell_dsk", "4_scan_chains.txt")
    lane = read_chains(lane_path)
    skew = read_chains(skew_path)
    top = read_chains(top_path)
    expect(lane, range(LANE_CHAINS), lane_path)
    expect(skew, range(LANE_CHAINS), skew_path)
    expect(top, TOP_CHAINS, top_path)

    # Number the chains as the top's ports do
    rows = {}
    for copy in range(LANE_COPIES):
        for local, (clock, flops) in lane.items():
            rows[LANE_CHAINS * copy + local] = (f"u_lane{copy}", local, clock, flops)
    for local, (clock, flops) in skew.items():
        rows[SKEW_FIRST + local] = ("u_skew", local, clock, flops)
    for chain, (clock, flops) in top.items():
        if clock != TOP_CHAINS[chain]:
            sys.exit(f"scan_chains: MISS top chain {chain} on {clock}, expected {TOP_CHAINS[chain]}")
        rows[chain] = ("top", chain, clock, flops)
    if sorted(rows) != list(range(CHAINS)):
        sys.exit(f"scan_chains: MISS chains {sorted(set(range(CHAINS)) - set(rows))} have no list")

    # Each scan flop drives the chain from its inverting output
    inverts = {chain: rows[chain][3] % 2 for chain in rows}

    # Write the include for the bench
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("// Expected scan chains, written by scripts/scan_chains.py from the chain lists of the layout\n")
        handle.write(f"localparam int CHAINS = {CHAINS};\n")
        handle.write("localparam int CHAIN_FLOPS [CHAINS] = '{" + ", ".join(str(rows[c][3]) for c in range(CHAINS)) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(inverts[c]) for c in range(CHAINS)) + "};\n")
        handle.write("localparam bit CHAIN_ON_MGMT [CHAINS] = '{"
                     + ", ".join("1" if rows[c][2] == "mgmt_clk" else "0" for c in range(CHAINS)) + "};\n")
        handle.write("localparam string CHAIN_PLACE [CHAINS] = '{"
                     + ", ".join(f'"{rows[c][0]} chain {rows[c][1]}"' for c in range(CHAINS)) + "};\n")

    # Write the table for the log
    with open(args.table, "w") as handle:
        handle.write("chain  place        local  clock     flops  inverted\n")
        for chain in range(CHAINS):
            place, local, clock, flops = rows[chain]
            handle.write(f"{chain:5d}  {place:11s}  {local:5d}  {clock:8s}  {flops:5d}  {'yes' if inverts[chain] else 'no'}\n")
    print(f"scan_chains: {CHAINS} chains, {sum(r[3] for r in rows.values())} flops, written to {args.out}")


if __name__ == "__main__":
    main()
