# Global and detailed routing

set route_step $::env(ROUTE_STEP)
set stage_name [dict get {global "Global route" detailed "Detailed route"} $route_step]
source [file join [file dirname [info script]] route_setup.tcl]
load_stage [dict get {global 5_cts detailed 5_groute} $route_step]
read_corner_libraries $repair_corners
set ::clock_tree_built 1
read_route_constraints [constraint_copy layout]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

if {$route_step eq "global"} {
  # Route the gcells
  set congestion [file join $build_dir reports 5_congestion.rpt]
  file delete $congestion
  with_output_to_variable text {
    global_route -allow_congestion -congestion_iterations $route_congestion_iterations \
      -congestion_report_file $congestion -verbose
  }
  lassign [route_overflow $text] reserve overflow
  stage_note "$overflow gcell edges over their tracks, $reserve over the reserve for detailed routing"
  estimate_parasitics -global_routing
  report_corner_slack "on the global routes"

  # Repair on the global routes
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  remove_idle_repair_chains
  repair_hold
  detailed_placement
  check_placement

  # Route the changes
  with_output_to_variable text {
    global_route -end_incremental -congestion_report_file $congestion
  }
  lassign [route_overflow $text] reserve overflow
  stage_note "$overflow gcell edges over their tracks, $reserve over the reserve for detailed routing, after the repair"
  estimate_parasitics -global_routing
  report_corner_slack "repaired"
  report_design_area

  # Stop on overflow
  if {$overflow > 0} {
    error "global route: $overflow gcell edges over their tracks, see $congestion"
  }
  save_stage 5_groute
} else {
  # Route the tracks
  set violations [file join $build_dir reports 5_route_drc.rpt]
  detailed_route -output_drc $violations -droute_end_iter $droute_end_iter -verbose 1
  stage_note "[drt::detailed_route_num_drvs] violations left by the router"

  # Repair on extracted wires
  set rules [file join $platform_dir $extraction_rules]
  set hold_arguments [expr {$hold_repair_options eq {} ? {} : [list -hold_args $hold_repair_options]}]
  repair_routed_timing -setup_margin 0 -hold_margin $hold_margin {*}$hold_arguments \
    -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $violations]
  extract_parasitics -ext_model_file $rules -for_timing
  report_corner_slack "routed and extracted"
  report_design_area
  save_stage 5_route
}
stage_done
