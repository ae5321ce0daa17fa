# Lane partition settings

# Floorplan
set core_utilization 0.53
set core_margin 0.54
set sram_cells {fakeram_256x64}
set sram_channel 9.0
set macro_halo {1.08 0.54}
set channel_mouth 4.32
set tap_distance 25
set west_pin_layer M4
set east_pin_layer M4
set north_pin_layer M5

# Size the core for the buffers and sizing that timing-driven placement adds (3 to 6% of cell area)
set placement_growth 0.05

# Power grid
set supply_pin_layer M5
set rail_width 0.018
set strap_layers {M5}
set strap_width(M5) 0.12
set strap_spacing(M5) 0.072
set strap_pitch(M5) 5.4
set strap_offset(M5) 0.3
set grid_connections {{M1 M2} {M2 M5}}
set sram_grid_connections {{M4 M5}}

# Placement
set min_routing_layer M2
set max_routing_layer M5
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set capture_fences {}
set launch_fences {}

# Scan chains by scan_in bit and clock
set scan_chains {0 clk 1 clk 2 clk 3 clk}
set chain_band 4.32
# Stitch by place alone
set chain_groups_by_clock_net 0

# Spare cells per memory for the parity change, by name, cell and count
set spare_cells {xor XOR2x2 4 buffer BUFx2 2 flop DFFHQNx1 2}

# Global route check
set route_adjustment 0.25
set west_band 0
