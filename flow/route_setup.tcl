# Setup after placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir route.cfg.tcl]
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne {}} {
  source $::env(LAYOUT_SETTINGS)
}
set stage_start [clock seconds]
set view_dir [file join $build_dir views]
set lib_dir [file join $platform_dir lib NLDM]

proc stage_note {text} {
  puts "$::stage_name: $text"
}

proc stage_done {} {
  stage_note [format "done in %d s" [expr {[clock seconds] - $::stage_start}]]
}

# List one corner's Liberty files
proc corner_libraries {corner} {
  set files {}
  foreach flavour $::flavours {
    foreach {family date} $::library_dates {
      set stem asap7sc7p5t_${family}_${flavour}VT_$::corner_tag($corner)_nldm_$date
      lappend files [lindex [glob [file join $::lib_dir $stem.lib*]] 0]
    }
  }
  foreach memory $::sram_cells {
    lappend files [file join $::lib_dir $memory.lib]
  }
  foreach partition $::partition_cells {
    lappend files [file join $::build_root $partition views ${partition}_$corner.lib]
  }
  return $files
}

# Read one or more corners
proc read_corner_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach path [corner_libraries $corner] {
        read_liberty -corner $corner $path
      }
    }
  } else {
    foreach path [corner_libraries $corners] {
      read_liberty $path
    }
  }
}

# Compare placed and final abstracts
# The top is placed with the partitions' placed abstracts, so it must be placed again if a final one differs.
proc check_partition_abstracts {} {
  foreach partition $::partition_cells {
    set texts {}
    foreach path [list [file join $::build_root $partition ${partition}_placed.lef] \
        [file join $::build_root $partition views $partition.lef]] {
      set handle [open $path]
      lappend texts [regsub -all -line {^.*generated-by.*$} [read $handle] {}]
      close $handle
    }
    if {[lindex $texts 0] ne [lindex $texts 1]} {
      error "$partition: its final abstract differs from the placed one, so the top must be placed again"
    }
    stage_note "$partition final abstract equals the placed one"
  }
}

# Write a constraint copy for layout or views
# The layout copy frees scan_en, so that repair also pads the hold of the shift paths into SI,
# and scan_mode, so that repair also buffers its long net to the partitions for slew.
# In a partition it also takes the inputs that the top drives straight from its ports as early, because the top times them against its deeper tree.
# The view copy drops the input drivers, because a timing model counts the clock port's driver into every arc.
proc constraint_copy {purpose} {
  set handle [open $::sdc_file]
  set lines [split [read $handle] \n]
  close $handle
  switch $purpose {
    layout {set pattern {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+(scan_en|scan_mode)\]}}
    view {set pattern {^\s*set_driving_cell\s}}
  }
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp $pattern $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  if {$dropped == 0} {
    error "constraint copy for $purpose: no line of $::sdc_file matches $pattern"
  }
  if {$purpose eq "layout" && $::partition_cells eq {}} {
    lappend kept "" "# Inputs driven straight from the top's ports"
    set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
    foreach port $::straight_inputs {
      if {[lsearch -glob $names $port] >= 0} {
        lappend kept "set_input_delay {*}\$outside -min -$::straight_input_hold_margin \[get_ports {$port}\]"
      }
    }
  }
  set copy [file join $::build_dir $::level.$purpose.sdc]
  set handle [open $copy w]
  puts $handle "# Written by flow/route_setup.tcl from $::sdc_file, less $dropped line(s) for the $purpose"
  puts $handle [join $kept \n]
  close $handle
  return $copy
}

# Read constraints and wire values
proc read_route_constraints {sdc} {
  read_sdc $sdc
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer $::clock_wire_layer
  if {$::partition_cells ne {}} {
    foreach {layer resistance} $::power_layer_resistance {
      set_layer_rc -layer $layer -resistance $resistance -capacitance 0
    }
  }
  set_dont_use $::dont_use_cells
  set_signoff_parts -noise_cures 0
}

# Repair hold
# Free the release's delay cells for this repair alone, since setup repair would take them for buffers.
proc repair_hold {} {
  set delay_cells {}
  if {$::hold_delay_cells ne {}} {
    set delay_cells [get_lib_cells [lmap base $::hold_delay_cells {format */%s_ASAP7_75t_* $base}]]
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_options
  if {$delay_cells ne {}} {
    set_dont_use $delay_cells
  }
}

# Take out repair chains that gain nothing
# A chain is two or more repair buffers or inverters in a row, each the only load of the one before, with an even number
# of inverters. Where the paths through a chain and through its driver keep more setup slack than the release's limit,
# the chain shields no late path, and its loads go back onto the chain's input net. All such chains come out in one trial, with a design repair for slew and load after, and the
# trial stays only if the worst setup slack of each corner stays at the margin, or where it was below, falls by no more
# than the release's tolerance, which is under the spread of the estimate on global routes.
proc repair_chain_cell {inst} {
  return [expr {[regexp {^(rebuffer|load_slew|max_length|max_cap|wire|split)[0-9]+$} [$inst getName]]
    && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc remove_idle_repair_chains {} {
  if {$::idle_chain_slack eq {}} {
    return
  }
  set block [ord::get_db_block]
  set idle {}
  set chains 0
  foreach inst [$block getInsts] {
    if {![repair_chain_cell $inst]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL" && [repair_chain_cell [$driver getInst]]
        && [llength [signal_loads [[[$driver getInst] findITerm Y] getNet]]] == 1} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set loads [signal_loads [[[lindex $chain end] findITerm Y] getNet]]
      if {[llength $loads] != 1 || ![repair_chain_cell [[lindex $loads 0] getInst]]} {
        break
      }
      lappend chain [[lindex $loads 0] getInst]
    }
    set inverters [llength [lsearch -all [lmap cell $chain {string match INV* [[$cell getMaster] getName]}] 1]]
    set kept_loads [lmap iterm [signal_loads [[[lindex $chain end] findITerm Y] getNet]] {expr {[[$iterm getInst] isDoNotTouch] ? 1 : [continue]}}]
    if {[llength $chain] < 2 || $inverters % 2 || $kept_loads ne {}} {
      continue
    }
    incr chains
    set pins [list [get_pins [[lindex $chain end] getName]/Y]]
    if {$driver ne "NULL"} {
      lappend pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    set slacks [lmap pin $pins {get_property $pin slack_max}]
    if {[lsearch -not -regexp $slacks {^-?[0-9.e+]+$}] < 0 && [tcl::mathfunc::min {*}$slacks] > $::idle_chain_slack} {
      lappend idle $chain
    }
  }
  set cells [llength [concat {*}$idle]]
  stage_note "[llength $idle] of $chains repair chains keep over $::idle_chain_slack ps of setup slack, $cells cells"
  if {$idle eq {}} {
    return
  }
  set before [lmap corner $::repair_corners {sta::worst_slack -max -corner $corner}]
  begin_trial
  foreach chain $idle {
    set input_net [[[lindex $chain 0] findITerm A] getNet]
    set output_net [[[lindex $chain end] findITerm Y] getNet]
    foreach iterm [signal_loads $output_net] {
      $iterm disconnect
      $iterm connect $input_net
    }
    foreach cell $chain {
      odb::dbInst_destroy $cell
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  repair_design
  estimate_parasitics -global_routing
  set worst [lmap corner $::repair_corners {sta::worst_slack -max -corner $corner}]
  set lost 0
  foreach old $before new $worst {
    if {$new < min($old, $::setup_margin) - $::idle_chain_tolerance} {
      set lost 1
    }
  }
  if {$lost} {
    end_trial -undo
    stage_note "chains kept: the worst setup slack would be [join [lmap value $worst {format %.1f $value}] {, }] ps"
  } else {
    end_trial -keep
    stage_note "$cells cells of idle repair chains removed, worst setup slack [join [lmap value $worst {format %.1f $value}] {, }] ps"
  }
}

# Read a global route's overflow summary
# Edges over the reserve alone are counted apart, because their tracks are still free for the detailed router.
proc route_overflow {text} {
  puts -nonewline $text
  if {![regexp {GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by [0-9]+ tracks; ([^\n]*)} $text -> edges rest]} {
    if {[string match *GRT-9010* $text]} {
      error "global route: unread overflow summary"
    }
    return {0 0}
  }
  if {$rest eq "all have free tracks."} {
    return [list $edges 0]
  }
  return [list $edges $edges]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Measure clk at a pin
# Returns the early, late and middle arrival of its rising edge at the slow corner.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [list $early $late [expr {($early + $late) / 2}]]
}

# Report slack by corner
proc report_corner_slack {when} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set setup [sta::worst_slack -max -corner $corner]
    set setup_total [sta::total_negative_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set hold_total [sta::total_negative_slack -min -corner $corner]
    stage_note [format "%s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f) %s" \
      $corner $setup $setup_total $hold $hold_total $when]
  }
}
