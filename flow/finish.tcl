# Fill, checks and final files

set stage_name Finish
source [file join [file dirname [info script]] route_setup.tcl]
load_stage 5_route
set block [ord::get_db_block]

# Fill the rows
# Each threshold flavour has its own fillers, because a gap takes the implant of the cells beside it.
set fillers {}
foreach flavour $flavours {
  foreach base $filler_cells {
    lappend fillers [cell_name $base $flavour]
  }
}
filler_placement $fillers
connect_supplies
check_placement

# Check the wires
set drc_report [file join $build_dir reports 6_drc.rpt]
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
stage_note "$markers markers from the router's checker, listed in $drc_report"
set faults [check_wiring]
stage_note "$faults wiring faults"
set handle [open [file join $build_dir reports 6_checks.txt] w]
puts $handle "router_markers $markers"
puts $handle "wiring_faults $faults"
close $handle

# Count the cells
set cells 0
set taps 0
set spares 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] isBlock] || $type eq "CORE_SPACER"} {
    continue
  }
  incr cells
  if {$type eq "CORE_WELLTAP"} {
    incr taps
  }
  foreach {name base count} $spare_cells {
    if {[string match spare_${name}_* [$inst getName]] && [[$inst getMaster] getName] eq [cell_name $base]} {
      incr spares
    }
  }
}
stage_note "$cells standard cells, of which $taps taps and $spares spares, besides fill"

# Save before extraction, which drops the router's patches
save_stage 6_final 1
write_verilog -remove_cells $fillers [file join $build_dir 6_final.v]

# Extract the wires
# The kit has one set of extraction rules, so the three corners' files hold the same values.
# Where the checks above found faults, extraction goes on so that the files can be inspected, and the level's route target fails on the counts.
set extract_options {}
if {$markers > 0 || $faults > 0} {
  lappend extract_options -allow_connection_faults
}
extract_parasitics -ext_model_file [file join $platform_dir $extraction_rules] {*}$extract_options
foreach corner $view_corners {
  write_spef [file join $build_dir 6_final_$corner.spef]
}

# Time the committed constraints
read_corner_libraries $repair_corners
set ::clock_tree_built 1
read_route_constraints $sdc_file
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  read_spef -corner $corner [file join $build_dir 6_final_$corner.spef]
}

# Report timing and clocks
set report [file join $build_dir reports 6_final.rpt]
tee -file $report {report_corner_slack final}
tee -file $report -append {report_design_area}
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
foreach corner $repair_corners {
  tee -file $report -append [list stage_note [format "clk mean register arrival %.1f ps at %s" [mean_clock_arrival clk $corner] $corner]]
  tee -file $report -append -quiet [list report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1]
  tee -file $report -append -quiet [list report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1]
}

# Report the ten worst endpoints of each corner
set endpoints [file join $build_dir reports 6_endpoints.rpt]
tee -file $endpoints -quiet {stage_note "worst endpoints, setup and hold, one path each"}
foreach corner $repair_corners {
  tee -file $endpoints -append -quiet [list stage_note "corner $corner"]
  tee -file $endpoints -append -quiet [list report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1]
  tee -file $endpoints -append -quiet [list report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1]
}

# Report the partitions' clock pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_cells} {
    set pin [get_pins [$inst getName]/clk]
    tee -file $report -append [list stage_note [format "%s clock pin at %.1f ps at slow" [$inst getName] [lindex [clock_arrival $pin] 2]]]
  }
}
stage_done
