# Outline of the three levels

# Read a level's settings apart from the running stage
proc level_settings {name} {
  set settings [interp create]
  $settings eval [list source [file join $::flow_dir $name.cfg.tcl]]
  set area [file join $::build_root $name 1_area.tcl]
  if {[file exists $area]} {
    $settings eval [list source $area]
  }
  return $settings
}

proc snap {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

set top_settings [level_settings bowfell_dsk]
set lane_settings [level_settings dsk_lane]
set skew_settings [level_settings dsk_skew]
foreach name {outline_aspect lane_partitions partition_channel column_channel north_band
              die_margin south_margin place_grid_x place_grid_y lane_min_height tap_distance port_band} {
  set $name [$top_settings eval set $name]
}

# Find the core area that each partition needs at its utilization
set tap_width 0.108
foreach {part settings} [list lane $lane_settings skew $skew_settings] {
  foreach name {cell_area macro_area core_utilization core_margin placement_growth} {
    if {![$settings eval info exists $name]} {
      error "outline: the $part partition has no $name, so its area stage must run first"
    }
  }
  set growth [expr {1.0 + [$settings eval set placement_growth]}]
  set cells [expr {[$settings eval set cell_area] * $growth + [$settings eval set macro_area]}]
  set share [expr {[$settings eval set core_utilization] - $tap_width / $tap_distance}]
  set core_needed($part) [expr {$cells / $share}]
  set margin($part) [expr {2.0 * [$settings eval set core_margin]}]
}
foreach settings [list $top_settings $lane_settings $skew_settings] {
  interp delete $settings
}

# Derive the outline from one lane height
proc outline_for {lane_height} {
  upvar #0 core_needed needed margin margin
  set lane_width [expr {$needed(lane) / ($lane_height - $margin(lane)) + $margin(lane)}]
  set skew_height [expr {$::lane_partitions * $lane_height + ($::lane_partitions - 1) * $::partition_channel}]
  set skew_width [expr {$needed(skew) / ($skew_height - $margin(skew)) + $margin(skew)}]
  set die_width [expr {2.0 * $::die_margin + $lane_width + $::column_channel + $skew_width}]
  set die_height [expr {$::south_margin + $skew_height + $::north_band + $::die_margin}]
  return [list $lane_width $skew_height $skew_width $die_width $die_height]
}

# Solve for the aspect ratio by bisection
set low 20.0
set high 400.0
for {set step 0} {$step < 60} {incr step} {
  set middle [expr {($low + $high) / 2.0}]
  lassign [outline_for $middle] lane_width skew_height skew_width die_width die_height
  if {$die_height / $die_width < $outline_aspect} {
    set low $middle
  } else {
    set high $middle
  }
}

# Snap the partitions to the placement grid
if {$middle < $lane_min_height} {
  puts [format "Outline: lane height %.2f um raised to %.2f um" $middle $lane_min_height]
  set middle $lane_min_height
}
set outline(lane_height) [snap $middle $place_grid_y]
set core_height [expr {$outline(lane_height) - $margin(lane)}]
set outline(lane_width) [snap [expr {$core_needed(lane) / $core_height + $margin(lane)}] $place_grid_x]
set outline(skew_height) [format %.3f [expr {$lane_partitions * $outline(lane_height) + ($lane_partitions - 1) * $partition_channel}]]
set core_height [expr {$outline(skew_height) - $margin(skew)}]
set outline(skew_width) [snap [expr {$core_needed(skew) / $core_height + $margin(skew)}] $place_grid_x]

# Place the partitions in the die, with the port bands outside them
# The bands come after the aspect is solved, so that they leave the partitions as they are.
set outline(die_width) [format %.3f [expr {2.0 * ($die_margin + $port_band) + $outline(lane_width) + $column_channel + $outline(skew_width)}]]
set outline(die_height) [format %.3f [expr {ceil(($south_margin + $outline(skew_height) + $north_band + $die_margin) / 0.27 - 1e-6) * 0.27}]]
set outline(lane_x) [format %.3f [expr {$die_margin + $port_band}]]
for {set k 0} {$k < $lane_partitions} {incr k} {
  set outline(lane_y,$k) [format %.3f [expr {$south_margin + ($lane_partitions - 1 - $k) * ($outline(lane_height) + $partition_channel)}]]
}
set outline(skew_x) [format %.3f [expr {$die_margin + $port_band + $outline(lane_width) + $column_channel}]]
set outline(skew_y) [format %.3f $south_margin]

puts [format "Outline: lane %.3f x %.3f um, skew %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $outline(lane_width) $outline(lane_height) $outline(skew_width) $outline(skew_height) \
  $outline(die_width) $outline(die_height) [expr {$outline(die_height) / $outline(die_width)}]]
