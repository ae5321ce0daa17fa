# Skew partition, scan shift mode

# Block clock at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Hold scan shift and test mode on, because this mode times the chains as the tester shifts them.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# History SRAMs
# The macro comes with a typical view only. Derate its late delay by 10%, and its early delay to 0.70, under the
# FF-to-typical ratio of the kit's own flip-flop clock-to-output (DFFHQNx1_ASAP7_75t_R: 0.720 rising, 0.710 falling),
# so that hold never rests on the typical view.
set_timing_derate -early 0.70 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
# Give functional ports their functional budgets, which the slow shift clock meets with room to spare.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# FIFO read port
set read_request [get_ports {rd_addr* rd_en*}]
set_output_delay {*}$outside -max 691 $read_request
set_output_delay {*}$outside -min 0 $read_request
set_input_delay {*}$outside -max 510 [get_ports rd_data*]
set_input_delay {*}$outside -min 0 [get_ports rd_data*]

# Marker events
set markers [get_ports {am_seen* am_entry* am_phase* am_offset* am_lock* am_lane*}]
set_input_delay {*}$outside -max 450 $markers
set_input_delay {*}$outside -min 0 $markers

# Round phase to the lane partitions
set_output_delay {*}$outside -max 691 [get_ports am_round_phase*]
set_output_delay {*}$outside -min 0 [get_ports am_round_phase*]

# Reset, timestamp, configuration and history requests from the top
set top_inputs [get_ports {rst_n ts_count* cfg_* hist_rd_req hist_rd_addr*}]
set_input_delay {*}$outside -max 500 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# Status and history answers to the top
set top_outputs [get_ports {st_* hist_rd_valid hist_rd_data*}]
set_output_delay {*}$outside -max 641 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Deskewed data and trigger at the top's east pins
set east [get_ports {dsk_* trig_*}]
set_output_delay {*}$outside -max 520 $east
set_output_delay {*}$outside -min 0 $east

# Scan ports
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
