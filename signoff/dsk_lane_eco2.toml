# Lane partition sign-off after the step grace change
include = "signoff/dsk_lane.limits.toml"
design = "build/eco2/designs/dsk_lane_eco2.json"

[files]
synth = "build/dsk_lane_eco2/synth.v"
def = "build/dsk_lane_eco2/6_final.def"
gds = "build/dsk_lane_eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsk_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsk_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco2/tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# The change is made on the layout of the parity change
# Names from build/dsk_lane_eco2/reports/eco_changes.txt and the frozen check's placement list. Flops are matched with *
# in place of their brackets.
[frozen]
start = "build/dsk_lane_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
          # gates of the replaced cones
          "_15392_", "_15393_", "_15394_", "_15395_", "_15396_", "_15399_", "_15401_", "_15402_", "_15403_",
          "_15404_", "_15406_", "_15407_", "_15409_", "_15411_", "_15412_", "_15413_", "_15414_", "_15415_",
          "_15416_", "_15417_", "_15418_", "_15419_", "_15420_", "_15421_", "_15422_", "_15424_", "_15425_",
          "_15426_", "_15427_", "_15428_", "_15429_", "_15430_", "_15431_", "_15432_", "_15433_", "_15434_",
          "_15435_", "_15436_", "_15437_", "_15438_", "_15439_", "_15440_", "_15441_", "_15442_", "_15443_",
          "_15444_", "_15445_", "_15446_", "_15447_", "_15448_", "_15449_", "_15450_", "_15451_", "_15452_",
          "_15453_", "_15454_", "_15455_", "_15456_", "_15457_", "_15458_", "_15459_", "_15460_", "_15461_",
          "_15462_", "_15463_", "_15464_", "_15465_", "_15466_", "_15467_", "_15468_", "_15469_", "_15470_",
          "_15471_", "_15472_", "_15473_", "_15474_", "_15592_", "_15593_", "_15595_", "_15597_", "_15598_",
          "_15599_", "_15600_", "_15601_", "_15603_", "_15604_", "_15605_", "_15606_", "_15607_", "_15608_",
          "_15609_", "_15612_", "_15613_", "_15614_", "_15615_", "_15616_", "_15617_", "_15618_", "_15619_",
          "_15620_", "_15621_", "_15622_", "_15623_", "_15624_", "_15625_", "_15626_", "_15627_", "_15628_",
          "_15630_", "_15631_", "_15632_", "_15633_", "_15634_", "_15635_", "_15636_", "_15637_", "_15638_",
          "_15639_", "_15640_", "_15641_", "_15642_", "_15643_", "_15644_", "_15645_", "_15646_", "_15647_",
          "_15648_", "_15649_", "_15650_", "_15651_", "_15652_", "_15653_", "_15654_", "_15655_", "_15656_",
          "_15657_", "_15658_", "_15659_", "_15660_", "_15661_", "_15662_", "_15788_", "_15789_", "_15791_",
          "_15794_", "_15795_", "_15797_", "_15798_", "_15799_", "_15800_", "_15801_", "_15802_", "_15803_",
          "_15804_", "_15807_", "_15808_", "_15809_", "_15810_", "_15811_", "_15812_", "_15813_", "_15814_",
          "_15815_", "_15816_", "_15817_", "_15818_", "_15819_", "_15820_", "_15821_", "_15822_", "_15823_",
          "_15824_", "_15825_", "_15826_", "_15827_", "_15829_", "_15830_", "_15831_", "_15832_", "_15846_",
          "_15847_", "_15848_", "_15849_", "_15850_", "_15851_", "_15852_", "_15853_", "_15854_", "_15855_",
          "_15856_", "_15857_", "_15858_", "_15859_", "_15860_", "_15861_", "_15862_", "_15863_", "_15864_",
          "_15865_", "_15866_", "_15867_", "_15868_", "_15869_", "_15870_", "_15994_", "_15995_", "_15997_",
          "_16127_", "_16129_", "_16130_", "_16131_", "_16132_", "_16133_", "_16134_", "_16135_", "_16136_",
          "_16139_", "_16140_", "_16141_", "_16142_", "_16143_", "_16144_", "_16145_", "_16146_", "_16147_",
          "_16148_", "_16149_", "_16150_", "_16151_", "_16152_", "_16153_", "_16154_", "_16155_", "_16156_",
          "_16157_", "_16158_", "_16159_", "_16160_", "_16161_", "_16162_", "_16163_", "_16164_", "_16165_",
          "_16166_", "_16167_", "_16168_", "_16169_", "_16170_", "_16171_", "_16172_", "_16173_", "_16174_",
          "_16176_", "_16177_", "_16178_", "_16179_", "_16180_", "_16181_", "_16182_", "_16183_", "_16184_",
          "_16185_", "_16186_", "_16187_", "_16188_", "_16189_", "_16190_", "_16191_", "_18187_", "_18188_",
          "_18189_", "_18190_", "_18191_", "_18192_", "_18193_", "_18194_", "_18195_", "_18196_", "rebuffer294",
          "rebuffer1241", "rebuffer1244", "rebuffer1285",
          # flops placed again
          "g_lane*1*.u_fifo_wr.parity_error*", "g_lane*2*.u_fifo_wr.parity_error*", "g_lane*3*.u_fifo_wr.parity_error*"]
reason = "The step grace term changes the next realign offset and start of every lane and the am_seen register of every lane's FIFO write. Their fan-in cones are copied in from the new netlist, and the 282 gates of the old cones are removed. The parity change's nine flops are swapped to their scan twins and stitched into the chains, and three of them, parity_error of lanes 1 to 3, are placed again because the twin is wider. No flop is added, so the clock tree is unchanged."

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
