# Flat timing with a tight clock, a misspelled port and one lane copy without parasitics

set sdc_file tests/cases/flat_bad_timing.func.sdc
dict unset partition_parasitics u_lane2
