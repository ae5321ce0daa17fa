# Scan check of a routed database

set stage_name "Scan check"
source [file join [file dirname [info script]] route_setup.tcl]
source [file join $flow_dir eco2_procs.tcl]
set check_db $::env(CHECK_DB)
set check_report $::env(CHECK_REPORT)
read_db $check_db
set block [ord::get_db_block]
stage_note "$check_db"

# Trace the chains and count the flops
lassign [scan_check $block $scan_chains] misses chains
set handle [open $check_report w]
puts $handle "# Scan check of $check_db, written by flow/eco2_scan_check.tcl"
dict for {bit flops} $chains {
  set line "chain $bit flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  puts $handle $line
  stage_note $line
}
puts $handle "wanted_flops [llength [scan_wanted $block]]"
puts $handle "misses [llength $misses]"
foreach miss $misses {
  puts $handle "MISS $miss"
  puts "MISS $level scan: $miss"
}
close $handle
stage_note "[llength [scan_wanted $block]] flops outside the spares, [llength $misses] misses"
if {[llength $misses] > 0} {
  error "scan check: [llength $misses] misses in $check_db"
}
stage_done
