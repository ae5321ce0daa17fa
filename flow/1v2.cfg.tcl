# Release 1.2 settings

# Constraints with the measured minimum budgets
# The top keeps its own, since its port budgets are the chip's.
if {$level ne "bowfell_dsk"} {
  set sdc_file [file join constraints 1v2 $level.func.sdc]
}

# Inputs driven by top ports
# The measured budgets of rx_data and scan_in already hold the top's deeper tree and derates, so no extra hold margin.
set straight_inputs {}

# Spare cells
# About 1% of each level's synthesized cells, in groups of twelve and a tie cell, beside the logic that the next change may touch.
# The database keeps the backslashes that escape the brackets of a register's name, so the lane's patterns match them.
set spare_mix {INVx2 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 SDFHx1 2}
set spare_cells {}
switch $level {
  dsk_lane {
    set spare_areas {}
    for {set lane 0} {$lane < 4} {incr lane} {
      foreach unit {lock realign fifo_wr} {
        lappend spare_areas lane${lane}_$unit [string map [list @ $lane] {g_lane\\\[@\\\]}].u_$unit.* 1
      }
    }
  }
  dsk_skew {
    set spare_areas {timer u_timer.* 7 trigger u_trigger.* 7 read u_rd_ctrl.* 7}
  }
  bowfell_dsk {
    set spare_areas {counters u_counters.* 5 registers u_regs.* 3}

    # Keep the port bands' rows only where a pin needs its buffer
    set port_band_rows pins
  }
}

# Hold repair
# Free the delay cells, which the bar on weak cells holds back, so that one cell pads a hold miss where buffer chains took three.
set hold_delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# Pad only the ends that miss the hold margin, with nothing more kept in hand at those that meet it, and keep 25 ps of
# setup slack on the global routes. With 10 ps the delay cells on the skew partition's hist_rd_req and cfg_* paths
# left 30.9 ps at sign-off, against 44.6 ps in 1.1.
set hold_repair_options {-hold_missed_only -setup_margin 25}

# Repair hold once, on the global routes
# Setup repair there speeds up paths that the hold repair after the tree had padded, and pads others anew.
set cts_hold_repair 0

# Repair chains
# Take out, on the global routes, the chains of repair cells whose paths and driver keep over 150 ps of setup slack.
# A trial that moves the worst slack by under 2 ps stays, since the estimate on global routes spreads more than that.
set idle_chain_slack 150
set idle_chain_tolerance 2

# Memory clocks
# The BUFx4 before each SRAM clock pin takes 74 ps at SS with the pin's 25 fF, not 35 ps, so the lane's SRAMs were clocked
# only 23 ps before the reference register and rd_data kept 21.3 ps at sign-off. Count its real delay.
set memory_buffer_delay 75
