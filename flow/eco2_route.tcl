# Second ECO of the lane partition, routing

set stage_name "ECO route"
source [file join [file dirname [info script]] route_setup.tcl]
source [file join $flow_dir eco2_procs.tcl]
set db [ord::get_db]
set touched [dict create]

# Read the placed change
load_stage 5_1_eco_place
set block [ord::get_db_block]

# Route the tracks of the touched nets
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
lassign [route_tracks] cured antennas

# Time the routed change on extracted wires
# The layout copy of the constraints frees scan_en, so that the new links into scan inputs are timed for hold too.
proc time_routed {} {
  extract_parasitics -ext_model_file [file join $::platform_dir $::extraction_rules]
  set spef [file join $::build_dir eco_timing.spef]
  write_spef $spef
  foreach corner $::repair_corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
  report_corner_slack "routed"
  return [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::worst_slack -max -corner fast] [sta::worst_slack -min -corner slow]]
}

read_corner_libraries $repair_corners
set ::clock_tree_built 1
read_route_constraints [constraint_copy layout]
set_propagated_clock [all_clocks]
lassign [time_routed] setup hold

# Swap the drivers of nets over the slew limit to their SLVT flavour
# The flavour of the same size keeps the pins and the outline, so the wires stay as they are.
set slew_swaps {}
tee -quiet -variable slew_text {report_check_types -max_slew -violators -digits 3}
foreach line [split $slew_text "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name pin]} {
    continue
  }
  set net [[[$block findInst $name] findITerm $pin] getNet]
  foreach peer [$net getITerms] {
    if {![$peer isOutputSignal]} {
      continue
    }
    set driver [$peer getInst]
    set master [$driver getMaster]
    if {[$driver getName] in $slew_swaps || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
      continue
    }
    set faster [$db findMaster ${stem}SL]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
      continue
    }
    $driver swapMaster $faster
    lappend slew_swaps [$driver getName]
    stage_note "slew: [$driver getName] from [$master getName] to [$faster getName] for net [$net getName]"
  }
}
stage_note "[llength $slew_swaps] drivers swapped to SLVT for the slew limit"
if {[llength $slew_swaps] > 0} {
  lassign [time_routed] setup hold
}

# Repair the last misses on the routed database
# The cells of the base keep their places and outlines. The repair sizes the new cells and adds buffers while the base
# cells are held, and then swaps only thresholds, which keep the outline, where setup still misses. Only the new cells
# are legalized, and only the nets whose pins changed are routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

set free [dict create]
foreach line [read_record eco_place.txt] {
  if {[regexp {^changed (.+)$} $line -> name]} {
    dict set free $name 1
  }
}

# Price period high against area, because the change adds few cells and the setup aim is what counts
set_opt_config -area_per_period $eco_area_per_period
set repaired {}
set threshold_swaps 0
for {set round 1} {$round <= $eco_repair_rounds && ($setup < $eco_setup_aim || $hold < $eco_hold_aim)} {incr round} {
  stage_note [format "repair round %d: setup %.1f ps at slow, hold %.1f ps at fast, aims %s and %s" \
    $round $setup $hold $eco_setup_aim $eco_hold_aim]
  set pins_before [net_pins]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
  }
  global_route -start_incremental -allow_congestion

  # Hold the base cells while the new ones are sized and buffered
  # Locking them too keeps the repair from shifting them aside to make room for its buffers.
  set held {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$setup < $eco_setup_aim} {
    repair_timing -setup -setup_margin $eco_setup_aim -skip_pin_swap -skip_cell_moves
  }
  repair_timing -hold -hold_margin $eco_hold_aim -skip_cell_moves
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Swap thresholds of base cells where setup still misses
  if {[sta::worst_slack -max -corner slow] < $eco_setup_aim} {
    repair_timing -setup -setup_margin $eco_setup_aim -sequence vt_swap -skip_cell_moves
  }

  # Sort the changes, and stop on a base cell whose outline changed
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      dict set free $name 1
      lappend changed $inst
      lappend repaired "$name [[$inst getMaster] getName]"
      continue
    }
    set before [dict get $masters_before $name]
    if {$before eq [$inst getMaster]} {
      continue
    }
    lappend repaired "$name [[$inst getMaster] getName]"
    if {[dict exists $free $name]} {
      lappend changed $inst
    } elseif {[$before getWidth] != [[$inst getMaster] getWidth]} {
      error "ECO: repair gave the base cell $name another outline, [$before getName] to [[$inst getMaster] getName]"
    } else {
      incr threshold_swaps
    }
  }

  # Legalize the new cells and route the changed nets
  legalize_around $changed
  set pins_after [net_pins]
  set touched [dict create]
  dict for {name members} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $members} {
      dict set touched $name 1
    }
  }
  set nets [unroute_touched]
  stage_note "[llength $changed] new cells added or resized, $threshold_swaps base cells swapped to another threshold so far, [llength $nets] nets to route again"
  end_global_route
  lassign [route_tracks] more antennas
  set cured [concat $cured $more]
  lassign [time_routed] setup hold
}
stage_note [format "setup %.1f ps at slow, hold %.1f ps at fast after routing" $setup $hold]

# Write the change record
set record [read_record eco_place.txt]
lappend record "nets_cured_1231 [llength $cured]" "antenna_violations $antennas" "slew_swaps [llength $slew_swaps]" \
  "repair_changes [llength $repaired]" "threshold_swaps $threshold_swaps"
foreach line $repaired {
  lappend record "repaired $line"
}
write_record eco_changes.txt $record
save_stage 5_route
stage_done
