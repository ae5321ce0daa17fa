# ECO on a routed level

set stage_name ECO
source [file join [file dirname [info script]] route_setup.tcl]
file mkdir [file join $build_dir reports]
read_db [file join $eco_base_dir 6_final.odb]
set ::dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set db [ord::get_db]
set block [ord::get_db_block]
stage_note "base [file join $eco_base_dir 6_final.odb], changes [file join $build_dir eco_patch.tcl]"
source [file join $build_dir eco_patch.tcl]

# Index the instances by their plain names
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\[ [ \\] ]} [$inst getName]] $inst
}

proc find_instance {name} {
  if {![dict exists $::instances $name]} {
    error "ECO: no instance $name in the base"
  }
  return [dict get $::instances $name]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Take a net of the changes: a new net, the net on a base pin, or a port's net
set new_nets [dict create]
set touched [dict create]

proc change_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block "eco_[regsub -all {[^A-Za-z0-9_]+} $name _]"]
        dict set ::new_nets $name $net
      }
      return [dict get $::new_nets $name]
    }
    iterm {
      set iterm [[find_instance $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_[regsub -all {[^A-Za-z0-9_]+} $name/$pin _]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[$::block findBTerm $name] getNet]
    }
  }
  error "ECO: unknown reference $reference"
}

# Clear dont_touch on a pin's instance and net before the pin is rewired
# Repair marks port buffers dont_touch, and the change must still replace or remove them.
proc free_pin {iterm} {
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}

proc connect_pin {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set net [change_net $reference]
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Free the rows and start the incremental global route
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [$inst getLocation]
}
global_route -start_incremental -allow_congestion

# Create the new cells and flops, unplaced
set new_cells {}
foreach entry [concat $eco_cells $eco_flops] {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  dict set instances $name $inst
  foreach {pin reference} $pins {
    connect_pin $inst $pin $reference
  }
  lappend new_cells $inst
}
set new_flops [lmap entry $eco_flops {find_instance [lindex $entry 0]}]
stage_note "[llength $eco_cells] cells and [llength $eco_flops] flops of the changed cones created"

# Rewire the changed endpoints
# A port keeps its net, which takes the new driver in place of the old one.
set dead_candidates {}
foreach entry $eco_endpoints {
  if {[lindex $entry 0] eq "iterm"} {
    lassign $entry kind name pin reference
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    free_pin $iterm
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend dead_candidates [list net [$old getName]]
      dict set touched [$old getName] 1
    }
    $iterm connect [change_net $reference]
    dict set touched [[change_net $reference] getName] 1
  } else {
    lassign $entry kind name reference
    set port_net [[$block findBTerm $name] getNet]
    if {[lindex $reference 0] ne "new"} {
      error "ECO: port $name would be driven straight from an existing net"
    }
    set net [change_net $reference]
    foreach iterm [$port_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        free_pin $iterm
        $iterm disconnect
        lappend dead_candidates [list inst [[$iterm getInst] getName]]
      }
    }
    $port_net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    dict unset new_nets [lindex $reference 1]
    odb::dbNet_destroy $net
    dict set touched $name 1
    dict set touched [$port_net getName] 1
  }
}
stage_note "[llength $eco_endpoints] endpoints rewired"

# Sweep dead logic
# Remove combinational cells whose outputs drive nothing, back from the old drivers, and the nets left empty.
# Candidates go by name, since a removed object must not be touched again.
proc is_signal {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

proc net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_signal $iterm]} {
      return 1
    }
  }
  return 0
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  if {[string match spare_* [$inst getName]] && ![string match TIE* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [net_is_read [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

set removed {}
proc sweep {candidates} {
  while {[llength $candidates] > 0} {
    lassign [lindex $candidates end] kind name
    set candidates [lrange $candidates 0 end-1]
    if {$kind eq "net"} {
      set net [$::block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [net_is_read $net]} {
        continue
      }
      foreach iterm [$net getITerms] {
        lappend candidates [list inst [[$iterm getInst] getName]]
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::touched $name
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![removable $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [is_signal $iterm]} {
        lappend candidates [list net [$net getName]]
        dict set ::touched [$net getName] 1
      }
    }
    lappend ::removed $name
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

sweep $dead_candidates
set dead_candidates {}
stage_note "[llength $removed] dead cells removed"

# Estimate each new cell's place
# Average the places of the pins on its nets, a few rounds so that places spread along chains of new cells.
proc inst_centre {inst} {
  return [box_centre [$inst getBBox]]
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {round($total / [llength $values])}]
}

set estimates [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![is_signal $iterm]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[$peer isPlaced]} {
          lassign [inst_centre $peer] x y
        } elseif {[dict exists $estimates [$peer getName]]} {
          lassign [dict get $estimates [$peer getName]] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          lassign [box_centre [$bpin getBBox]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set estimates [$inst getName] [list [mean $xs] [mean $ys]]
    }
  }
}

# Take spares near the ideal places
# Greedy by distance. A spare serves a new cell of the same pins that is no wider, and takes its master where the two differ.
set spares {}
foreach inst [$block getInsts] {
  foreach {name base count} $spare_cells {
    if {[string match spare_${name}_* [$inst getName]] && [[$inst getMaster] getName] eq [cell_name $base]} {
      lappend spares $inst
    }
  }
}
proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

set pairs {}
foreach inst $new_cells {
  if {![dict exists $estimates [$inst getName]]} {
    continue
  }
  lassign [dict get $estimates [$inst getName]] x y
  set master [$inst getMaster]
  foreach spare $spares {
    set spare_master [$spare getMaster]
    if {[$spare_master isSequential] != [$master isSequential] || [$master getWidth] > [$spare_master getWidth]
        || [pin_names $spare_master] ne [pin_names $master]} {
      continue
    }
    lassign [inst_centre $spare] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y) / $dbu}]
    if {$distance <= $eco_spare_reach} {
      lappend pairs [list $distance $inst $spare]
    }
  }
}
set used_spares {}
set taken [dict create]
set spare_swaps 0
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance inst spare
  if {[dict exists $taken $inst] || [dict exists $taken $spare]} {
    continue
  }

  # Swap the spare's master where the new one differs
  $spare setDoNotTouch 0
  if {[[$spare getMaster] getName] ne [[$inst getMaster] getName]} {
    if {![$spare swapMaster [$inst getMaster]]} {
      error "ECO: [$spare getName] did not take the master [[$inst getMaster] getName]"
    }
    incr spare_swaps
  }
  dict set taken $inst 1
  dict set taken $spare 1

  # Free the spare's inputs from their ties
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_signal $iterm]} {
      free_pin $iterm
      $iterm disconnect
      lappend dead_candidates [list net [$net getName]]
    }
  }

  # Move the new cell's pins onto the spare, and give the spare its name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_signal $iterm]} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$spare findITerm $pin] connect $net
    }
  }
  set name [$inst getName]
  set spare_name [$spare getName]
  set index [lsearch -exact $new_flops $inst]
  if {$index >= 0} {
    lset new_flops $index $spare
  }
  set index [lsearch -exact $new_cells $inst]
  set new_cells [lreplace $new_cells $index $index $spare]
  odb::dbInst_destroy $inst
  $spare rename $name
  dict set instances [string map {\\[ [ \\] ]} $name] $spare
  lappend used_spares [format "%s %s %.1f" $spare_name $name $distance]
}
stage_note "[llength $used_spares] spares used, $spare_swaps of them swapped to another master"
sweep $dead_candidates
set dead_candidates {}

# Place the new cells at their ideal places
set core [$block getCoreArea]
foreach inst $new_cells {
  if {[$inst isPlaced]} {
    continue
  }
  if {[dict exists $estimates [$inst getName]]} {
    lassign [dict get $estimates [$inst getName]] x y
  } else {
    lassign [box_centre $core] x y
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
connect_supplies

# Lock the unchanged cells around legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name] && [lsearch -exact $new_cells $inst] < 0 && [$inst getLocation] ne [dict get $base_places $name]} {
    incr moved
  }
}
stage_note "[llength $locked] unchanged cells locked during legalization, $moved of them moved"

# Join the new flops to the clock tree
# Take the nearest leaf of the tree whose path from the clock port passes no clock gate.
# The new flops stay plain DFFHQN and join no scan chain. The floorplan check counts SDFH flops alone, so they stay outside its chains and coverage.
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [is_signal $iterm] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  if {[ungated_leaf $net]} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend leaves [list $net [inst_centre [$iterm getInst]]]
      }
    }
  }
}
if {[llength $new_flops] > 0 && [llength $leaves] == 0} {
  error "ECO: no ungated clock leaf for the new flops"
}
foreach flop $new_flops {
  lassign [inst_centre $flop] x y
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net centre
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set clock [$flop findITerm CLK]
  free_pin $clock
  if {[$clock getNet] ne "NULL"} {
    lappend dead_candidates [list net [[$clock getNet] getName]]
    $clock disconnect
  }
  $clock connect $best
  dict set touched [$best getName] 1
  stage_note [format "%s clocked from %s, %.1f um from its buffer" [$flop getName] [$best getName] [expr {$best_distance / $dbu}]]
}
stage_note "[llength $new_flops] new flops on the clock tree, in no scan chain"

# Sweep the spare flops' clock ties
sweep $dead_candidates

# Destroy the wires of the touched nets
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
stage_note "[llength $rerouted] nets to route again"

# Route the changes
with_output_to_variable text {
  global_route -end_incremental
}
lassign [route_overflow $text] reserve overflow
stage_note "$overflow gcell edges over their tracks after the incremental global route"
if {$overflow > 0} {
  error "ECO: $overflow gcell edges over their tracks after the incremental global route"
}

# Route the tracks
# An ECO's route can stop on a pin without access on a net it did not touch (DRT-1231): destroy that net's wires too and route again.
set violations [file join $build_dir reports eco_route_drc.rpt]
set cured {}
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $violations -droute_end_iter $droute_end_iter -verbose 1} message]} {
    break
  }
  if {!([string match *DRT-1231* $message] || [string match {*No access point*} $message]) || $round >= $eco_route_rounds} {
    error "ECO: detailed route failed: $message"
  }

  # Find the nets of the pins named, and the nets named
  set nets {}
  foreach {- pin} [regexp -all -inline {No access point for ([^ .]+(?:\.[^ .]+)*)} $message] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash > 0 && $inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach {- name} [regexp -all -inline {net\s+(\S+)} $message] {
    set net [$block findNet [string trim $name {'".,}]]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cured [$net getName]
      incr count
    }
  }
  if {$count == 0} {
    error "ECO: DRT-1231 named no pin or net whose wires could be destroyed: $message"
  }
  stage_note "DRT-1231 in round $round, wires of $count nets destroyed"
}
stage_note "[drt::detailed_route_num_drvs] violations left by the router"

# Check the antennas, and route again while the router's cure leaves some
for {set round 1} {1} {incr round} {
  set antennas [check_antennas -report_file [file join $build_dir reports eco_antennas.rpt]]
  if {$antennas == 0 || $round >= $eco_route_rounds} {
    break
  }
  stage_note "$antennas antenna violations, routing again"
  detailed_route -output_drc $violations -droute_end_iter $droute_end_iter -verbose 1
}
stage_note "$antennas antenna violations"

# Swap the drivers of nets over the slew limit to their SLVT flavour
# A base net that the router takes round the new cells can come back much longer. The flavour of the same size keeps the
# pins and the outline, so the wires stay as they are.
extract_parasitics -ext_model_file [file join $platform_dir $extraction_rules]
set slew_spef [file join $build_dir eco_slew.spef]
write_spef $slew_spef
read_corner_libraries $repair_corners
set ::clock_tree_built 1
read_route_constraints $sdc_file
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  read_spef -corner $corner $slew_spef
}
set swapped {}
tee -quiet -variable slew_text {report_check_types -max_slew -violators -digits 3}
foreach line [split $slew_text "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name pin]} {
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$iterm getNet]
  foreach peer [$net getITerms] {
    if {![$peer isOutputSignal]} {
      continue
    }
    set driver [$peer getInst]
    set master [$driver getMaster]
    if {[$driver getName] in $swapped || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
      continue
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
      continue
    }
    $driver swapMaster $faster
    lappend swapped [$driver getName]
    stage_note "slew: [$driver getName] from [$master getName] to [$faster getName] for net [$net getName]"
  }
}
file delete $slew_spef
stage_note "[llength $swapped] drivers swapped to SLVT for the slew limit"

# Write the change record
set record [open [file join $build_dir reports eco_changes.txt] w]
set added [expr {[llength $new_cells] - [llength $used_spares]}]
puts $record "cells_added $added"
puts $record "spares_used [llength $used_spares]"
puts $record "spares_swapped $spare_swaps"
puts $record "cells_removed [llength $removed]"
puts $record "cells_moved $moved"
puts $record "flops_added [llength $new_flops]"
puts $record "nets_rerouted [llength $rerouted]"
puts $record "nets_cured_1231 [llength $cured]"
puts $record "antenna_violations $antennas"
puts $record "slew_swaps [llength $swapped]"
foreach spare $used_spares {
  puts $record "spare $spare"
}
foreach name $removed {
  puts $record "removed $name"
}
close $record
save_stage 5_route
stage_done
