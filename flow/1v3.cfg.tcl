# Release 1.3 settings

# Settings of release 1.2
source [file join flow 1v2.cfg.tcl]

# Constraints with the composed minimum budgets and the SRAM's early derate
if {$level ne "bowfell_dsk" || [file exists [file join constraints 1v3 $level.func.sdc]]} {
  set sdc_file [file join constraints 1v3 $level.func.sdc]
}
