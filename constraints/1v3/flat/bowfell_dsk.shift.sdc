# Bowfell-DSK top level for the flat timing of release 1.3, scan shift mode

# Block clock at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock at the tester's shift rate
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 28 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# Test controls
# Hold scan shift and test mode on, because this mode times the chains as the tester shifts them.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAM derates inside the partitions as their own constraints do, because the macros come with a typical view
# only. The early side takes the kit's own spread of a register's clock to output from typical to fast, x0.71.
set_timing_derate -early 0.70 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
# Give functional ports their functional budgets, which the slow shift clocks meet with room to spare.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_port [at_mean_arrival mgmt_clk]

# SerDes lanes
set_input_delay {*}$outside -max 375 [get_ports rx_data*]
set_input_delay {*}$outside -min 0 [get_ports rx_data*]

# Deskewed data and trigger
set east [get_ports {dsk_* trig_*}]
set_output_delay {*}$outside -max 470 $east
set_output_delay {*}$outside -min 0 $east

# Register port
set requests [get_ports {mgmt_req mgmt_we mgmt_addr* mgmt_wdata*}]
set_input_delay {*}$register_port -max 4500 $requests
set_input_delay {*}$register_port -min 0 $requests
set answers [get_ports {mgmt_ack mgmt_rdata*}]
set_output_delay {*}$register_port -max 4500 $answers
set_output_delay {*}$register_port -min 0 $answers

# Scan ports of the block-clock chains
set block_scan_in {}
set block_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend block_scan_in "scan_in\[$chain\]"
  lappend block_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 2000 [get_ports $block_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $block_scan_in]
set_output_delay {*}$outside -max 2000 [get_ports $block_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $block_scan_out]

# Scan ports of the register-port chain
set_input_delay {*}$register_port -max 2000 [get_ports {scan_in[22]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$register_port -max 2000 [get_ports {scan_out[22]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[22]}]

# Asynchronous resets
# Bound the raw block reset to one block-clock period on its way to its synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# Drop its hold check, because the reset may change at any time.
set_false_path -hold -from [get_ports rst_n]
# Bound the raw register-port reset the same way.
set_max_delay 941 -ignore_clock_latency -from [get_ports mgmt_rst_n]
# Drop its hold check for the same reason.
set_false_path -hold -from [get_ports mgmt_rst_n]

# Register-port crossings
# Bound requests and their held data to one block-clock period, so that the data settle before the synchronized request is seen.
set_max_delay 941 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# Drop the hold check, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
# Bound answers and their held data the same way, ahead of the acknowledge synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Drop the hold check in this direction too.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
