# Skew partition sign-off of release 1.4
include = "signoff/dsk_skew.limits.toml"
design = "build/1v4/designs/dsk_skew_1v4.json"

[files]
synth = "build/1v4/dsk_skew/synth.v"
def = "build/1v4/dsk_skew/6_final.def"
gds = "build/1v4/dsk_skew/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1v3/dsk_skew.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1v3/dsk_skew.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco4/tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Port budgets, written by scripts/min_budgets.py from the measured arrivals; do not edit
[[timing.port]]
name = ["rd_addr"]
output_ns = [-0.016, 0.691]

[[timing.port]]
name = ["rd_en"]
output_ns = [-0.016, 0.691]

[[timing.port]]
name = ["rd_data"]
input_ns = [0.066, 0.510]

[[timing.port]]
name = ["am_entry"]
input_ns = [0.009, 0.450]

[[timing.port]]
name = ["am_lane"]
input_ns = [0.013, 0.450]

[[timing.port]]
name = ["am_lane_valid"]
input_ns = [0.022, 0.450]

[[timing.port]]
name = ["am_lock"]
input_ns = [0.027, 0.450]

[[timing.port]]
name = ["am_offset"]
input_ns = [0.026, 0.450]

[[timing.port]]
name = ["am_phase"]
input_ns = [0.008, 0.450]

[[timing.port]]
name = ["am_seen"]
input_ns = [0.008, 0.450]

[[timing.port]]
name = ["am_round_phase"]
output_ns = [-0.005, 0.691]

[[timing.port]]
name = ["cfg_skew_window"]
input_ns = [0.011, 0.500]

[[timing.port]]
name = ["cfg_spacing"]
input_ns = [0.006, 0.500]

[[timing.port]]
name = ["cfg_trig_arm"]
input_ns = [0.002, 0.500]

[[timing.port]]
name = ["cfg_trig_enable"]
input_ns = [0.007, 0.500]

[[timing.port]]
name = ["cfg_trig_post"]
input_ns = [-0.001, 0.500]

[[timing.port]]
name = ["hist_rd_addr"]
input_ns = [0.002, 0.500]

[[timing.port]]
name = ["hist_rd_req"]
input_ns = [0.019, 0.500]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.083, 0.500]

[[timing.port]]
name = ["ts_count"]
input_ns = [0.005, 0.500]

[[timing.port]]
name = ["hist_rd_data"]
output_ns = [-0.002, 0.641]

[[timing.port]]
name = ["hist_rd_valid"]
output_ns = [0.004, 0.641]

[[timing.port]]
name = ["st_deskewed"]
output_ns = [0.010, 0.641]

[[timing.port]]
name = ["st_hist_stopped"]
output_ns = [0.023, 0.641]

[[timing.port]]
name = ["st_hist_trig_ptr"]
output_ns = [-0.004, 0.641]

[[timing.port]]
name = ["st_hist_wr_ptr"]
output_ns = [0.007, 0.641]

[[timing.port]]
name = ["st_round_phase"]
output_ns = [0.005, 0.641]

[[timing.port]]
name = ["st_trig_armed"]
output_ns = [0.009, 0.641]

[[timing.port]]
name = ["st_trig_cause"]
output_ns = [0.013, 0.641]

[[timing.port]]
name = ["st_trig_fired"]
output_ns = [0.009, 0.641]

[[timing.port]]
name = ["dsk_am"]
output_ns = [-0.007, 0.520]

[[timing.port]]
name = ["dsk_am_offset"]
output_ns = [-0.007, 0.520]

[[timing.port]]
name = ["dsk_data"]
output_ns = [-0.007, 0.520]

[[timing.port]]
name = ["dsk_valid"]
output_ns = [-0.007, 0.520]

[[timing.port]]
name = ["trig_cause"]
output_ns = [-0.007, 0.520]

[[timing.port]]
name = ["trig_fire"]
output_ns = [-0.007, 0.520]

[[timing.port]]
name = ["scan_in"]
input_ns = [-0.030, 0.500]

[[timing.port]]
name = ["scan_out"]
output_ns = [-0.007, 0.641]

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
