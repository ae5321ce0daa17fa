# Settings after placement

# Library corners
set repair_corners {slow fast}
set view_corners {slow typical fast}
set corner_tag(slow) SS
set corner_tag(typical) TT
set corner_tag(fast) FF
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# Clock tree
# Each partition pads its tree to one insertion delay at the slow corner, so that the top feeds all partition clock pins alike.
# Low-threshold buffers keep the tall skew partition under that target, where regular ones gave 355 ps.
set clock_insertion_target 300
set clock_insertion_tolerance 10
set clock_buffers {BUFx4 BUFx8 BUFx12f}
set clock_flavour L
set clock_root_buffer BUFx12f
set clock_delay_buffer BUFx4
set clock_max_skew 30
set clock_wire_layer M5

# Memory clocks
# Clock each memory ahead of its registers, because its read data leave the partition straight from its pins and its inputs need 50 ps of hold.
set memory_clock_advance 60
set memory_buffer BUFx4
set memory_buffer_delay 35
set memory_clock_reach 60

# Repair margins
set setup_margin 10
set hold_margin 8
set hold_repair_options {}
set hold_delay_cells {}
set cts_hold_repair 1
set idle_chain_slack {}
set idle_chain_tolerance 0

# Inputs driven by top ports
# Repair their hold for data 30 ps early, because the top times them against its own deeper tree, whose derates a partition does not see.
# At 20 ps the top missed hold at FF by 0.8 ps on rx_data into u_lane3, whose registers the top clocks 30 ps after its own mean at SS.
set straight_inputs {rx_data* scan_in*}
set straight_input_hold_margin 30

# Global route
set route_congestion_iterations 100

# Detailed route
set droute_end_iter 64

# Finish
set filler_cells {FILLERxp5 FILLER}
set extraction_rules rcx_patterns.rules

# Top power layers
# The platform gives M8 and M9 no resistance, so take the extraction rules' values.
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}
