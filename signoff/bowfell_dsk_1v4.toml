# Top-level sign-off of release 1.4
include = "signoff/bowfell_dsk.limits.toml"
design = "eco/design_eco4.json"

[files]
synth = "build/1v4/bowfell_dsk/synth.v"
def = "build/1v4/bowfell_dsk/6_final.def"
gds = "build/1v4/bowfell_dsk/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bowfell_dsk.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bowfell_dsk.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco4/tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco4/tb/fakeram_256x128.sv"]

[[macro]]
name = "dsk_lane"
lef = "build/1v4/dsk_lane/views/dsk_lane.lef"
gds = "build/1v4/dsk_lane/6_final.gds"
lib = { slow = "build/1v4/dsk_lane/views/dsk_lane_slow.lib", typical = "build/1v4/dsk_lane/views/dsk_lane_typical.lib", fast = "build/1v4/dsk_lane/views/dsk_lane_fast.lib" }
report = "build/signoff/dsk_lane_1v4/report.json"

[[macro]]
name = "dsk_skew"
lef = "build/1v4/dsk_skew/views/dsk_skew.lef"
gds = "build/1v4/dsk_skew/6_final.gds"
lib = { slow = "build/1v4/dsk_skew/views/dsk_skew_slow.lib", typical = "build/1v4/dsk_skew/views/dsk_skew_typical.lib", fast = "build/1v4/dsk_skew/views/dsk_skew_fast.lib" }
report = "build/signoff/dsk_skew_1v4/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset is released through a two-stage synchronizer in its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_clk_alive.toggle", "u_regs.u_xfer.ack", "u_regs.u_xfer.req", "u_regs.block_ready"]
reason = "register-port handshake, clock-alive toggle and block-ready flag, each through a two-stage dsk_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_xfer.hold_we", "u_regs.u_xfer.hold_wdata", "u_regs.u_xfer.hold_addr"]
to = ["u_regs.u_xfer.block_we", "u_regs.u_xfer.block_wdata", "u_regs.u_xfer.block_addr"]
reason = "held access, captured in clk by a clock gate that opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_word"]
to = ["u_regs.mgmt_rdata"]
reason = "read word held until the next access, taken in mgmt_clk when the synchronized acknowledge arrives"

[[allow]]
what = "unread_input"
names = ["mgmt_wdata[22]", "mgmt_wdata[23]", "mgmt_wdata[24]", "mgmt_wdata[25]", "mgmt_wdata[26]",
         "mgmt_wdata[27]", "mgmt_wdata[28]", "mgmt_wdata[29]", "mgmt_wdata[30]", "mgmt_wdata[31]"]
reason = "no writable register field reaches above bit 21 (AM_SPACING is the widest), so the held write data drops bits 31 to 22"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Scan ports in both modes, and every port in shift mode
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["rx_data"]
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["dsk_*", "trig_*"]
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["mgmt_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Each of the 64 injected FIFO bit errors is counted once, and the same traffic without them counts none
[[goal]]
figure = "bench_parity_errors_counted"
min = 64
max = 64

[[goal]]
figure = "bench_parity_errors_clean"
max = 0

[[goal]]
figure = "bench_parity_output_gaps"
max = 0

[[goal]]
figure = "bench_parity_latency_cycles"
max = 13

# A lane at the place that fits no realign offset locks once and keeps its lock, and the trigger and output see no loss
[[goal]]
figure = "bench_no_fit_losses"
max = 0

[[goal]]
figure = "bench_no_fit_misphase"
max = 0

[[goal]]
figure = "bench_no_fit_fires"
max = 0

[[goal]]
figure = "bench_no_fit_valid_falls"
max = 0

# The area and power recovery keeps the top's power under that of release 1.1 (126.44 mW)
[[goal]]
figure = "power_mw"
max = 125.4
