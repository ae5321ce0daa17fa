# Original lane partition: flatten, turn the SRAM pins and every flop into ports
hierarchy -top dsk_lane
proc
flatten
opt_clean
expose -evert t:fakeram_256x64
expose -dff
rename dsk_lane gold
design -stash gold
