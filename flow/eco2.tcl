# Second ECO of the lane partition, placement

set stage_name "ECO place"
source [file join [file dirname [info script]] route_setup.tcl]
source [file join $flow_dir eco2_procs.tcl]
set db [ord::get_db]
set touched [dict create]

# Read the first ECO's routed layout and the changes
read_db [file join $eco_base_dir 6_final.odb]
set ::dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set block [ord::get_db_block]
stage_note "base [file join $eco_base_dir 6_final.odb], changes [file join $build_dir eco_patch.tcl]"
source [file join $build_dir eco_patch.tcl]

# Index the instances by their plain names
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name [$inst getName]] $inst
}

proc find_instance {name} {
  if {![dict exists $::instances $name]} {
    error "ECO: no instance $name in the base"
  }
  return [dict get $::instances $name]
}

# Give the patch's new cells and nets this ECO's prefix
proc new_name {name} {
  return [regsub {^eco_} $name $::eco_prefix]
}

proc new_net_name {name} {
  return "$::eco_prefix[regsub -all {[^A-Za-z0-9_]+} $name _]"
}

# Take a net of the changes, which is a new net, the net on a base pin or a port's net
set new_nets [dict create]

proc change_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block [new_net_name $name]]
        if {$net eq "NULL"} {
          error "ECO: net [new_net_name $name] exists in the base"
        }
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
        set net [odb::dbNet_create $::block [new_net_name $name/$pin]]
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

# Free the rows and open the incremental global route
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental -allow_congestion

# Create the new cells and flops, unplaced
set new_cells {}
set flop_nets [dict create]
set port_nets [dict create]
foreach entry [concat $eco_cells $eco_flops] {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set cell_name [new_name $name]
  set inst [odb::dbInst_create $block $master [db_name $cell_name]]
  if {$inst eq "NULL"} {
    error "ECO: an instance $cell_name exists in the base"
  }
  dict set instances $cell_name $inst
  dict set instances $name $inst
  foreach {pin reference} $pins {
    set net [change_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
    if {[lindex $reference 0] eq "iterm" && [[[find_instance [lindex $reference 1]] getMaster] isSequential]} {
      dict set flop_nets [$net getName] 1
    }
    if {[lindex $reference 0] eq "port"} {
      dict set port_nets [$net getName] 1
    }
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
      touch $old
    }
    set net [change_net $reference]
    $iterm connect $net
    touch $net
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
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    touch $port_net
  }
}
stage_note "[llength $eco_endpoints] endpoints rewired"

# Sweep dead logic
# Remove combinational cells whose outputs drive nothing, back from the old drivers, and the nets left empty.
# Candidates go by name, since a removed object must not be touched again.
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
        touch $net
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

# Isolate the flop outputs that the new cones read
# Loads added straight to a base flop's output slow the base paths from it, such as those to the output ports, so a
# few new loads hang behind a buffer of their own. Wider new fanouts, such as the round phase's to all four lanes, stay
# on the flop for the repair to buffer, because one buffer before them all made the new paths far later.
set isolation_buffer [$db findMaster [cell_name BUFx2]]
set isolation_drivers [dict create]
set isolated 0
foreach name [lsort [dict keys $flop_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set new_loads {}
  set base_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![is_signal $iterm]} {
      continue
    }
    if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
    } else {
      incr base_loads
    }
  }
  if {$base_loads == 0 || [llength $new_loads] == 0 || [llength $new_loads] > $eco_isolation_fanout} {
    continue
  }
  incr isolated
  set buffer [odb::dbInst_create $block $isolation_buffer "${eco_prefix}isolate_$isolated"]
  set branch [odb::dbNet_create $block "${eco_prefix}isolate_${isolated}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  touch $branch
  lappend new_cells $buffer
  dict set isolation_drivers [$buffer getName] [[$net getFirstOutput] getInst]
}
stage_note "$isolated flop outputs isolated from the new loads by a buffer each"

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

# Move the new loads of input ports behind the ports' buffers
# Every port meets the logic through a buffer, so a new cone reads the buffer's output, or a buffer of its own where
# the port has none.
set port_moves 0
foreach name [lsort [dict keys $port_nets]] {
  set net [$block findNet $name]
  set new_loads {}
  set port_buffer {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![is_signal $iterm]} {
      continue
    }
    if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {[llength $new_loads] == 0} {
    continue
  }
  if {$port_buffer eq {}} {
    incr isolated
    set port_buffer [odb::dbInst_create $block $isolation_buffer "${eco_prefix}isolate_$isolated"]
    [$port_buffer findITerm A] connect $net
    [$port_buffer findITerm Y] connect [odb::dbNet_create $block "${eco_prefix}isolate_${isolated}_net"]
    lappend new_cells $port_buffer
  }
  set branch [[$port_buffer findITerm Y] getNet]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  touch $branch
  incr port_moves [llength $new_loads]
}
stage_note "$port_moves new loads of input ports moved behind the ports' buffers"

# Keep each isolation buffer beside its flop, so that the flop's own wire stays short
dict for {name driver} $isolation_drivers {
  dict set estimates $name [inst_centre $driver]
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
stage_note "[llength $spares] spares left in the base"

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
  dict set instances [plain_name $name] $spare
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

set added [expr {[llength $new_cells] - [llength $used_spares]}]

# Swap the flops outside the chains to their scan twins
# The first ECO's flops and the new ones are plain DFFHQN. The twin is wider, so each is placed again with the new cells.
set new_names [lmap inst $new_flops {$inst getName}]
set swapped {}
foreach inst [scan_wanted $block] {
  if {[is_scan_flop $inst]} {
    continue
  }
  set name [$inst getName]
  set twin [scan_twin [[$inst getMaster] getName]]
  set master [$db findMaster $twin]
  if {$twin eq {} || $master eq "NULL"} {
    error "ECO: $name ([[$inst getMaster] getName]) has no scan twin in the libraries"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [is_signal $iterm]} {
      free_pin $iterm
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set index [lsearch -exact $new_cells $inst]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus PLACED
  dict set instances [plain_name $name] $scan_flop
  if {$index >= 0} {
    set new_cells [lreplace $new_cells $index $index $scan_flop]
  } else {
    lappend new_cells $scan_flop
  }
  lappend swapped $scan_flop
}
set new_flops [lmap name $new_names {$block findInst $name}]
stage_note "[llength $swapped] flops swapped to their scan twins"
connect_supplies

# Legalize the new and swapped cells with the rest locked
set moved [legalize_around $new_cells]

# Join the new flops to the clock tree
# Take the nearest leaf of the tree whose path from the clock port passes no clock gate.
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
  if {[string match clknet_leaf_* [$net getName]] && [ungated_leaf $net]} {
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
  touch $best
  stage_note [format "%s clocked from %s, %.1f um from its buffer" [$flop getName] [$best getName] [expr {$best_distance / $dbu}]]
}
stage_note "[llength $new_flops] new flops on the clock tree"
sweep $dead_candidates

# Trace the chains before the restitch
set chains [dict create]
foreach {bit clock} $scan_chains {
  dict set chains $bit [scan_trace $block $bit]
}
set before [dict map {bit flops} $chains {llength $flops}]

# Stitch each swapped flop into the nearest link between two flops of a chain
# The flop takes the net that fed the later flop's scan input, hold buffers and all, and drives that input from
# its own output, as the base's stitch does. Ends of chains stay where they are.
proc manhattan {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

set inserted {}
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $swapped] {
  set domain [scan_clock $flop]
  set best {}
  dict for {bit flops} $chains {
    for {set k 1} {$k < [llength $flops]} {incr k} {
      set previous [lindex $flops [expr {$k - 1}]]
      set next [lindex $flops $k]
      set near [manhattan $flop $next]
      set cost [expr {[manhattan $previous $flop] + $near - [manhattan $previous $next]}]
      if {$near <= $eco_scan_reach && ($best eq {} || $cost < [lindex $best 0])} {
        set best [list $cost $bit $k]
      }
    }
  }
  if {$best eq {}} {
    error "ECO: no chain link within $eco_scan_reach um of [$flop getName]"
  }
  lassign $best cost bit k
  set flops [dict get $chains $bit]
  set previous [lindex $flops [expr {$k - 1}]]
  set next [lindex $flops $k]
  if {[scan_clock $next] ne $domain} {
    error "ECO: [$flop getName] on [join $domain] would join chain $bit between flops on [join [scan_clock $next]]"
  }

  # Rewire the link through the flop
  set link [[$next findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $output
  }
  set enable [[$next findITerm SE] getNet]
  free_pin [$next findITerm SI]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$next findITerm SI] connect $output
  [$flop findITerm SE] connect $enable
  foreach net [list $link $output $enable] {
    touch $net
  }
  dict set chains $bit [linsert $flops $k $flop]
  lappend inserted [format "%s chain %d between %s and %s, %.1f um of extra wire" \
    [$flop getName] $bit [$previous getName] [$next getName] [expr {max(0.0, $cost)}]]
  stage_note [lindex $inserted end]
}

# Check the chains and write their lengths
lassign [scan_check $block $scan_chains] misses traced
foreach miss $misses {
  puts "MISS $level scan: $miss"
}
if {[llength $misses] > 0} {
  error "ECO: [llength $misses] scan misses after the restitch"
}
set lines [list "# Scan chains of $level before and after the second ECO, written by flow/eco2.tcl" "chain clock before after"]
foreach {bit clock} $scan_chains {
  set after [llength [dict get $traced $bit]]
  if {$after != [dict get $before $bit] + [llength [lsearch -all -inline $inserted "* chain $bit between *"]]} {
    error "ECO: chain $bit holds $after flops, not its [dict get $before $bit] and the ones inserted"
  }
  lappend lines "$bit $clock [dict get $before $bit] $after"
}
foreach line $inserted {
  lappend lines "inserted $line"
}
write_record scan_chains.txt $lines
scan_write_list [file join $build_dir 4_scan_chains.txt] $level $scan_chains $traced
stage_note "chains of [join [dict values $before] /] flops now hold [join [lmap bit [dict keys $traced] {llength [dict get $traced $bit]}] /]"

# Route the touched nets again, globally
foreach inst $new_cells {
  touch_inst $inst
}
set rerouted [unroute_touched]
stage_note "[llength $rerouted] nets to route again"
end_global_route

# Write the placement record
set record [list "cells_added $added" \
  "spares_used [llength $used_spares]" "spares_swapped $spare_swaps" "cells_removed [llength $removed]" \
  "cells_moved $moved" "flops_added [llength $new_flops]" "flops_to_scan [llength $swapped]" \
  "flops_stitched [llength $inserted]" "nets_rerouted [llength $rerouted]"]
foreach spare $used_spares {
  lappend record "spare $spare"
}
foreach name $removed {
  lappend record "removed $name"
}
foreach inst $new_cells {
  lappend record "changed [$inst getName]"
}
write_record eco_place.txt $record
save_stage 5_1_eco_place
stage_done
