# Written by scripts/min_budgets.py from constraints/1v3/base/dsk_skew.func.sdc and arrivals_fast_func.csv and arrivals_fast_shift.csv, margin 15 ps; do not edit
# Skew partition, functional mode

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# FIFO read port
set read_request [get_ports {rd_addr* rd_en*}]
set_output_delay {*}$outside -max 691 $read_request
set_output_delay {*}$outside -min -16 [get_ports {rd_addr[*]}]
set_output_delay {*}$outside -min -16 [get_ports {rd_en[*]}]
set_input_delay {*}$outside -max 510 [get_ports rd_data*]
set_input_delay {*}$outside -min 66 [get_ports {rd_data[*]}]

# Marker events
set markers [get_ports {am_seen* am_entry* am_phase* am_offset* am_lock* am_lane*}]
set_input_delay {*}$outside -max 450 $markers
set_input_delay {*}$outside -min 9 [get_ports {am_entry[*]}]
set_input_delay {*}$outside -min 13 [get_ports {am_lane[*]}]
set_input_delay {*}$outside -min 22 [get_ports {am_lane_valid[*]}]
set_input_delay {*}$outside -min 27 [get_ports {am_lock[*]}]
set_input_delay {*}$outside -min 26 [get_ports {am_offset[*]}]
set_input_delay {*}$outside -min 8 [get_ports {am_phase[*]}]
set_input_delay {*}$outside -min 8 [get_ports {am_seen[*]}]

# Round phase to the lane partitions
set_output_delay {*}$outside -max 691 [get_ports am_round_phase*]
set_output_delay {*}$outside -min -5 [get_ports {am_round_phase[*]}]

# Reset, timestamp, configuration and history requests from the top
set top_inputs [get_ports {rst_n ts_count* cfg_* hist_rd_req hist_rd_addr*}]
set_input_delay {*}$outside -max 500 $top_inputs
set_input_delay {*}$outside -min 11 [get_ports {cfg_skew_window[*]}]
set_input_delay {*}$outside -min 6 [get_ports {cfg_spacing[*]}]
set_input_delay {*}$outside -min 2 [get_ports cfg_trig_arm]
set_input_delay {*}$outside -min 7 [get_ports {cfg_trig_enable[*]}]
set_input_delay {*}$outside -min -1 [get_ports {cfg_trig_post[*]}]
set_input_delay {*}$outside -min 2 [get_ports {hist_rd_addr[*]}]
set_input_delay {*}$outside -min 19 [get_ports hist_rd_req]
set_input_delay {*}$outside -min 83 [get_ports rst_n]
set_input_delay {*}$outside -min 5 [get_ports {ts_count[*]}]

# Status and history answers to the top
set top_outputs [get_ports {st_* hist_rd_valid hist_rd_data*}]
set_output_delay {*}$outside -max 641 $top_outputs
set_output_delay {*}$outside -min -2 [get_ports {hist_rd_data[*]}]
set_output_delay {*}$outside -min 4 [get_ports hist_rd_valid]
set_output_delay {*}$outside -min 10 [get_ports st_deskewed]
set_output_delay {*}$outside -min 23 [get_ports st_hist_stopped]
set_output_delay {*}$outside -min -4 [get_ports {st_hist_trig_ptr[*]}]
set_output_delay {*}$outside -min 7 [get_ports {st_hist_wr_ptr[*]}]
set_output_delay {*}$outside -min 5 [get_ports {st_round_phase[*]}]
set_output_delay {*}$outside -min 9 [get_ports st_trig_armed]
set_output_delay {*}$outside -min 13 [get_ports {st_trig_cause[*]}]
set_output_delay {*}$outside -min 9 [get_ports st_trig_fired]

# Deskewed data and trigger at the top's east pins
set east [get_ports {dsk_* trig_*}]
set_output_delay {*}$outside -max 520 $east
set_output_delay {*}$outside -min -7 [get_ports dsk_am]
set_output_delay {*}$outside -min -7 [get_ports {dsk_am_offset[*]}]
set_output_delay {*}$outside -min -7 [get_ports {dsk_data[*]}]
set_output_delay {*}$outside -min -7 [get_ports dsk_valid]
set_output_delay {*}$outside -min -7 [get_ports {trig_cause[*]}]
set_output_delay {*}$outside -min -7 [get_ports trig_fire]

# Scan ports
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min -30 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 641 [get_ports scan_out*]
set_output_delay {*}$outside -min -7 [get_ports {scan_out[*]}]
