# Lane partition, functional mode

# Block clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Hold scan shift and test mode off, because this mode times the functional paths only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# FIFO SRAMs
# The macro comes with a typical view only. Derate its late delay by 10%, and its early delay to 0.70, under the
# FF-to-typical ratio of the kit's own flip-flop clock-to-output (DFFHQNx1_ASAP7_75t_R: 0.720 rising, 0.710 falling),
# so that hold never rests on the typical view.
set_timing_derate -early 0.70 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SerDes lanes
set_input_delay {*}$outside -max 425 [get_ports rx_data*]
set_input_delay {*}$outside -min 0 [get_ports rx_data*]

# Reset and configuration from the top
set top_inputs [get_ports {rst_n cfg_spacing*}]
set_input_delay {*}$outside -max 500 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# Round phase from the skew partition
set_input_delay {*}$outside -max 500 [get_ports am_round_phase*]
set_input_delay {*}$outside -min 0 [get_ports am_round_phase*]

# FIFO read port
set read_request [get_ports {rd_addr* rd_en*}]
set_input_delay {*}$outside -max 400 $read_request
set_input_delay {*}$outside -min 0 $read_request
set_output_delay {*}$outside -max 581 [get_ports rd_data*]
set_output_delay {*}$outside -min 0 [get_ports rd_data*]

# Marker events
set markers [get_ports {am_seen* am_entry* am_phase* am_offset* am_lock* am_lane*}]
set_output_delay {*}$outside -max 641 $markers
set_output_delay {*}$outside -min 0 $markers

# Counter events
set counters [get_ports {ev_marker* ev_miss* ev_lock_loss* ev_lane_err*}]
set_output_delay {*}$outside -max 641 $counters
set_output_delay {*}$outside -min 0 $counters

# Scan ports
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 641 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
