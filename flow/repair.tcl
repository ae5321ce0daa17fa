# Timing repair on the placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_stitched
read_timing_libraries
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Report slack on wires estimated from the placement
proc report_slack {when} {
  estimate_parasitics -placement
  puts [format "Repair: worst slack %.1f ps, total negative slack %.1f ps %s" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] $when]
}
report_slack "after global placement"

# Buffer the ports, once for the whole flow
# Each output then drives its pin alone, where a partition's timing view would otherwise take the net's other loads at their largest and show the top an output up to 240 ps late.
# buffer_ports leaves out constant outputs, clock inputs and inputs under case analysis. At the top the buffers go into the port bands.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
buffer_ports
puts "Repair: [expr {[llength [$block getInsts]] - $before}] ports given a buffer"

# Buffer the inputs that buffer_ports leaves out for their case analysis, such as scan_en
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isDoNotTouch] || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {$loads eq {} || ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell [cell_name BUFx2] -buffer_name input_held
  incr held
}
puts "Repair: $held inputs under case analysis given a buffer"

# Keep the port buffers through every later repair, those that the placer put in before buffer_ports too.
# Setup repair took out four of the lane partition's rx_data buffers from the placer as it rebuilt their cones, which left those ports bare.
set port_buffers 0
set input_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  incr port_buffers

  # Move each input buffer next to the load nearest its pin.
  # Left at their pins, the skew partition's buffers crowded the band inside its west pins (39 gcells over in the route check).
  if {[$bterm getIoType] eq "INPUT"} {
    set port_box [$bterm getBBox]
    set nearest {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      set box [$load getBBox]
      set distance [expr {abs([$box xCenter] - [$port_box xCenter]) + abs([$box yCenter] - [$port_box yCenter])}]
      if {[$load getInst] ne $inst && ($nearest eq {} || $distance < [lindex $nearest 0])} {
        set nearest [list $distance [$box xCenter] [$box yCenter]]
      }
    }
    if {$nearest ne {}} {
      $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
      incr input_buffers
    }
  }
}
detailed_placement
puts "Repair: $port_buffers port buffers kept, $input_buffers input buffers moved next to their nearest loads"
report_slack "with those buffers"

# Repair slew, load and long wires
repair_design
report_slack "after the design repair"

# Repair setup
repair_timing -setup
report_slack "after the setup repair"

# Legalise
detailed_placement
report_slack "legalised"
report_design_area
save_stage 4_repair
