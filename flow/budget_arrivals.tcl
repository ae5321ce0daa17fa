# Partition pin arrivals for the minimum budgets

# Time the levels flat, with every check of the flat timing
source [file join [file dirname [info script]] flat_timing.tcl]
set arrivals_file $::env(BUDGET_ARRIVALS)

# Apply the partitions' SRAM derates
# The top's constraints give the SRAMs only the derate of every cell. Where BUDGET_MEMORY_SDC names the partitions'
# constraints, their SRAM derate lines are applied too, since the budgets must count the SRAMs as the partitions do.
set memory_sdc_files {}
if {[info exists ::env(BUDGET_MEMORY_SDC)]} {
  set memory_sdc_files $::env(BUDGET_MEMORY_SDC)
}
set memory_derates 0
foreach path $memory_sdc_files {
  if {[catch {open $path} handle]} {
    miss "budgets" "cannot read $path: $handle"
    continue
  }
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s+\*/fakeram_\w+\]\s*$} $line]} {
      continue
    }
    tee -quiet -variable derate_text [list eval $line]
    check_messages $derate_text "budgets"
    note "applied from $path: $line"
    incr memory_derates
  }
  close $handle
}
if {$memory_sdc_files ne {} && $memory_derates == 0} {
  miss "budgets" "no SRAM derate in $memory_sdc_files"
}

# Take the hold buffers' delay out
# A budget counts what the source gives and what the receiver needs, not the hold padding that the old budgets called for.
set padded 0
foreach inst [get_cells -hierarchical *] {
  set name [lindex [split [get_full_name $inst] /] end]
  if {![regexp {^hold\d+$} $name] || ![string match BUF* [get_property $inst ref_name]]} {
    continue
  }
  set path [get_full_name $inst]
  set_assigned_delay -cell -from [get_pins $path/A] -to [get_pins $path/Y] 0
  incr padded
}
note "delay of $padded hold buffers set to 0"
if {$padded == 0} {
  miss "budgets" "no hold buffer found to take out"
}

# Average a partition copy's register clock arrivals, midway between early and late
proc mean_register_arrival {path} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $path/* $name]} {
      continue
    }
    set inst [get_cells [file dirname $name]]
    if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) >= 1e20} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    miss "budgets" "no clocked register in $path"
    return {}
  }
  return [list [expr {$total / $count}] $count]
}

# Take the earlier of a pin's rise and fall values, or none where no path reaches it
proc earliest {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  return [expr {$values eq {} ? {} : [tcl::mathfunc::min {*}$values]}]
}

proc latest_required {pin} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    set slack [get_property $pin slack_min_$edge]
    if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($arrival) < 1e20 && abs($slack) < 1e20} {
      lappend values [expr {$arrival - $slack}]
    }
  }
  return [expr {$values eq {} ? {} : [tcl::mathfunc::max {*}$values]}]
}

# Measure each pin of each partition copy
# An input's arrival is taken at its loads inside the copy, an output's need at its driver inside the copy.
set handle [open $arrivals_file w]
puts $handle "# Written by flow/budget_arrivals.tcl from the routed levels in $build_root, $corner corner, $mode mode"
if {$memory_sdc_files ne {}} {
  puts $handle "# SRAM derates of [join $memory_sdc_files { and }]"
}
puts $handle "mode,corner,instance,module,port,direction,mean_clock_ps,arrival_ps,required_ps"
set rows 0
set unmeasured 0
dict for {path module} $partitions {
  lassign [mean_register_arrival $path] mean registers
  if {$mean eq {}} {
    continue
  }
  note [format "%s: mean register arrival %.1f ps over %d registers" $path $mean $registers]
  foreach hpin [get_pins $path/*] {
    set port [lindex [split [get_full_name $hpin] /] end]
    set direction [get_property $hpin direction]
    set net [get_nets -quiet $path/$port]
    if {$net eq {}} {
      incr unmeasured
      continue
    }
    set arrival {}
    set required {}
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {[get_property $leaf is_hierarchical] || ![string match $path/* [get_full_name $leaf]]} {
        continue
      }
      set leaf_direction [get_property $leaf direction]
      if {$direction eq "input" && $leaf_direction eq "input"} {
        set value [earliest $leaf arrival_min]
        if {$value ne {} && ($arrival eq {} || $value < $arrival)} {
          set arrival $value
        }
      } elseif {$direction eq "output" && $leaf_direction eq "output"} {
        set arrival [earliest $leaf arrival_min]
        set required [latest_required $leaf]
      }
    }
    puts $handle [format "%s,%s,%s,%s,%s,%s,%.2f,%s,%s" $mode $corner $path $module $port $direction $mean \
      [expr {$arrival eq {} ? "none" : [format %.2f $arrival]}] [expr {$required eq {} ? "none" : [format %.2f $required]}]]
    incr rows
  }
}
close $handle
note "$rows pins written to $arrivals_file, $unmeasured without an inner net"
if {$rows == 0} {
  miss "budgets" "no partition pin measured"
}
if {$misses ne {}} {
  exit 1
}
