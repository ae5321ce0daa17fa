# Legal placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_repair
set db [ord::get_db]
set block [ord::get_db_block]

# Put spares for the parity change at the mouth of each memory's pin channel
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$spare_cells eq {} || ![$master isBlock] || [$master getName] ni $sram_cells} {
    continue
  }
  lassign $macro_halo halo_x halo_y
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[microns [$box xMax]] + $halo_x + 1.0}]
  } else {
    set x [expr {[microns [$box xMin]] - $halo_x - 3.0}]
  }
  set y [expr {[microns [$box yMax]] - 4.0}]
  set memory [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]

  # Tie their inputs low
  set tie [odb::dbInst_create $block [$db findMaster [cell_name TIELOx1]] "spare_tie_$memory"]
  set tie_net [odb::dbNet_create $block "spare_low_$memory"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation [um $x] [um $y]
  $tie setPlacementStatus PLACED

  # Keep the combinational spares from repairs, and leave the flops free for the clock tree builder
  foreach {name base count} $spare_cells {
    set master [$db findMaster [cell_name $base]]
    for {set i 0} {$i < $count} {incr i} {
      set spare [odb::dbInst_create $block $master "spare_${name}_${memory}_$i"]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {![$master isSequential]} {
        $spare setDoNotTouch 1
      }
      $spare setLocation [um $x] [um [expr {$y - 0.27 * ($spares % 12)}]]
      $spare setPlacementStatus PLACED
      incr spares
    }
  }
}

# Spread spare groups beside the logic that a later change may touch
# Each area is a name pattern of registers. Its registers, in order of x, are cut into as many runs as the area has groups,
# and a group of the mix, with a tie cell for its inputs, goes to the centre of each run.
if {[info exists spare_areas]} {
  set tie_master [$db findMaster [cell_name TIELOx1]]
  foreach {area pattern groups} $spare_areas {
    set points {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend points [list $x $y]
      }
    }
    if {[llength $points] < $groups} {
      error "spares: [llength $points] registers match $pattern, fewer than the $groups groups of area $area"
    }
    set points [lsort -integer -index 0 $points]
    for {set g 0} {$g < $groups} {incr g} {
      set run [lrange $points [expr {$g * [llength $points] / $groups}] [expr {($g + 1) * [llength $points] / $groups - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap point $run {lindex $point 0}]] / double([llength $run]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $run {lindex $point 1}]] / double([llength $run]))}]
      set group "${area}_$g"
      set tie [odb::dbInst_create $block $tie_master "spare_tie_$group"]
      set tie_net [odb::dbNet_create $block "spare_low_$group"]
      [$tie findITerm L] connect $tie_net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr spares
      foreach {base count} $spare_mix {
        set master [$db findMaster [cell_name $base]]
        set kind [expr {[$master isSequential] ? "flop" : [string tolower [regsub {x[0-9p]+$} $base {}]]}]
        for {set i 0} {$i < $count} {incr i} {
          set spare [odb::dbInst_create $block $master "spare_${kind}_${group}_$i"]
          foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
          if {![$master isSequential]} {
            $spare setDoNotTouch 1
          }
          $spare setLocation $x $y
          $spare setPlacementStatus PLACED
          incr spares
        }
      }

      # Keep repairs from splitting the tie net, which gave each input of the spare flops a tie cell of its own
      $tie_net setDoNotTouch 1
    }
  }
}
if {$spares > 0} {
  puts "Legal placement: $spares spare cells placed"
}
connect_supplies

# Legalize and check
detailed_placement
check_placement -verbose
save_stage 4_place 1

# Report placed timing at the slow corner
read_timing_libraries
read_constraints
estimate_parasitics -placement
set timing [file join $build_dir reports 4_place_timing.rpt]
tee -file $timing {report_wns -digits 1}
tee -file $timing -append {report_tns -digits 1}
tee -file $timing -append {report_worst_slack -max -digits 1}
tee -file $timing -append {report_design_area}

# Count the standard cells, taps and spares included
set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
tee -file $timing -append [list puts "Standard cells $cell_count"]
tee -file $timing -append -quiet {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1}
tee -file $timing -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}

# Write the abstract and timing view that the top is placed with
if {$level ne "bowfell_dsk"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir ${level}_placed.lef]
  write_timing_model [file join $build_dir ${level}_placed.lib]
}
