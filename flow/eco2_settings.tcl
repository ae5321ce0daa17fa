# Second ECO settings

# Folders
# Start from the first ECO's routed lane partition and write into the second ECO's folder, or into the folder that LANE_ECO2_DIR names.
set eco_base_dir [file join $build_root ${level}_eco]
set build_dir [file join $build_root ${level}_eco2]
if {[info exists ::env(LANE_ECO2_DIR)] && $::env(LANE_ECO2_DIR) ne {}} {
  set build_dir $::env(LANE_ECO2_DIR)
}
set netlist [file join $build_dir synth.v]
if {[info exists ::env(LANE_ECO2_NETLIST)] && $::env(LANE_ECO2_NETLIST) ne {}} {
  set netlist $::env(LANE_ECO2_NETLIST)
}

# Names
# The first ECO's cells and nets already take the eco_ prefix.
set eco_prefix eco2_

# Spares
set eco_spare_reach 20.0

# Detailed route
set eco_route_rounds 3

# Isolation
# A base flop output that the new cones read through at most this many pins gets a buffer before them.
set eco_isolation_fanout 4

# Scan
# Insert a flop only into a link whose flops lie within this reach of it.
set eco_scan_reach 40.0

# Timing repair on the routed database
# Repair where the slack at the slow or fast corner falls below these aims.
set eco_setup_aim 10
set eco_hold_aim 8
set eco_repair_rounds 3
set eco_area_per_period 20
