# Lane partition sign-off of release 1.4
include = "signoff/dsk_lane.limits.toml"
design = "build/1v4/designs/dsk_lane_1v4.json"

[files]
synth = "build/1v4/dsk_lane/synth.v"
def = "build/1v4/dsk_lane/6_final.def"
gds = "build/1v4/dsk_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1v3/dsk_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1v3/dsk_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco4/tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Port budgets, written by scripts/min_budgets.py from the measured arrivals; do not edit
[[timing.port]]
name = ["rx_data"]
input_ns = [-0.027, 0.425]

[[timing.port]]
name = ["cfg_spacing"]
input_ns = [0.041, 0.500]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.034, 0.500]

[[timing.port]]
name = ["am_round_phase"]
input_ns = [0.005, 0.500]

[[timing.port]]
name = ["rd_addr"]
input_ns = [0.016, 0.400]

[[timing.port]]
name = ["rd_en"]
input_ns = [0.016, 0.400]

[[timing.port]]
name = ["rd_data"]
output_ns = [-0.082, 0.581]

[[timing.port]]
name = ["am_entry"]
output_ns = [-0.023, 0.641]

[[timing.port]]
name = ["am_lane"]
output_ns = [-0.027, 0.641]

[[timing.port]]
name = ["am_lane_valid"]
output_ns = [-0.036, 0.641]

[[timing.port]]
name = ["am_lock"]
output_ns = [-0.042, 0.641]

[[timing.port]]
name = ["am_offset"]
output_ns = [-0.041, 0.641]

[[timing.port]]
name = ["am_phase"]
output_ns = [-0.023, 0.641]

[[timing.port]]
name = ["am_seen"]
output_ns = [-0.023, 0.641]

[[timing.port]]
name = ["ev_lane_err"]
output_ns = [-0.014, 0.641]

[[timing.port]]
name = ["ev_lock_loss"]
output_ns = [-0.019, 0.641]

[[timing.port]]
name = ["ev_marker"]
output_ns = [-0.012, 0.641]

[[timing.port]]
name = ["ev_miss"]
output_ns = [-0.018, 0.641]

[[timing.port]]
name = ["scan_in"]
input_ns = [-0.021, 0.500]

[[timing.port]]
name = ["scan_out"]
output_ns = [-0.001, 0.641]

# End of the port budgets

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
