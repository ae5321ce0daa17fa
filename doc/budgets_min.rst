.. Written by scripts/min_budgets.py from the measured arrivals; do not edit.

.. list-table:: ``dsk_lane`` minimum budgets (ps), margin 15 ps
   :header-rows: 1

   * - Ports
     - Dir
     - Earliest, func
     - Earliest, shift
     - ``func`` min
     - ``shift`` min
     - Bit that binds
   * - ``rx_data``
     - in
     - -11.3
     - -11.3
     - -27
     - -27
     - ``u_lane3/rx_data[23]``
   * - ``cfg_spacing``
     - in
     - 56.4
     - 56.4
     - 41
     - 41
     - ``u_lane0/cfg_spacing[21]``
   * - ``rst_n``
     - in
     - 49.1
     - 49.1
     - 34
     - 34
     - ``u_lane1/rst_n``
   * - ``am_round_phase``
     - in
     - 75.2
     - 75.2
     - 60
     - 60
     - ``u_lane0/am_round_phase[0]``
   * - ``rd_addr``
     - in
     - 47.7
     - 47.7
     - 32
     - 32
     - ``u_lane0/rd_addr[28]``
   * - ``rd_en``
     - in
     - 45.7
     - 45.7
     - 30
     - 30
     - ``u_lane0/rd_en[2]``
   * - ``rd_data``
     - out
     - -24.5
     - -24.5
     - -40
     - -40
     - ``u_lane1/rd_data[123]``
   * - ``am_entry``
     - out
     - -25.2
     - -25.2
     - -41
     - -41
     - ``u_lane2/am_entry[19]``
   * - ``am_lane``
     - out
     - -22.3
     - -22.3
     - -38
     - -38
     - ``u_lane3/am_lane[3]``
   * - ``am_lane_valid``
     - out
     - -21.5
     - -21.5
     - -37
     - -37
     - ``u_lane3/am_lane_valid[0]``
   * - ``am_lock``
     - out
     - -22.2
     - -22.2
     - -38
     - -38
     - ``u_lane3/am_lock[3]``
   * - ``am_offset``
     - out
     - -22.2
     - -22.2
     - -38
     - -38
     - ``u_lane3/am_offset[18]``
   * - ``am_phase``
     - out
     - -24.4
     - -24.4
     - -40
     - -40
     - ``u_lane2/am_phase[1]``
   * - ``am_seen``
     - out
     - -24.2
     - -24.2
     - -40
     - -40
     - ``u_lane2/am_seen[3]``
   * - ``ev_lane_err``
     - out
     - 1.0
     - 1.0
     - -14
     - -14
     - ``u_lane2/ev_lane_err[3]``
   * - ``ev_lock_loss``
     - out
     - -3.5
     - -3.5
     - -19
     - -19
     - ``u_lane2/ev_lock_loss[3]``
   * - ``ev_marker``
     - out
     - 3.7
     - 3.7
     - -12
     - -12
     - ``u_lane2/ev_marker[3]``
   * - ``ev_miss``
     - out
     - -2.3
     - -2.3
     - -18
     - -18
     - ``u_lane1/ev_miss[2]``
   * - ``scan_in``
     - in
     - -6.0
     - -6.0
     - -21
     - -21
     - ``u_lane0/scan_in[1]``
   * - ``scan_out``
     - out
     - 14.4
     - 14.4
     - -1
     - -1
     - ``u_lane0/scan_out[3]``

.. list-table:: ``dsk_skew`` minimum budgets (ps), margin 15 ps
   :header-rows: 1

   * - Ports
     - Dir
     - Earliest, func
     - Earliest, shift
     - ``func`` min
     - ``shift`` min
     - Bit that binds
   * - ``rd_addr``
     - out
     - -1.0
     - -1.0
     - -16
     - -16
     - ``u_skew/rd_addr[105]``
   * - ``rd_en``
     - out
     - 1.6
     - 1.6
     - -14
     - -14
     - ``u_skew/rd_en[15]``
   * - ``rd_data``
     - in
     - 179.4
     - 179.4
     - 164
     - 164
     - ``u_skew/rd_data[399]``
   * - ``am_entry``
     - in
     - 24.2
     - 24.2
     - 9
     - 9
     - ``u_skew/am_entry[61]``
   * - ``am_lane``
     - in
     - 28.8
     - 28.8
     - 13
     - 13
     - ``u_skew/am_lane[27]``
   * - ``am_lane_valid``
     - in
     - 38.5
     - 38.5
     - 23
     - 23
     - ``u_skew/am_lane_valid[6]``
   * - ``am_lock``
     - in
     - 49.3
     - 49.3
     - 34
     - 34
     - ``u_skew/am_lock[6]``
   * - ``am_offset``
     - in
     - 46.0
     - 46.0
     - 31
     - 31
     - ``u_skew/am_offset[31]``
   * - ``am_phase``
     - in
     - 24.4
     - 24.4
     - 9
     - 9
     - ``u_skew/am_phase[6]``
   * - ``am_seen``
     - in
     - 24.6
     - 24.6
     - 9
     - 9
     - ``u_skew/am_seen[7]``
   * - ``am_round_phase``
     - out
     - 37.4
     - 37.4
     - 22
     - 22
     - ``u_skew/am_round_phase[2]``
   * - ``cfg_skew_window``
     - in
     - 26.8
     - 26.8
     - 11
     - 11
     - ``u_skew/cfg_skew_window[11]``
   * - ``cfg_spacing``
     - in
     - 21.1
     - 21.1
     - 6
     - 6
     - ``u_skew/cfg_spacing[8]``
   * - ``cfg_trig_arm``
     - in
     - 17.3
     - 17.3
     - 2
     - 2
     - ``u_skew/cfg_trig_arm``
   * - ``cfg_trig_enable``
     - in
     - 22.2
     - 22.2
     - 7
     - 7
     - ``u_skew/cfg_trig_enable[2]``
   * - ``cfg_trig_post``
     - in
     - 15.0
     - 15.0
     - -1
     - -1
     - ``u_skew/cfg_trig_post[6]``
   * - ``hist_rd_addr``
     - in
     - 17.2
     - 17.2
     - 2
     - 2
     - ``u_skew/hist_rd_addr[3]``
   * - ``hist_rd_req``
     - in
     - 34.6
     - 34.6
     - 19
     - 19
     - ``u_skew/hist_rd_req``
   * - ``rst_n``
     - in
     - 98.6
     - 98.6
     - 83
     - 83
     - ``u_skew/rst_n``
   * - ``ts_count``
     - in
     - 20.7
     - 20.7
     - 5
     - 5
     - ``u_skew/ts_count[0]``
   * - ``hist_rd_data``
     - out
     - 13.1
     - 13.1
     - -2
     - -2
     - ``u_skew/hist_rd_data[16]``
   * - ``hist_rd_valid``
     - out
     - 19.7
     - 19.7
     - 4
     - 4
     - ``u_skew/hist_rd_valid``
   * - ``st_deskewed``
     - out
     - 25.8
     - 25.8
     - 10
     - 10
     - ``u_skew/st_deskewed``
   * - ``st_hist_stopped``
     - out
     - 38.3
     - 38.3
     - 23
     - 23
     - ``u_skew/st_hist_stopped``
   * - ``st_hist_trig_ptr``
     - out
     - 11.2
     - 11.2
     - -4
     - -4
     - ``u_skew/st_hist_trig_ptr[4]``
   * - ``st_hist_wr_ptr``
     - out
     - 22.5
     - 22.5
     - 7
     - 7
     - ``u_skew/st_hist_wr_ptr[0]``
   * - ``st_round_phase``
     - out
     - 20.8
     - 20.8
     - 5
     - 5
     - ``u_skew/st_round_phase[0]``
   * - ``st_trig_armed``
     - out
     - 24.7
     - 24.7
     - 9
     - 9
     - ``u_skew/st_trig_armed``
   * - ``st_trig_cause``
     - out
     - 28.2
     - 28.2
     - 13
     - 13
     - ``u_skew/st_trig_cause[0]``
   * - ``st_trig_fired``
     - out
     - 24.8
     - 24.8
     - 9
     - 9
     - ``u_skew/st_trig_fired``
   * - ``dsk_am``
     - out
     - 8.2
     - 8.2
     - -7
     - -7
     - ``u_skew/dsk_am``
   * - ``dsk_am_offset``
     - out
     - 8.1
     - 8.1
     - -7
     - -7
     - ``u_skew/dsk_am_offset[2]``
   * - ``dsk_data``
     - out
     - 8.1
     - 8.1
     - -7
     - -7
     - ``u_skew/dsk_data[69]``
   * - ``dsk_valid``
     - out
     - 8.0
     - 8.0
     - -7
     - -7
     - ``u_skew/dsk_valid``
   * - ``trig_cause``
     - out
     - 8.1
     - 8.1
     - -7
     - -7
     - ``u_skew/trig_cause[2]``
   * - ``trig_fire``
     - out
     - 8.2
     - 8.2
     - -7
     - -7
     - ``u_skew/trig_fire``
   * - ``scan_in``
     - in
     - -14.8
     - -14.8
     - -30
     - -30
     - ``u_skew/scan_in[2]``
   * - ``scan_out``
     - out
     - 8.9
     - 8.9
     - -7
     - -7
     - ``u_skew/scan_out[2]``

