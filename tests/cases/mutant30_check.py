# Checker around the mutant 30 miter

import re
import sys

# Read the miter's ports
header, out = sys.argv[1], sys.argv[2]
text = open(header).read()
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\\\S+|\w+)\s*;", text, re.M)
inputs = [(w or "", n) for d, w, n in ports if d == "input"]
outputs = [(w or "", n) for d, w, n in ports if d == "output" and n.lstrip("\\").startswith("gold_")]

# Sort the compared outputs into the partition's ports and SRAM pins, and its flops
real = {"scan_out", "rd_data", "am_seen", "am_entry", "am_phase", "am_offset", "am_lock", "am_lane", "am_lane_valid",
        "ev_marker", "ev_miss", "ev_lock_loss", "ev_lane_err"}
lines = ["// Miter of the original and the mutated lane partition, outputs and state compared from reset",
         "module mutant30_check (" + ", ".join(n.lstrip("\\").replace("in_", "", 1) if n.startswith("in_") else "sram_" + str(i)
                                              for i, (w, n) in enumerate(inputs)) + ");"]
names = []
for i, (w, n) in enumerate(inputs):
    name = n[3:] if n.startswith("in_") else f"sram_{i}"
    names.append(name)
    lines.append(f"  input {w} {name};")
watched = []
for w, n in outputs:
    base = n.lstrip("\\")[5:]
    gold = "\\gold_" + base + " "
    gate = "\\gate_" + base + " "
    wire_gold = f"gold_{len(watched)}"
    wire_gate = f"gate_{len(watched)}"
    lines.append(f"  wire {w} {wire_gold};")
    lines.append(f"  wire {w} {wire_gate};")
    kind = "port" if base in real or ".u_sram.u_ram." in base else "state"
    watched.append((gold, gate, wire_gold, wire_gate, kind))
lines.append("  wire trigger;")
conns = [f"    .{n}{' ' if n.startswith(chr(92)) else ''}({names[i]})" for i, (w, n) in enumerate(inputs)]
conns += [f"    .{g}({wg})" for g, _, wg, _, _ in watched] + [f"    .{t}({wt})" for _, t, _, wt, _ in watched]
conns.append("    .trigger(trigger)")
lines.append("  miter u_miter (\n" + ",\n".join(conns) + "\n  );")

# Assert the ports from cycle 3 and every flop after seven cycles out of reset
port_terms = [f"({wg} != {wt})" for _, _, wg, wt, k in watched if k == "port"]
lines.append("  wire port_differ = " + " | ".join(port_terms) + ";")
lines += [
    "  reg [4:0] frame = 5'd0;",
    "  reg [3:0] quiet = 4'd0;",
    "  always @(posedge clk) begin",
    "    if (frame != 5'd31) frame <= frame + 5'd1;",
    "    quiet <= !rst_n ? 4'd0 : (quiet == 4'd15 ? quiet : quiet + 4'd1);",
    "  end",
    "  always @* begin",
    "    if (frame == 5'd0) assume (!rst_n);",
    "    if (frame >= 5'd3) assert (!port_differ);",
    "    if (frame >= 5'd3 && quiet >= 4'd7) assert (!trigger);",
    "  end",
    "endmodule",
]
open(out, "w").write("\n".join(lines) + "\n")
print(f"mutant30: {len(inputs)} inputs, {sum(1 for x in watched if x[4]=='port')} port outputs, {sum(1 for x in watched if x[4]=='state')} state outputs")
