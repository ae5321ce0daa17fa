# Flat timing under constraints that define no clock

set sdc_file tests/cases/flat_bad_clockless.sdc
