# ECO settings

# Folders
# Read the base from the level's folder and write everything into its ECO folder.
set eco_base_dir [file join $build_root $level]
set build_dir [file join $build_root ${level}_eco]
set netlist [file join $build_dir synth.v]

# Spares
# A spare serves a new cell within this reach of the cell's ideal place, if the new master is no wider than the spare.
set eco_spare_reach 20.0

# Detailed route
# The kit has no diode, so the router's own cure takes the antennas, in up to this many rounds, as does the cure for pins without access (DRT-1231).
set eco_route_rounds 3
