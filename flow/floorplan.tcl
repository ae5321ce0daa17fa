# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir outline.tcl]

# Load the netlist
read_physical_libraries
read_verilog $netlist
link_design $level
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set block [ord::get_db_block]

# Size the die and core
switch $level {
  dsk_lane {
    set die_width $outline(lane_width)
    set die_height $outline(lane_height)
    set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  }
  dsk_skew {
    set die_width $outline(skew_width)
    set die_height $outline(skew_height)
    set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  }
  bowfell_dsk {
    set die_width $outline(die_width)
    set die_height $outline(die_height)

    # Start the core on the last row line below the partitions
    foreach library [[ord::get_db] getLibs] {
      set site [$library findSite asap7sc7p5t]
      if {$site ne "NULL"} {
        set row_height [microns [$site getHeight]]
      }
    }
    set row_line [expr {floor($south_margin / $row_height + 1e-6) * $row_height}]
    set core [list $die_margin $row_line [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
  }
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]
set core_box [$block getCoreArea]
set core_left [microns [$core_box xMin]]
set core_bottom [microns [$core_box yMin]]
set core_right [microns [$core_box xMax]]
set core_top [microns [$core_box yMax]]

proc snap_down {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc snap_up {value grid} {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

proc instances_of {masters} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Order instances by the port bit that one of their pins drives or reads
proc order_by_port {insts pin port bits_per_instance} {
  set keyed {}
  foreach inst $insts {
    set bit {}
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        regexp "^$port\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit
      }
    }
    if {$bit eq {}} {
      puts "Floorplan: [$inst getName] reaches no $port bit, so the instances go in name order"
      return $insts
    }
    lappend keyed [list [expr {$bit / $bits_per_instance}] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

# Room that a memory's pins need beyond one edge of its outline, from the neighbour's blockage there.
# The neighbour blocks its whole outline, so each pin shape keeps the layer's spacing to wide metal.
proc memory_clearance {master edge} {
  set width [$master getWidth]
  set height [$master getHeight]
  set wide [expr {min($width, $height)}]
  set clearance 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set across [expr {[$box xMax] - [$box xMin]}]
        set along [expr {[$box yMax] - [$box yMin]}]
        switch $edge {
          west {set inset [$box xMin]}
          east {set inset [expr {$width - [$box xMax]}]}
          south {set inset [$box yMin]; set along $across}
          north {set inset [expr {$height - [$box yMax]}]; set along $across}
        }
        set clearance [expr {max($clearance, [$layer getSpacing $wide $along] - $inset)}]
      }
    }
  }
  return [microns $clearance]
}

# Place the macros
lassign $macro_halo halo_x halo_y
switch $level {
  dsk_lane {
    # Face the memories in pairs across two pin channels in the south east corner
    set memories [order_by_port [instances_of $sram_cells] rd_out\[0\] rd_data 51]
    set master [[lindex $memories 0] getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set y [snap_up $core_bottom 0.048]
    set memory_x(3) [snap_down [expr {$core_right - $width}] 0.054]
    set memory_x(2) [snap_down [expr {$memory_x(3) - $sram_channel - $width}] 0.054]

    # Part the backs of the middle pair by what the supply pins along them need, R0 and MY both putting the master's east edge there
    set back_gap [memory_clearance $master east]
    set memory_x(1) [snap_down [expr {$memory_x(2) - $width - $back_gap}] 0.054]
    puts [format "Floorplan: middle memories %.3f um apart back to back, their pins need %.3f um" \
      [expr {$memory_x(2) - $memory_x(1) - $width}] $back_gap]
    set memory_x(0) [snap_down [expr {$memory_x(1) - $sram_channel - $width}] 0.054]
    foreach memory $memories index {0 1 2 3} orient {MY R0 MY R0} {
      place_fixed $memory $memory_x($index) $y $orient
    }
    set sram_top [expr {$y + $height}]

    # Keep the placer out of each channel's mouth.
    # All wires of two memories leave the channel there, and cells in the mouth would crowd them.
    foreach {west east} {0 1 2 3} {
      set left [expr {$memory_x($west) + $width}]
      create_blockage -soft -region [list $left [expr {$sram_top - $channel_mouth}] \
        $memory_x($east) [expr {$sram_top + $channel_mouth}]]
    }
  }
  dsk_skew {
    # Stack the history memories on the east edge, lanes 0 to 7 north beside the lane partitions that feed them
    set memories [lsort -command {apply {{a b} {
      expr {[string match *u_ram_low* [$a getName]] - [string match *u_ram_low* [$b getName]]}
    }}} [instances_of $sram_cells]]
    set master [[lindex $memories 0] getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]

    # Part them by what the pins on the facing edges need, on whole M4 tracks
    set stack_gap [snap_up [expr {max([memory_clearance $master south], [memory_clearance $master north])}] 0.048]
    puts [format "Floorplan: history memories %.3f um apart" $stack_gap]
    set x [snap_down [expr {$core_right - $width}] 0.054]
    set stack [expr {[llength $memories] * ($height + $stack_gap) - $stack_gap}]
    set y [snap_down [expr {$core_bottom + ($core_top - $core_bottom - $stack) / 2.0}] 0.048]
    foreach memory $memories {
      place_fixed $memory $x $y R0
      set y [expr {$y + $height + $stack_gap}]
    }

    # Keep cells off a strip inside the west pins, beside the row end caps.
    # The pins stand on every track there, and their wires need the strip to fan out along the edge.
    set end_cap [microns [[[ord::get_db] findMaster [cell_name TAPCELL]] getWidth]]
    create_blockage -region [list [expr {$core_left + $end_cap}] $core_bottom \
      [expr {$core_left + $west_keepout}] $core_top]
  }
  bowfell_dsk {
    # Check the partition views against the outline
    set lanes [order_by_port [instances_of dsk_lane] rx_data\[0\] rx_data 100]
    set skew [lindex [instances_of dsk_skew] 0]
    foreach inst [concat $lanes [list $skew]] size {lane lane lane lane skew} {
      set master [$inst getMaster]
      set width [microns [$master getWidth]]
      set height [microns [$master getHeight]]
      if {abs($width - $outline(${size}_width)) > 0.001 || abs($height - $outline(${size}_height)) > 0.001} {
        error "[$master getName] is $width x $height um, the outline wants $outline(${size}_width) x $outline(${size}_height) um"
      }
    }

    # Stack the lanes on the west and the skew partition on the east
    for {set k 0} {$k < $lane_partitions} {incr k} {
      place_fixed [lindex $lanes $k] $outline(lane_x) $outline(lane_y,$k) R0
    }
    place_fixed $skew $outline(skew_x) $outline(skew_y) R0
  }
}

# Cut the rows and insert taps
set tap_cell [cell_name TAPCELL]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Nearest track of a layer, in microns
proc track_near {layer value} {
  if {![info exists ::track_list($layer)]} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    if {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set ::track_list($layer) [$grid getGridY]
    } else {
      set ::track_list($layer) [$grid getGridX]
    }
  }
  set tracks $::track_list($layer)
  set target [um $value]
  set index [lsearch -integer -sorted -bisect $tracks $target]
  set index [expr {max(0, min($index, [llength $tracks] - 2))}]
  set below [lindex $tracks $index]
  set above [lindex $tracks [expr {$index + 1}]]
  if {abs($target - $below) <= abs($above - $target)} {
    return [microns $below]
  }
  return [microns $above]
}

suppress_message PPL 70
proc place_edge_pins {names ys layer edge} {
  set x [expr {$edge eq "west" ? 0.0 : $::die_width}]
  foreach name $names y $ys {
    place_pin -pin_name $name -layer $layer -location [list $x [track_near $layer $y]] -force_to_die_boundary
  }
}

# Spread pins evenly, the first one north
proc spread_pins {names layer edge top bottom} {
  set pitch [expr {($top - $bottom) / [llength $names]}]
  set ys {}
  for {set i 0} {$i < [llength $names]} {incr i} {
    lappend ys [expr {$top - ($i + 0.5) * $pitch}]
  }
  place_edge_pins $names $ys $layer $edge
}

proc bits {name width {first 0}} {
  set names {}
  for {set i $first} {$i < $first + $width} {incr i} {
    lappend names [format "%s\[%d\]" $name $i]
  }
  return $names
}

# Place the pins by interface
switch $level {
  dsk_lane {
    # Lane words on the west
    spread_pins [bits rx_data 100] $west_pin_layer west $core_top $core_bottom

    # Read ports and marker events above the memories
    set east [bits am_round_phase 3]
    for {set l 0} {$l < 4} {incr l} {
      lappend east {*}[bits rd_addr 8 [expr {8 * $l}]] {*}[bits rd_en 1 $l] {*}[bits rd_data 51 [expr {51 * $l}]] \
        {*}[bits am_seen 1 $l] {*}[bits am_entry 8 [expr {8 * $l}]] {*}[bits am_phase 1 $l] \
        {*}[bits am_offset 5 [expr {5 * $l}]] {*}[bits am_lock 1 $l] {*}[bits am_lane 4 [expr {4 * $l}]] \
        {*}[bits am_lane_valid 1 $l]
    }

    # Pack them on whole M4 tracks from the north edge down
    set free [expr {$core_top - $sram_top - $halo_y}]
    set tracks [expr {int(floor($free / [llength $east] / 0.048))}]
    if {$tracks < 1} {
      error [format "%d east pins need %.2f um above the memories, %.2f um is free" \
        [llength $east] [expr {[llength $east] * 0.048}] $free]
    }
    set first [track_near $east_pin_layer [expr {$core_top - $tracks * 0.024}]]
    set ys {}
    for {set i 0} {$i < [llength $east]} {incr i} {
      lappend ys [expr {$first - $i * $tracks * 0.048}]
    }
    place_edge_pins $east $ys $east_pin_layer east
  }
  dsk_skew {
    # Read ports and marker events level with each lane partition's east pins
    source [file join $build_root dsk_lane 2_pins.tcl]
    set names {}
    set ys {}
    for {set k 0} {$k < $lane_partitions} {incr k} {
      foreach name [array names pin_place] {
        lassign $pin_place($name) side layer x y
        if {$side ne "east" || ![regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit]} {
          continue
        }
        if {$bus eq "am_round_phase"} {
          if {$k == 0} {
            lappend names $name
            lappend ys [expr {$outline(lane_y,$k) + $y - $outline(skew_y)}]
          }
          continue
        }
        lappend names [format "%s\[%d\]" $bus [expr {$bit + $k * $bus_width($bus)}]]
        lappend ys [expr {$outline(lane_y,$k) + $y - $outline(skew_y)}]
      }
    }
    place_edge_pins $names $ys $west_pin_layer west

    # Flags and trigger at the north end, then deskewed data in logical order.
    # The registers of dsk_valid and trig_cause also drive status pins on the north edge, so their east pins go north too.
    set east [concat dsk_valid dsk_am [bits dsk_am_offset 5] trig_fire [bits trig_cause 3] [bits dsk_data 400]]
    spread_pins $east $east_pin_layer east $core_top $core_bottom
  }
  bowfell_dsk {
    # Face each partition's west and east pins with their ports
    set facing_nets 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match rx_data* $name]} {
        set side west
        set layer $west_pin_layer
      } elseif {[string match dsk_* $name] || [string match trig_* $name]} {
        set side east
        set layer $east_pin_layer
      } else {
        continue
      }
      set facing {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $partition_cells} {
          set facing $iterm
        }
      }
      if {$facing eq {}} {
        error "port $name reaches no partition pin"
      }
      set box [$facing getBBox]
      place_edge_pins [list $name] [list [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] $layer $side
      incr facing_nets
    }
    puts "Floorplan: $facing_nets ports face their partition pins across the port bands"

    # Clock and reset in the channel between lanes 1 and 2
    set middle [expr {($outline(lane_y,1) + $outline(lane_y,2) + $outline(lane_height)) / 2.0}]
    place_edge_pins {clk rst_n} [list [expr {$middle + 0.5}] [expr {$middle - 0.5}]] $west_pin_layer west
  }
}

# Give the other pins to the north edge
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend north [$bterm getName]
  }
}
puts "Floorplan: [llength $north] pins on the north edge"
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $east_pin_layer -ver_layers $north_pin_layer

# Record the pin places for the levels that face them
set handle [open [file join $build_dir 2_pins.tcl] w]
puts $handle "# Pin places of $level, written by flow/floorplan.tcl"
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side north
  if {$x < 0.1} {
    set side west
  } elseif {$x > $die_width - 0.1} {
    set side east
  } elseif {$y < 0.1} {
    set side south
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  puts $handle [list set pin_place([$bterm getName]) [list $side $layer [format %.3f $x] [format %.3f $y]]]
  if {[regexp {^(\w+)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
    set bus_bits($bus) [expr {max($bit + 1, [info exists bus_bits($bus)] ? $bus_bits($bus) : 0)}]
  }
}
foreach bus [lsort [array names bus_bits]] {
  puts $handle [list set bus_width($bus) $bus_bits($bus)]
}
close $handle

# Keep the port bands' rows only at the pins
# A band holds only the buffers of the ports beside it, so a row of a band without a pin holds no cell, only its end cells
# and taps.
if {[info exists port_band_rows] && $port_band_rows eq "pins"} {
  set pin_ys(west) {}
  set pin_ys(east) {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < 0.1} {
      lappend pin_ys(west) $y
    } elseif {$x > $die_width - 0.1} {
      lappend pin_ys(east) $y
    }
  }
  set band_edge(west) [um [expr {$die_margin + $port_band + 0.01}]]
  set band_edge(east) [um [expr {$die_width - $die_margin - $port_band - 0.01}]]
  set band_cells {}
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      if {$x < $band_edge(west)} {
        dict lappend band_cells "west $y" $inst
      } elseif {$x >= $band_edge(east)} {
        dict lappend band_cells "east $y" $inst
      }
    }
  }
  set rows_removed 0
  set cells_removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $band_edge(west)} {
      set side west
    } elseif {[$box xMin] >= $band_edge(east)} {
      set side east
    } else {
      continue
    }
    set pinned 0
    foreach y $pin_ys($side) {
      if {$y >= [$box yMin] && $y <= [$box yMax]} {
        set pinned 1
        break
      }
    }
    if {$pinned} {
      continue
    }
    if {[dict exists $band_cells "$side [$box yMin]"]} {
      foreach inst [dict get $band_cells "$side [$box yMin]"] {
        odb::dbInst_destroy $inst
        incr cells_removed
      }
    }
    odb::dbRow_destroy $row
    incr rows_removed
  }
  puts "Floorplan: $rows_removed port band rows without a pin removed, with their $cells_removed end cells and taps"
}

# Report and save
report_design_area
save_stage 2_floorplan 1
