# Flat timing across the levels

set level $::env(LEVEL)
set build_root $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORTS)
set session ${corner}_$mode
set start [clock seconds]
set misses {}
file mkdir $report_dir

# Report progress and misses
proc note {text} {
  puts "Flat timing $::session: $text"
}

proc miss {rule detail} {
  lappend ::misses $rule
  puts "MISS $::session $rule: $detail"
}

# Write a slack, or none where no path was timed
proc slack_text {value} {
  if {abs($value) >= 1e20} {
    return "none"
  }
  return [format "%.1f" $value]
}

# Name up to five items of a long list
proc first_items {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

# Cap the threads at four
set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count [expr {min($::env(THREADS), 4)}]
}
set_thread_count $thread_count

# Name the libraries of the corner
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  error "flat timing: no corner $corner, only [dict keys $corner_tags]"
}
set corner_tag [dict get $corner_tags $corner]
set flavours {R L SL}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set memories {fakeram_256x64 fakeram_256x128}
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

# Name each level's netlist, parasitics and constraints
set partitions {u_lane0 dsk_lane u_lane1 dsk_lane u_lane2 dsk_lane u_lane3 dsk_lane u_skew dsk_skew}
set netlists {}
foreach module [concat [lsort -unique [dict values $partitions]] $level] {
  dict set netlists $module [file join $build_root $module 6_final.v]
}
set top_parasitics [file join $build_root $level 6_final_$corner.spef]
set partition_parasitics {}
dict for {path module} $partitions {
  dict set partition_parasitics $path [file join $build_root $module 6_final_$corner.spef]
}
set sdc_dir constraints
if {[info exists ::env(FLAT_SDC_DIR)] && $::env(FLAT_SDC_DIR) ne {}} {
  set sdc_dir $::env(FLAT_SDC_DIR)
}
set sdc_file [file join $sdc_dir $level.$mode.sdc]

# Read a test's changes to the settings
if {[info exists ::env(FLAT_SETTINGS)] && $::env(FLAT_SETTINGS) ne {}} {
  source $::env(FLAT_SETTINGS)
  note "settings changed by $::env(FLAT_SETTINGS)"
}

# List the Liberty files of the corner
set liberty_files {}
foreach flavour $flavours {
  foreach {family date} $library_dates {
    set stem asap7sc7p5t_${family}_${flavour}VT_${corner_tag}_nldm_$date
    set found [glob -nocomplain [file join $lib_dir $stem.lib*]]
    if {$found eq {}} {
      miss "files" "no Liberty file $stem in $lib_dir"
    } else {
      lappend liberty_files [lindex $found 0]
    }
  }
}
foreach memory $memories {
  lappend liberty_files [file join $lib_dir $memory.lib]
}

# Check that every input is there
set inputs [concat $liberty_files [dict values $netlists] [list $top_parasitics] [dict values $partition_parasitics] [list $sdc_file]]
set absent {}
foreach path $inputs {
  if {![file isfile $path]} {
    lappend absent $path
  }
}
foreach path [lsort -unique $absent] {
  miss "files" "$path is missing"
}
note "[llength [lsort -unique $inputs]] input files looked for, [llength [lsort -unique $absent]] missing"

# Stop where a netlist or the constraints are missing, because nothing can then be linked or timed
foreach path [concat [dict values $netlists] [list $sdc_file]] {
  if {$path in $absent} {
    note "stopped before linking"
    exit 1
  }
}

# Turn the warnings and errors of a step into misses
# A warning that names parasitics is a parasitics miss whichever step prints it, and each message counts once.
set messages_seen {}
proc check_messages {text rule} {
  foreach line [split $text \n] {
    set line [string trim $line]
    if {![regexp {WARNING|ERROR|not found|matches nothing} $line] || $line in $::messages_seen} {
      continue
    }
    lappend ::messages_seen $line
    if {[regexp {parasitic} $line]} {
      miss "parasitics" $line
    } else {
      miss $rule $line
    }
  }
}

# Check that each level's parasitics belong to it and are not older than its netlist
proc check_parasitics_file {path module} {
  set handle [open $path]
  set head [read $handle 2000]
  close $handle
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design]} {
    miss "parasitics" "$path has no *DESIGN line"
    return 0
  }
  if {$design ne $module} {
    miss "parasitics" "$path describes $design, not $module"
    return 0
  }
  set netlist [dict get $::netlists $module]
  if {[file mtime $path] < [file mtime $netlist]} {
    miss "parasitics" "$path is older than $netlist"
    return 0
  }
  return 1
}

# Read the cells, memories and libraries
# Read the cell abstracts of every flavour, so that a flavour left out of the Liberty shows as cells without timing.
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach memory $memories {
  read_lef [file join $lef_dir $memory.lef]
}
set liberty_read 0
foreach path $liberty_files {
  if {$path ni $absent} {
    read_liberty $path
    incr liberty_read
  }
}
note "read $liberty_read Liberty files of the $corner_tag corner, flavours $flavours"

# Link the top over the partitions' netlists
# Keep the hierarchy, so that each partition's parasitics land on its own copy.
dict for {module path} $netlists {
  read_verilog $path
}
if {[catch {link_design -hier $level} error]} {
  miss "link" "$level does not link: $error"
  exit 1
}

# Check the partition copies
# The link gives each copy after the first a module of its own, named after the copy.
dict for {path module} $partitions {
  set inst [get_cells -quiet $path]
  if {$inst eq {}} {
    miss "link" "there is no partition instance $path"
    continue
  }
  set reference [get_property $inst ref_name]
  if {$reference ne $module && $reference ne "${module}_$path"} {
    miss "link" "$path is a $reference, not a $module"
  }
}

# Find cells without timing
# Taps have no Liberty cell and no signal pins, so they are passed.
set block [ord::get_db_block]
set instance_count 0
set master_counts {}
foreach inst [$block getInsts] {
  incr instance_count
  dict incr master_counts [[$inst getMaster] getName]
}
set untimed_masters {}
dict for {name count} $master_counts {
  set master [[ord::get_db] findMaster $name]
  if {[sta::find_liberty_cell $name] eq "NULL" && [$master getType] ne "CORE_WELLTAP"} {
    lappend untimed_masters "$name ($count)"
  }
}
if {$untimed_masters ne {}} {
  miss "link" "[llength $untimed_masters] cell types without a Liberty cell: [first_items $untimed_masters]"
}
note "linked $level with [dict size $partitions] partitions, $instance_count cells of [dict size $master_counts] types"

# Read the top's parasitics and each partition copy's
set parasitic_reads [list {} $top_parasitics]
dict for {path file} $partition_parasitics {
  lappend parasitic_reads $path $file
}
set parasitics_read 0
foreach {path file} $parasitic_reads {
  set module [expr {$path eq {} ? $level : [dict get $partitions $path]}]
  if {$file in $absent || ![check_parasitics_file $file $module]} {
    continue
  }
  set arguments [expr {$path eq {} ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$arguments $file} error]} {
    miss "parasitics" "$file does not read onto [expr {$path eq {} ? $level : $path}]: $error"
  } else {
    incr parasitics_read
  }
}
note "read $parasitics_read of [expr {[llength $parasitic_reads] / 2}] parasitics files"

# Time the design once, so that the delay calculation reports parasitics it cannot use
tee -quiet -variable delay_text {report_worst_slack -max}
check_messages $delay_text "parasitics"

# Count the drivers without parasitics
# A driver whose net reaches no other pin has no wire to extract, so it is counted apart and passed.
tee -quiet -variable annotation_text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation_text -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation_text -> partial_count]} {
  miss "parasitics" "unread annotation report: $annotation_text"
  set unannotated_count 0
  set partial_count 0
}
set loaded {}
set unloaded 0
set partial {}
set section unannotated
foreach line [split $annotation_text \n] {
  set name [string trim $line]
  if {[string match {Found * partially *} $name]} {
    set section partial
    continue
  }
  if {$name eq {} || [string match Found* $name]} {
    continue
  }
  if {$section eq "partial"} {
    lappend partial $name
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin ne {}} {
    set terminal [sta::sta_to_db_pin $pin]
  } elseif {$port ne {}} {
    set terminal [sta::sta_to_db_port $port]
  } else {
    set terminal "NULL"
  }
  set net [expr {$terminal eq "NULL" ? "NULL" : [$terminal getNet]}]
  if {$terminal ne "NULL" && ($net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2)} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
if {$loaded ne {}} {
  set by_level {}
  foreach name $loaded {
    set head [get_cells -quiet [lindex [split $name /] 0]]
    if {[string match */* $name] && $head ne {} && [get_property $head is_hierarchical]} {
      dict incr by_level [get_full_name $head]
    } else {
      dict incr by_level $level
    }
  }
  set counts [lsort -index 0 [lmap {name count} $by_level {list $name $count}]]
  miss "parasitics" "[llength $loaded] drivers with loads have no parasitics, by level [join $counts {, }]: [first_items $loaded]"
}
if {$partial_count > 0} {
  miss "parasitics" "$partial_count drivers have parasitics in part only: [first_items $partial]"
}
note "$unannotated_count drivers without parasitics, of which $unloaded drive nothing, $partial_count in part"

# Read the constraints
# The port budgets count from the mean clock arrival of all registers, which the constraints measure on the extracted tree.
set ::clock_tree_built 1
if {[catch {tee -quiet -variable sdc_text [list read_sdc $sdc_file]} error]} {
  miss "constraints" "$sdc_file stops with: $error"
  exit 1
}
check_messages $sdc_text "constraints"
set_propagated_clock [all_clocks]
set arrivals [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]}]
note "read $sdc_file, mean register arrival [expr {$arrivals eq {} ? "of no clock" : [join $arrivals {, }]}]"

# Find unclocked registers and untimed endpoints
# Spare flops are passed, because their clock pins are left open until an edit uses them.
tee -quiet -variable clock_text {check_setup -verbose -no_clock}
set unclocked {}
foreach line [split $clock_text \n] {
  set item [string trim $line]
  if {[regexp {^\s+\S} $line] && ![string match */spare_flop_* $item] && ![string match spare_flop_* $item]} {
    lappend unclocked $item
  }
}
if {$unclocked ne {}} {
  miss "clocks" "[llength $unclocked] register clock pins without a clock: [first_items $unclocked]"
}
tee -quiet -variable endpoint_text {check_setup -verbose -unconstrained_endpoints}
set untimed {}
foreach line [split $endpoint_text \n] {
  if {[regexp {^\s+(\S+)} $line -> item]} {
    lappend untimed $item
  }
}
note "[llength $unclocked] registers without a clock, [llength $untimed] untimed endpoints"

# Measure setup and hold
set setup_slack [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
set worst {}
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {$ends eq {}} {
    miss "paths" "no $side path was timed"
    dict set worst $side "none"
    continue
  }
  set end [lindex $ends 0]
  dict set worst $side [format "%.1f ps from %s to %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
if {$setup_slack < 0} {
  miss "setup" [format "worst slack %.1f ps, total %.1f ps, %s" $setup_slack $setup_total [dict get $worst max]]
}
if {$hold_slack < 0} {
  miss "hold" [format "worst slack %.1f ps, total %.1f ps, %s" $hold_slack $hold_total [dict get $worst min]]
}
note "setup [slack_text $setup_slack] ps (total [slack_text $setup_total]), hold [slack_text $hold_slack] ps (total [slack_text $hold_total])"

# Find the worst slack at the endpoints of each level
# Compare these with each level's own timing, where the other levels are only port delays and timing models.
set level_worst {}
foreach pin [sta::endpoints] {
  set head [lindex [split [get_full_name $pin] /] 0]
  set owner [expr {[dict exists $partitions $head] ? $head : $level}]
  foreach side {max min} {
    set value [get_property $pin slack_$side]
    if {![string is double -strict $value] || abs($value) >= 1e20} {
      continue
    }
    if {![dict exists $level_worst $side $owner] || $value < [dict get $level_worst $side $owner]} {
      dict set level_worst $side $owner $value
    }
  }
}
set level_text {}
foreach side {max min} {
  set values {}
  foreach owner [concat [list $level] [dict keys $partitions]] {
    set value [expr {[dict exists $level_worst $side $owner] ? [slack_text [dict get $level_worst $side $owner]] : "none"}]
    lappend values "$owner $value"
  }
  dict set level_text $side [join $values {, }]
}
note "worst setup by level [dict get $level_text max]"
note "worst hold by level [dict get $level_text min]"

# Write the paths
set report [file join $report_dir $session.rpt]
set handle [open $report w]
puts $handle "Flat timing of $level, $corner_tag Liberty, $corner parasitics, $sdc_file"
close $handle
tee -quiet -file $report -append {report_parasitic_annotation}
tee -quiet -file $report -append {report_tns -max -digits 1}
tee -quiet -file $report -append {report_tns -min -digits 1}
tee -quiet -file $report -append {report_worst_slack -max -digits 1}
tee -quiet -file $report -append {report_worst_slack -min -digits 1}
tee -quiet -file $report -append {check_setup -verbose -no_clock -unconstrained_endpoints}
tee -quiet -file $report -append {report_checks -path_delay max -group_path_count 20 -format end -digits 1}
tee -quiet -file $report -append {report_checks -path_delay min -group_path_count 20 -format end -digits 1}
tee -quiet -file $report -append {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance} -digits 1}
tee -quiet -file $report -append {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew capacitance} -digits 1}
note "paths in $report"

# Write the session's summary
set seconds [expr {[clock seconds] - $start}]
set handle [open [file join $report_dir $session.txt] w]
puts $handle [format "%-6s %-6s %9s %9s %9s %9s %5d %s" $corner $mode [slack_text $setup_slack] [slack_text $setup_total] \
  [slack_text $hold_slack] [slack_text $hold_total] $seconds [expr {$misses eq {} ? "pass" : "fail"}]]
puts $handle "  worst setup path [dict get $worst max]"
puts $handle "  worst hold path [dict get $worst min]"
puts $handle "  worst setup by level [dict get $level_text max]"
puts $handle "  worst hold by level [dict get $level_text min]"
puts $handle "  [llength $untimed] untimed endpoints: [first_items $untimed]"
puts $handle "  $unloaded drivers without parasitics that drive nothing"
foreach rule [lsort -unique $misses] {
  puts $handle "  miss: $rule"
}
close $handle

# Stop on a miss
if {$misses ne {}} {
  note "[llength $misses] misses in [join [lsort -unique $misses] {, }], done in $seconds s"
  exit 1
}
note "no misses, done in $seconds s"
