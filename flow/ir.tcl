# Static IR drop of one level

set level $::env(LEVEL)
set corner $::env(IR_CORNER)
set build_dir [file join $::env(BUILD_DIR) $level]
set platform_dir $::env(PLATFORM_DIR)
set out_dir [file join $::env(IR_OUT) $level]
set database [file join $build_dir 6_final.odb]
file mkdir $out_dir
set_thread_count [expr {min($::env(THREADS), 4)}]

# Analysis settings
# The SRAM powers are fixed figures of the requirements rather than Liberty's, so every corner takes them as they are.
set corner_tag(slow) SS
set corner_tag(fast) FF
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set memory_power(fakeram_256x64) 1.5e-3
set memory_power(fakeram_256x128) 2.5e-3
set partition_cells {dsk_lane dsk_skew}
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set data_activity 0.5
if {[info exists ::env(IR_SETTINGS)] && $::env(IR_SETTINGS) ne {}} {
  source $::env(IR_SETTINGS)
  puts "IR $level $corner: settings changed by $::env(IR_SETTINGS)"
}
if {![info exists corner_tag($corner)]} {
  error "IR: no corner $corner, only [array names corner_tag]"
}
set tag $corner_tag($corner)

# Read the routed level
read_db $database
set block [ord::get_db_block]
puts "IR $level $corner: $database"

# Find the threshold flavours and the blocks that the level places
set flavours {}
set memories {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && $flavour ni $flavours} {
    lappend flavours $flavour
  }
  if {[info exists memory_power($master)]} {
    lappend memories [$inst getName] $master
  }
  if {$master in $partition_cells} {
    lappend partitions [$inst getName] $master
  }
}

# Read the corner's timing libraries
set lib_dir [file join $platform_dir lib NLDM]
foreach flavour [lsort $flavours] {
  foreach {family date} $library_dates {
    set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${family}_${flavour}VT_${tag}_nldm_$date.lib*]]
    if {[llength $found] != 1} {
      error "IR: [llength $found] Liberty files for $family $flavour at $tag"
    }
    read_liberty [lindex $found 0]
  }
}
foreach master [lsort -unique [dict values $memories]] {
  read_liberty [file join $lib_dir $master.lib]
}
foreach master [lsort -unique [dict values $partitions]] {
  read_liberty [file join $::env(BUILD_DIR) $master views ${master}_$corner.lib]
}

# Take the supply from the sequential library's nominal voltage
set found [glob [file join $lib_dir asap7sc7p5t_SEQ_RVT_${tag}_nldm_*.lib]]
set handle [open [lindex $found 0]]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
  error "IR: no nom_voltage in [lindex $found 0]"
}
unset text
puts "IR $level $corner: supply $supply V from nom_voltage of [file tail [lindex $found 0]]"

# Read clocks, layer resistance and parasitics
read_sdc [file join constraints $level.func.sdc]
source [file join $platform_dir setRC.tcl]
read_spef [file join $build_dir 6_final_$corner.spef]

# Give M8 and M9 the extraction rules' resistance
# The platform gives them none, and the solver stops on a layer without it.
# Like the other layers' values, these are kohm per um at the minimum width, 0.04 um, so 0.34 and 0.36 ohm per square.
foreach {layer resistance} $top_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Set the switching activity
# Every net but the clocks takes the rate of random data, a change in half the cycles, because the scrambled line data fill the data path.
# Control logic changes far less, so the figure bounds the workload from above.
set_power_activity -global -activity $data_activity -duty 0.5
set_power_activity -input -activity $data_activity -duty 0.5

# Measure the power of the level's own cells
set cell_power 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists memory_power($master)] || $master in $partition_cells} {
    continue
  }
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || [get_lib_cells -quiet -of_objects $sta_inst] eq {}} {
    continue
  }
  set cell_power [expr {$cell_power + [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]}]
  incr cell_count
}
puts [format "IR %s %s: %d cells with Liberty power, %.3f mW at activity %s" $level $corner $cell_count \
  [expr {$cell_power * 1e3}] $data_activity]

# Give the SRAMs their fixed power
set memory_total 0.0
foreach {name master} $memories {
  set_pdnsim_inst_power -inst $name -power $memory_power($master)
  set memory_total [expr {$memory_total + $memory_power($master)}]
}
puts [format "IR %s %s: %d SRAMs, %.3f mW" $level $corner [expr {[llength $memories] / 2}] [expr {$memory_total * 1e3}]]

# Give the partitions the power of their own analysis at this corner
set partition_total 0.0
foreach {name master} $partitions {
  set path [file join $::env(IR_OUT) $master ir_$corner.txt]
  if {![file exists $path]} {
    error "IR: no result of $master at $corner in $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^power_w ([0-9.eE+-]+)$} $text -> power]} {
    error "IR: no power_w line in $path"
  }
  set_pdnsim_inst_power -inst $name -power $power
  set partition_total [expr {$partition_total + $power}]
}
if {$partitions ne {}} {
  puts [format "IR %s %s: %d partitions, %.3f mW" $level $corner [expr {[llength $partitions] / 2}] [expr {$partition_total * 1e3}]]
}
set total [expr {$cell_power + $memory_total + $partition_total}]

# Describe the sources
# A level is fed at its supply pins, which are the straps of its top grid layer.
set sources {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "IR: no net $net_name"
  }
  set shapes 0
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr shapes
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
  }
  if {$shapes == 0} {
    error "IR: $net_name has no supply pins to feed it"
  }
  lappend sources $net_name "$shapes pin straps on [join $layers {, }]"
}

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set drops {}
foreach net_name {VDD VSS} {
  tee -variable report [list analyze_power_grid -net $net_name -error_file [file join $out_dir ${net_name}_$corner.errors]]
  if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+) V} $report -> drop]} {
    error "IR: no worst drop in the report of $net_name"
  }
  if {![regexp {Total power\s*:\s*([0-9.eE+-]+) W} $report -> solved_power]} {
    error "IR: no total power in the report of $net_name"
  }
  if {abs($solved_power - $total) > 0.01 * $total} {
    error [format "IR: the solver drew %.3f mW on %s, the cells, SRAMs and partitions %.3f mW" \
      [expr {$solved_power * 1e3}] $net_name [expr {$total * 1e3}]]
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "IR %s %s: %s worst drop %.3f mV, %.3f%% of %.2f V, %.3f mW drawn, fed at %s" $level $corner $net_name \
    [expr {$drop * 1e3}] $percent $supply [expr {$solved_power * 1e3}] [dict get $sources $net_name]]
  lappend drops $net_name $drop $percent
}

# Write the result
set path [file join $out_dir ir_$corner.txt]
set handle [open $path w]
puts $handle "# Written by flow/ir.tcl from $database"
puts $handle "level $level"
puts $handle "corner $corner"
puts $handle "supply_v $supply"
puts $handle "cell_power_w $cell_power"
puts $handle "memory_power_w $memory_total"
puts $handle "partition_power_w $partition_total"
puts $handle "power_w $total"
puts $handle "activity $data_activity"
foreach {net_name drop percent} $drops {
  puts $handle "drop $net_name $drop $percent"
  puts $handle "source $net_name [dict get $sources $net_name]"
}
close $handle
puts "IR $level $corner: wrote $path"
