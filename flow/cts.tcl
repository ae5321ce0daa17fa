# Clock tree

set stage_name "Clock tree"
source [file join [file dirname [info script]] route_setup.tcl]
load_stage 4_place
set block [ord::get_db_block]
check_partition_abstracts
read_corner_libraries $repair_corners
set layout_sdc [constraint_copy layout]
read_route_constraints $layout_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Release the placement fences
# Fenced cells keep their places, and the hold buffers that repairs add beside them need not fit inside.
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# Repair slew and load
estimate_parasitics -placement
repair_design

# Count the scan_en tree
proc buffer_tree {net} {
  set buffers 0
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [buffer_tree [$output getNet]] more widest
          incr buffers $more
          set fanout [expr {max($fanout, $widest)}]
        }
      }
    }
  }
  return [list $buffers $fanout]
}
lassign [buffer_tree [[$block findBTerm scan_en] getNet]] buffers widest
stage_note "scan_en drives $buffers buffers, the widest net of its tree has $widest loads"

# Take the memories off the clock
# Left on it, they would get a macro tree of their own, far ahead of their registers.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_cells} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "clk"} {
      lappend memory_clocks $iterm
      $iterm disconnect
    }
  }
}
stage_note "[llength $memory_clocks] memory clock pins taken off the tree"

# Build the trees
set clock_cells [lmap base $clock_buffers {cell_name $base $clock_flavour}]
set root_cell [cell_name $clock_root_buffer $clock_flavour]
clock_tree_synthesis -buf_list $clock_cells -root_buf $root_cell -max_skew $clock_max_skew
set ::clock_tree_built 1

# Buffer clocks left without a tree
# The tree builder may leave a clock of a few registers on its port net, which counts as no tree.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        incr bare
      }
    }
    if {$bare > 0} {
      insert_buffer -net [[$bterm getNet] getName] -buffer_cell $root_cell -buffer_name clock_root
      stage_note "[get_name $clock] fed $bare registers straight from its port, now through a root buffer"
    }
  }
}

# Measure the insertion delay
# Take off the port's arrival, which comes from the driver that the constraints put outside the partition.
proc mean_insertion {} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival clk slow] - [lindex [clock_arrival [get_ports clk]] 2]}]
}

# Pad a partition's tree
set port [$block findBTerm clk]
lassign [box_centre [$port getBBox]] port_x port_y
if {$partition_cells eq {}} {
  set insertion [mean_insertion]
  stage_note [format "insertion delay %.1f ps after the builder, target %d ps" $insertion $clock_insertion_target]
  if {$insertion > $clock_insertion_target + $clock_insertion_tolerance} {
    error [format "clock tree: the insertion delay of %.1f ps is over the common target, which must then rise for every partition" $insertion]
  }
  set pads 0
  while {$insertion < $clock_insertion_target - $clock_insertion_tolerance} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell [cell_name $clock_delay_buffer $clock_flavour] \
      -buffer_name clock_pad -location [list [microns $port_x] [microns $port_y]]
    incr pads
    set insertion [mean_insertion]
    if {$pads > 40} {
      error "clock tree: 40 pad buffers leave the insertion delay at $insertion ps"
    }
  }
  stage_note [format "insertion delay %.1f ps with %d pad buffers" $insertion $pads]
}

# Collect the ungated tree of clk
set tree_nets [list [$port getNet]]
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
  foreach iterm [[lindex $tree_nets $i] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend tree_nets [$output getNet]
      }
    }
  }
}

# Hang the memories on the tree
# Each gets a buffer of its own on the nearby tree net whose arrival comes closest to its advance on the registers.
set mean [mean_clock_arrival clk slow]
set wanted [expr {$mean - $memory_clock_advance - $memory_buffer_delay}]
foreach iterm $memory_clocks {
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set best {}
  foreach net $tree_nets {
    set reach {}
    foreach load [$net getITerms] {
      lassign [box_centre [$load getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$reach eq {} || $distance < $reach} {
        set reach $distance
      }
    }
    set driver [$net getFirstOutput]
    if {$reach eq {} || $driver eq "NULL" || $reach > [um $memory_clock_reach]} {
      continue
    }
    set arrival [lindex [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]] 1]
    set gap [expr {abs($arrival - $wanted)}]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq {}} {
    error "clock tree: no net of the tree within $memory_clock_reach um of [[$iterm getInst] getName]"
  }
  $iterm connect [lindex $best 0]
  set memory [[$iterm getInst] getName]
  insert_buffer -buffer_cell [cell_name $memory_buffer $clock_flavour] -load_pins [list [get_full_name [get_pins $memory/clk]]] \
    -buffer_name memory_clock -net_name memory_clock -location [list [microns $pin_x] [microns $pin_y]]
  estimate_parasitics -placement
  stage_note [format "%s clocked at %.1f ps from %s, registers at %.1f ps" \
    $memory [lindex [clock_arrival [get_pins $memory/clk]] 1] [[lindex $best 0] getName] $mean]
}

# Time the ports against the tree
# Read the constraints again, because port delays take their reference register from the tree only as they are read.
read_sdc $layout_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "after the tree"

# Repair setup
repair_design
repair_timing -setup -setup_margin $setup_margin
report_corner_slack "after the setup repair"

# Repair hold at both corners
if {$cts_hold_repair} {
  repair_hold
}
report_corner_slack "after the hold repair"

# Legalize
detailed_placement -report_file_name [file join $build_dir reports 5_cts_unplaced.rpt]
check_placement
estimate_parasitics -placement
report_corner_slack "legalized"

# Report the clocks
set report [file join $build_dir reports 5_cts.rpt]
tee -file $report {report_clock_latency -digits 1}
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_clock_skew -hold -digits 1}
tee -file $report -append {report_design_area}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $repair_corners {
    stage_note [format "%s mean register arrival %.1f ps at %s" $name [mean_clock_arrival $name $corner] $corner]
  }
}
save_stage 5_cts
stage_done
