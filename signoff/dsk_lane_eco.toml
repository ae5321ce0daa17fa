# Lane partition sign-off after the FIFO parity change
include = "signoff/dsk_lane.limits.toml"
design = "build/eco/designs/dsk_lane_eco.json"

[files]
synth = "build/dsk_lane_eco/synth.v"
def = "build/dsk_lane_eco/6_final.def"
gds = "build/dsk_lane_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsk_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsk_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# The change is made on the signed-off layout
[frozen]
start = "build/dsk_lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*", "g_lane*.u_sram.u_ram_*", "_21536_", "_21541_", "_21542_", "_21543_", "_21544_",
          "fifo_filled*", "g_lane*.u_fifo_wr.read_checked*", "g_lane*.u_fifo_wr.parity_error*"]
reason = "The parity trees and registers take the spare cells at each memory's channel mouth, which get new names. The ties that held bit 51 of each memory and ev_lane_err low are gone, as are the buffers of ev_lane_err, which a new register drives through a new buffer. The new registers join the clock tree at its nearest leaves."

# Port budgets, the same in both modes
[[timing.port]]
name = ["rx_data"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["rd_addr", "rd_en"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rst_n", "cfg_spacing", "am_round_phase", "scan_in"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["rd_data"]
output_ns = [0.0, 0.581]

[[timing.port]]
name = ["am_seen", "am_entry", "am_phase", "am_offset", "am_lock", "am_lane", "am_lane_valid", "ev_*", "scan_out"]
output_ns = [0.0, 0.641]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Structure
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no test-mode logic of its own; the port keeps the scan interface alike at every level"

# Workload figures of the bench, with the partition in place in the top
[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "bench_output_gbps"
min = 425.0

[[goal]]
figure = "bench_output_gaps"
max = 0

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
