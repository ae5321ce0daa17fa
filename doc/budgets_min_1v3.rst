.. Written by scripts/min_budgets.py from the measured arrivals; do not edit.

.. list-table:: Minimum budgets between the partitions (ps), margin 15 ps
   :header-rows: 1

   * - Bus
     - From
     - To
     - Sender's earliest
     - Receiver's earliest
     - Receiver's need
     - Guarantee
     - Assumption
     - 1.2 guarantee
     - 1.2 assumption
     - Bits that bind
   * - ``rd_addr``
     - ``dsk_skew``
     - ``dsk_lane``
     - 31.7
     - 47.7
     - 1.0
     - 16
     - 16
     - 16
     - 32
     - ``u_skew/rd_addr[46]``
   * - ``rd_en``
     - ``dsk_skew``
     - ``dsk_lane``
     - 35.0
     - 45.7
     - -1.6
     - 16
     - 16
     - 14
     - 30
     - ``u_skew/rd_en[2]``
   * - ``rd_data``
     - ``dsk_lane``
     - ``dsk_skew``
     - 140.4
     - 124.9
     - 24.5
     - 82
     - 66
     - 40
     - 164
     - ``u_lane3/rd_data[198]``, ``u_skew/rd_data[399]``
   * - ``am_seen``
     - ``dsk_lane``
     - ``dsk_skew``
     - 38.9
     - 24.6
     - 24.2
     - 23
     - 8
     - 40
     - 9
     - ``u_lane3/am_seen[3]``, ``u_skew/am_seen[7]``
   * - ``am_entry``
     - ``dsk_lane``
     - ``dsk_skew``
     - 38.1
     - 24.2
     - 25.2
     - 23
     - 9
     - 41
     - 9
     - ``u_lane3/am_entry[21]``, ``u_skew/am_entry[61]``
   * - ``am_phase``
     - ``dsk_lane``
     - ``dsk_skew``
     - 38.6
     - 24.4
     - 24.4
     - 23
     - 8
     - 40
     - 9
     - ``u_lane3/am_phase[2]``, ``u_skew/am_phase[6]``
   * - ``am_offset``
     - ``dsk_lane``
     - ``dsk_skew``
     - 60.9
     - 46.0
     - 22.2
     - 41
     - 26
     - 38
     - 31
     - ``u_lane0/am_offset[11]``, ``u_skew/am_offset[31]``
   * - ``am_lock``
     - ``dsk_lane``
     - ``dsk_skew``
     - 63.6
     - 49.3
     - 22.2
     - 42
     - 27
     - 38
     - 34
     - ``u_lane0/am_lock[2]``, ``u_skew/am_lock[6]``
   * - ``am_lane``
     - ``dsk_lane``
     - ``dsk_skew``
     - 42.3
     - 28.8
     - 22.3
     - 27
     - 13
     - 38
     - 13
     - ``u_lane0/am_lane[11]``, ``u_skew/am_lane[27]``
   * - ``am_lane_valid``
     - ``dsk_lane``
     - ``dsk_skew``
     - 51.9
     - 38.5
     - 21.5
     - 36
     - 22
     - 37
     - 23
     - ``u_lane0/am_lane_valid[2]``, ``u_skew/am_lane_valid[6]``
   * - ``am_round_phase``
     - ``dsk_skew``
     - ``dsk_lane``
     - 48.9
     - 75.2
     - -37.4
     - 5
     - 5
     - -22
     - 60
     - ``u_skew/am_round_phase[0]``

.. list-table:: ``dsk_lane`` minimum budgets of the ports that face the top (ps), margin 15 ps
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

.. list-table:: ``dsk_skew`` minimum budgets of the ports that face the top (ps), margin 15 ps
   :header-rows: 1

   * - Ports
     - Dir
     - Earliest, func
     - Earliest, shift
     - ``func`` min
     - ``shift`` min
     - Bit that binds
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

