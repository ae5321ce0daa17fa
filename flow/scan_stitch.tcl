# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_gpl
set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  set start $net
  set port {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[info exists ::clock_of($net)]} {
      set port $::clock_of($net)
      break
    }
    set port {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne {}} {
      break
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
  set ::clock_of($start) $port
  return $port
}

# Sort the scan flops by clock
set flops_of {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq {}} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of $port [list $inst [microns $x] [microns $y]]
}
if {$unclocked ne {}} {
  error "[llength $unclocked] scan flops reach no clock port, such as [lindex $unclocked 0]"
}
set chains_of {}
foreach {bit clock} $scan_chains {
  dict lappend chains_of $clock $bit
}
foreach clock [dict keys $flops_of] {
  if {![dict exists $chains_of $clock]} {
    error "clock $clock has [llength [dict get $flops_of $clock]] scan flops and no chain"
  }
}

# Order flops in bands, west to east and back, moving north or south
proc serpentine {flops band north_first} {
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend banded [expr {int(floor($y / $band))}] $flop
  }
  set order [lsort -integer [dict keys $banded]]
  if {$north_first} {
    set order [lreverse $order]
  }
  set path {}
  set eastward 1
  foreach key $order {
    set row [lsort -real -index 1 [dict get $banded $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    set path [concat $path $row]
    set eastward [expr {!$eastward}]
  }
  return $path
}

# Keep a synchronizer's first stage off the end of a chain
proc is_first_stage {inst} {
  return [regexp {(^|[./])stage1($|[^0-9A-Za-z])} [$inst getName]]
}

# Flops that reset leaves known, where the level asks that every chain end on one
# Both resets are held active and the scan inputs off, with every other input unknown. A flop is known once its D pin is
# constant and each clock gate on its clock path is open; its output is then held at that value, and the search goes on
# for as many clock cycles as the shortest reset lasts. Flops behind a partition's pins count as unknown.
set reset_known {}
set chain_end_reset [expr {[info exists chain_end_reset] && $chain_end_reset}]
if {$chain_end_reset} {
  read_timing_libraries
  set held {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && ([string match *rst_n $name] || $name in {scan_en scan_mode})} {
      set_case_analysis 0 [get_ports $name]
      lappend held $name
    }
  }
  if {[lsearch -glob $held *rst_n] < 0} {
    error "chain ends: $level has no reset input to hold"
  }
  proc pin_value {inst pin} {
    set sta_pin [sta::find_pin "[$inst getName]/$pin"]
    if {$sta_pin eq "NULL" || $sta_pin eq {}} {
      error "chain ends: no pin $pin on [$inst getName]"
    }
    return [sta::pin_sim_logic_value $sta_pin]
  }
  # A clock path passes buffers, inverters and open clock gates only
  proc clock_open {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {}} {
        return 1
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        if {[pin_value $driver ENA] ne "1" && [pin_value $driver SE] ne "1"} {
          return 0
        }
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        return 0
      }
    }
    return 0
  }
  set scan_flops [lmap flop [concat {*}[dict values $flops_of]] {lindex $flop 0}]
  set reset_cycles 64
  for {set cycle 0} {$cycle < $reset_cycles} {incr cycle} {
    set settled {}
    foreach inst $scan_flops {
      if {[dict exists $reset_known $inst]} {
        continue
      }
      set value [pin_value $inst D]
      if {$value in {0 1} && [clock_open $inst]} {
        lappend settled $inst $value
      }
    }
    if {$settled eq {}} {
      break
    }
    foreach {inst value} $settled {
      dict set reset_known $inst $value
      set_case_analysis [expr {1 - $value}] [sta::find_pin "[$inst getName]/QN"]
    }
  }
  set unknown {}
  foreach inst $scan_flops {
    if {![dict exists $reset_known $inst]} {
      lappend unknown [$inst getName]
    }
  }
  set ends [open [file join $build_dir 4_chain_ends.txt] w]
  puts $ends "# Scan chain ends of $level, written by flow/scan_stitch.tcl"
  puts $ends "held at 0: $held"
  puts $ends "scan flops [llength $scan_flops], known after reset [dict size $reset_known] within $cycle cycles, unknown [llength $unknown]"
  foreach name [lsort $unknown] {
    puts $ends "unknown $name"
  }
  puts "Scan stitch: [dict size $reset_known] of [llength $scan_flops] scan flops known after reset, [llength $unknown] unknown"
}

proc net_of_output {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Split each clock's flops into strips and stitch one chain per strip
set report [open [file join $build_dir 4_scan_chains.txt] w]
puts $report "# Scan chains of $level, written by flow/scan_stitch.tcl"
dict for {clock bits} $chains_of {
  if {![dict exists $flops_of $clock]} {
    error "chains on clock $clock find no scan flops"
  }
  set flops [lsort -real -index 1 [dict get $flops_of $clock]]
  set count [llength $bits]
  set total [llength $flops]
  for {set i 0} {$i < $count} {incr i} {
    set bit [lindex $bits $i]
    set strip [lrange $flops [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]

    # Go south along the west half and back north along the east half
    set half [expr {[llength $strip] / 2}]
    set path [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $chain_band 1] \
      [serpentine [lrange $strip $half end] $chain_band 0]]

    # Keep the flops of one clock net together where the level asks for it
    # A shift hop between a gated and a free branch of the tree needs hold buffers, so each group is stitched whole where the path first meets it.
    if {$chain_groups_by_clock_net} {
      set members {}
      foreach flop $path {
        dict lappend members [[[lindex $flop 0] findITerm CLK] getNet] $flop
      }
      set grouped {}
      foreach flop $path {
        set key [[[lindex $flop 0] findITerm CLK] getNet]
        if {[dict exists $members $key]} {
          set grouped [concat $grouped [dict get $members $key]]
          dict unset members $key
        }
      }
      set path $grouped
    }
    set insts [lmap flop $path {lindex $flop 0}]
    set last [expr {[llength $insts] - 1}]
    if {$chain_end_reset} {
      # End the chain on the last flop in path order that reset leaves known and that is no synchronizer's first stage
      for {set j $last} {$j > 0 && ([is_first_stage [lindex $insts $j]] || ![dict exists $reset_known [lindex $insts $j]])} {incr j -1} {}
      set end [lindex $insts $j]
      if {[is_first_stage $end] || ![dict exists $reset_known $end]} {
        error "chain $bit holds no flop that reset leaves known"
      }
      puts $ends "chain $bit end [$end getName] value [dict get $reset_known $end] moved from [expr {$last - $j}] places before the end"
    } else {
      for {set j $last} {$j > 0 && [is_first_stage [lindex $insts $j]]} {incr j -1} {}
      if {[is_first_stage [lindex $insts $j]]} {
        error "chain $bit holds only synchronizer first stages"
      }
    }
    set insts [concat [lreplace $insts $j $j] [list [lindex $insts $j]]]

    # Wire scan_in through every flop to scan_out
    set in_port [$block findBTerm [format "scan_in\[%d\]" $bit]]
    set out_port [$block findBTerm [format "scan_out\[%d\]" $bit]]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "chain $bit has no scan_in or scan_out port"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$in_port getName]]
      $in_port connect $net
    }
    foreach inst $insts {
      [$inst findITerm SI] connect $net
      set net [net_of_output $inst]
    }
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    $out_port connect $net

    puts $report "chain $bit clock $clock flops [llength $insts] first [[lindex $insts 0] getName] last [[lindex $insts end] getName]"
    puts "Scan stitch: chain $bit on $clock, [llength $insts] flops"
  }
}
close $report
if {$chain_end_reset} {
  close $ends
}
save_stage 4_stitched
