# Mutated lane partition: the same, then the miter of both
hierarchy -top dsk_lane
proc
flatten
opt_clean
expose -evert t:fakeram_256x64
expose -dff
rename dsk_lane gate
design -stash gate

# Build the miter
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter
hierarchy -top miter
opt -full
write_verilog -noattr miter_ports.v
write_rtlil miter.il
