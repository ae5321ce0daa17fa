# Top level settings

# Outline
set outline_aspect 1.4
set lane_partitions 4
set partition_channel 10.8
set column_channel 11.664
set north_band 12.0
set die_margin 2.16
set place_grid_x 0.432
set place_grid_y 2.16

# Raise the partitions off the south edge, and start the core on the last row line below them.
# With the core on that edge, half of its lowest rail and the straps that end there lay outside the die.
# The rise, twice 0.192 um, is a whole number of both M4 and M6 tracks, so the partitions' pins stay on the top's tracks.
set south_margin 0.384

# Leave a band of rows inside the west and east die edges for the port buffers.
# Its width is a whole number of placement steps and of M3 and M5 tracks, so the partitions' north pins stay on the top's tracks.
set port_band 1.728

# Keep room above the lane memories for one M4 track per east pin (327 pins)
set lane_min_height 60.48

# Floorplan
set sram_cells {}
set macro_halo {1.08 0.54}
set tap_distance 25
set west_pin_layer M4
set east_pin_layer M6
set north_pin_layer M5

# Power grid
set supply_pin_layer M9
set rail_width 0.018
set strap_layers {M5 M6 M7 M8 M9}
set strap_width(M5) 0.12
set strap_spacing(M5) 0.072
set strap_pitch(M5) 5.4
set strap_offset(M5) 0.3
set strap_width(M6) 0.288
set strap_spacing(M6) 0.096
set strap_pitch(M6) 5.4
set strap_offset(M6) 0.513
# Space the M7 pairs at 5.4 um, because 0.544 um is the widest M7 wire the technology allows.
# At 10.8 um the lane partitions' current down the M7 straps left the top at 1.52% against its 1.5% share.
set strap_width(M7) 0.544
set strap_spacing(M7) 0.096
set strap_pitch(M7) 5.4
set strap_offset(M7) 1.0

# Space the M8 and M9 pairs by 1 um, which the technology wants between wires 1 um wide or more on a run over 1.8 um
set strap_width(M8) 1.6
set strap_spacing(M8) 1.0
# Space the M8 pairs at a third of the M9 pitch, because the lane partitions' current runs down the M7 straps between M8 taps.
# At 21.6 um the top dropped 2.10% at each lane partition against its 1.5% share (run r08).
set strap_pitch(M8) 7.2
set strap_offset(M8) 2.0
set strap_width(M9) 1.6
set strap_spacing(M9) 1.0
set strap_pitch(M9) 21.6
set strap_offset(M9) 2.0

# Vias between the layers
set grid_connections {{M1 M2} {M2 M5} {M5 M6} {M6 M7} {M7 M8} {M8 M9}}
set partition_grid_connections(dsk_lane) {{M5 M6}}
set partition_grid_connections(dsk_skew) {{M6 M7}}

# Space the V6 and V8 cuts wider than the grid generator does, for the via spacing rules
set cut_pitch(M6) {0.078 0.078}
set cut_pitch(M8) {0.114 0.114}

# Placement
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set capture_fences {}
set launch_fences {}

# Scan chains by scan_in bit and clock
set scan_chains {20 clk 21 clk 22 mgmt_clk}
set chain_band 4.32
# Stitch the flops of each clock gate together, since the counters' gated groups cost shift hold buffers
set chain_groups_by_clock_net 1

# Spare cells
set spare_cells {}

# Global route check
set route_adjustment 0.25
set channel_mouth 0
set west_band 0
