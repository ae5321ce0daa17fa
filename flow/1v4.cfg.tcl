# Release 1.4 settings

# Settings of release 1.3
source [file join flow 1v3.cfg.tcl]

# End every scan chain on a flop that reset leaves known, so that scan_out is known after reset whatever the
# location order puts last
set chain_end_reset 1
