# Procedures of the second ECO

proc is_signal {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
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

# Clear dont_touch on a pin's instance and net before the pin is rewired
proc free_pin {iterm} {
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm]} {
      touch [$iterm getNet]
    }
  }
}

# Lock the cells outside a list, legalize, and free them again
# Returns the number of locked cells that the legalizer moved.
proc legalize_around {changed} {
  set keep [dict create]
  foreach inst $changed {
    dict set keep [$inst getName] 1
  }
  set locked {}
  set places [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  set moved 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
      incr moved
    }
  }
  check_placement
  stage_note "[llength $locked] unchanged cells locked during legalization, $moved of them moved"
  return $moved
}

# Destroy the wires of the touched nets
proc unroute_touched {} {
  set names {}
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lappend names $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $names
}

# Close the incremental global route, and stop on overflow
proc end_global_route {} {
  with_output_to_variable text {
    global_route -end_incremental
  }
  lassign [route_overflow $text] reserve overflow
  stage_note "$overflow gcell edges over their tracks after the incremental global route"
  if {$overflow > 0} {
    error "ECO: $overflow gcell edges over their tracks after the incremental global route"
  }
}

# Route the tracks
# The route can stop on a pin without access (DRT-1231) on a net it did not touch. Destroy that net's wires too and route again.
proc route_tracks {} {
  set violations [file join $::build_dir reports eco_route_drc.rpt]
  set cured {}
  for {set round 1} {1} {incr round} {
    if {![catch {detailed_route -output_drc $violations -droute_end_iter $::droute_end_iter -verbose 1} message]} {
      break
    }
    if {!([string match *DRT-1231* $message] || [string match {*No access point*} $message]) || $round >= $::eco_route_rounds} {
      error "ECO: detailed route failed: $message"
    }
    set nets {}
    foreach {- pin} [regexp -all -inline {No access point for ([^ .]+(?:\.[^ .]+)*)} $message] {
      set slash [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$slash > 0 && $inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    foreach {- name} [regexp -all -inline {net\s+(\S+)} $message] {
      set net [$::block findNet [string trim $name {'".,}]]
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
    set antennas [check_antennas -report_file [file join $::build_dir reports eco_antennas.rpt]]
    if {$antennas == 0 || $round >= $::eco_route_rounds} {
      break
    }
    stage_note "$antennas antenna violations, routing again"
    detailed_route -output_drc $violations -droute_end_iter $::droute_end_iter -verbose 1
  }
  stage_note "$antennas antenna violations"
  return [list $cured $antennas]
}

proc write_record {name lines} {
  set handle [open [file join $::build_dir reports $name] w]
  puts $handle [join $lines \n]
  close $handle
}

proc read_record {name} {
  set handle [open [file join $::build_dir reports $name]]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return $lines
}

# Scan chains

proc scan_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc scan_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

# List the nets that a net reaches through buffers and inverters, each with the inverters passed
proc scan_reach {net} {
  set reached [dict create $net 0]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] ne "A" || ![scan_repeater [$master getName]]} {
          continue
        }
        set output [[$iterm getInst] findITerm Y]
        set other [$output getNet]
        if {$other ne "NULL" && ![dict exists $reached $other]} {
          dict set reached $other [expr {[dict get $reached $current] + [scan_inverter [$master getName]]}]
          lappend following $other
        }
      }
    }
    set frontier $following
  }
  return $reached
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Follow one chain from scan_in to scan_out
# Returns the flops in order, or an error that names the break.
proc scan_trace {block bit} {
  set in_port [$block findBTerm [format "scan_in\[%d\]" $bit]]
  set out_port [$block findBTerm [format "scan_out\[%d\]" $bit]]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    error "chain $bit: no scan_in or scan_out port on a net"
  }
  set end [$out_port getNet]
  set net [$in_port getNet]
  set flops {}
  set limit [llength [$block getInsts]]
  while {[llength $flops] <= $limit} {
    set reached [scan_reach $net]
    set steps {}
    dict for {other inversions} $reached {
      foreach iterm [$other getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
          lappend steps [list [$iterm getInst] $inversions]
        }
      }
    }
    if {[llength $steps] == 0 && [dict exists $reached $end]} {
      if {[dict get $reached $end] % 2} {
        error "chain $bit: inverted on the way to scan_out\[$bit\]"
      }
      return $flops
    }
    if {[llength $steps] != 1} {
      error "chain $bit: broken after [llength $flops] flops"
    }
    lassign [lindex $steps 0] flop inversions
    if {$inversions % 2} {
      error "chain $bit: inverted between flops [llength $flops] and [expr {[llength $flops] + 1}]"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $bit: [$flop getName] drives nothing from QN"
    }
  }
  error "chain $bit: runs in a loop"
}

# Find the clock port and edge behind a clock pin, through buffers, inverters and clock gates
proc scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set master [[$driver getMaster] getName]
    incr inversions [scan_inverter $master]
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return {}
}

# List the flops that belong in a chain, which are all but the spares that no change has taken
proc scan_wanted {block} {
  set wanted {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lappend wanted $inst
  }
  return $wanted
}

# Check every chain and the coverage
# Returns a list of misses, and the chains as a dict of bit to flops.
proc scan_check {block chains_of} {
  set misses {}
  set chains [dict create]
  set chained [dict create]
  foreach {bit clock} $chains_of {
    if {[catch {scan_trace $block $bit} result]} {
      lappend misses $result
      continue
    }
    dict set chains $bit $result
    set domains [lsort -unique [lmap flop $result {scan_clock $flop}]]
    if {$domains ne [list [list $clock rise]]} {
      lappend misses "chain $bit: flops on [join $domains {, }], wanted $clock rising"
    }
    if {[regexp {(^|[./])stage1($|[^0-9A-Za-z])} [[lindex $result end] getName]]} {
      lappend misses "chain $bit: ends on a synchronizer's first stage"
    }
    foreach flop $result {
      if {[dict exists $chained [$flop getName]]} {
        lappend misses "[$flop getName] is in two chains"
      }
      dict set chained [$flop getName] $bit
    }
  }
  set plain {}
  set left {}
  foreach inst [scan_wanted $block] {
    if {![is_scan_flop $inst]} {
      lappend plain [$inst getName]
    } elseif {![dict exists $chained [$inst getName]]} {
      lappend left [$inst getName]
    }
  }
  if {[llength $plain] > 0} {
    lappend misses "[llength $plain] flops without scan, in no scan chain, such as [lindex $plain 0]"
  }
  if {[llength $left] > 0} {
    lappend misses "[llength $left] scan flops in no scan chain, such as [lindex $left 0]"
  }
  return [list $misses $chains]
}

# Write the chain list in the form of the layout's own
proc scan_write_list {path level chains_of chains} {
  set handle [open $path w]
  puts $handle "# Scan chains of $level after the second ECO, written by flow/eco2_procs.tcl"
  foreach {bit clock} $chains_of {
    set flops [dict get $chains $bit]
    puts $handle "chain $bit clock $clock flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  }
  close $handle
}
