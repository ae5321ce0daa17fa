# Skew partition settings

# Floorplan
set core_utilization 0.48
set core_margin 0.54
set sram_cells {fakeram_256x128}
set macro_halo {1.08 0.54}
# Keep cells 2.16 um off the west pins, so that their wires fan out along the edge.
# At 1.08 um the route check found a gcell over its reserve at y 121.4 um, where am_* and rd_data wires turn north.
set west_keepout 2.16
set tap_distance 25
set west_pin_layer M4
set east_pin_layer M6
set north_pin_layer M5

# Size the core for the scan flops, buffers and sizing that placement adds
# At 5% the placed partition came to 49.1% of its core against the 48% planned, since repair of the read loop grows it by about 9%.
set placement_growth 0.09

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set strap_layers {M5 M6}
set strap_width(M5) 0.12
set strap_spacing(M5) 0.072
set strap_pitch(M5) 5.4
set strap_offset(M5) 2.7
set strap_width(M6) 0.288
set strap_spacing(M6) 0.096
set strap_pitch(M6) 5.4
set strap_offset(M6) 0.513
set grid_connections {{M1 M2} {M2 M5} {M5 M6}}
set sram_grid_connections {{M4 M5}}

# Placement
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Capture rd_data in strips by the west pins, one for each lane partition, at least 4.32 um deep and 60% full, reaching 3.24 um past the pins
set capture_fences {rd_data* 4.32}
set capture_density 0.6
set capture_overhang 3.24
set capture_offset 1.08
set capture_band 30.0

# Launch dsk_ and trig_ outputs from strips by the east pins, 8.64 um long, stepping round the memories
set launch_fences {{dsk_* trig_*} 4.32}
set launch_density 0.6
set launch_overhang 1.08
set launch_offset 0
set launch_band 8.64

# Scan chains by scan_in bit and clock
set scan_chains {0 clk 1 clk 2 clk 3 clk}
set chain_band 4.32
# Stitch by place alone
set chain_groups_by_clock_net 0

# Spare cells
set spare_cells {}

# Global route check
set route_adjustment 0.25
set channel_mouth 0
set west_band 5.0
