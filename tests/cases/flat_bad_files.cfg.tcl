# Flat timing with wrong, stale, misnamed and missing inputs

# Leave out the super-low threshold Liberty
set flavours {R L}

# Give the skew partition a parasitics file named after the Liberty corner, which does not exist
dict set partition_parasitics u_skew [file join $build_root dsk_skew 6_final_SS.spef]

# Give the second lane copy the skew partition's parasitics
dict set partition_parasitics u_lane1 [file join $build_root dsk_skew 6_final_$corner.spef]

# Misspell the last lane copy
dict unset partitions u_lane3
dict unset partition_parasitics u_lane3
dict set partitions u_lane_3 dsk_lane
dict set partition_parasitics u_lane_3 [file join $build_root dsk_lane 6_final_$corner.spef]

# Take the top's netlist from a copy written after its extraction
dict set netlists $level [file join $report_dir $level.v]
