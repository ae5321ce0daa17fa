# Functional mode with a tight clock

source constraints/bowfell_dsk.func.sdc

# Add 200 ps of setup and 100 ps of hold uncertainty to the block clock
set_clock_uncertainty -setup 228 [get_clocks clk]
set_clock_uncertainty -hold 108 [get_clocks clk]

# Load the deskewed data under a misspelled name
set_load 12 [get_ports dsk_dta*]
