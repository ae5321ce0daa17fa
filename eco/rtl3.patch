--- a/rtl/dsk_am_lock.sv
+++ b/rtl/dsk_am_lock.sv
@@ -17,8 +17,11 @@
   output logic [2:0]              residue,
   output logic [4:0]              check_slot,
 
-  // predicted marker at bit 5p of its realigned word
+  // predicted marker at bit 5p of its realigned word, and where it sits
   input  logic                    phase_aligned,
+  input  logic                    at_place,
+  input  logic                    phase_four,
+  input  logic                    one_behind,
 
   // predicted marker in the lane input register
   output logic                    marker_hit,
@@ -28,8 +31,9 @@
   output logic                    accept,
   output logic [4:0]              accept_offset,
 
-  // lock reached at the confirming marker
+  // lock reached at the confirming marker, or R taken again in place
   output logic                    lock_fix,
+  output logic                    refix,
   output logic [4:0]              lock_offset,
 
   // lock state and counter events
@@ -71,7 +75,27 @@
   // A locked lane whose predicted marker is off bit 5p of the round that its event joins took R in
   // another round, so it loses lock at once.
   assign misphase = locked && check_now && !phase_aligned;
-  assign lose = (locked_miss && misses == 2'(MISS_LIMIT - 1)) || misphase;
+
+  // Take R again for a lane that locked at the place that fits no R
+  // Such a lane is one phase behind a group that locked just after the step, and the timer's step that its
+  // marker of phase 4 moves steps the phase when that group is there. Its next marker is then one phase
+  // behind R, and the lane takes R from it and keeps its lock, so that the group needs no loss of lock.
+  logic placed;
+
+  assign refix = misphase && placed && one_behind;
+  assign lose = (locked_miss && misses == 2'(MISS_LIMIT - 1)) || (misphase && !refix);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      placed <= 1'b0;
+    end else if (confirm_pass) begin
+      placed <= at_place;
+    end else if (lose || refix || !locked) begin
+      placed <= 1'b0;
+    end else if (check_now) begin
+      placed <= at_place || (placed && phase_four);
+    end
+  end
 
   // The residue timer of a searching lane restarts on a new spacing, so that
   // a spacing written after reset does not wait for the old one to run out.
@@ -81,12 +105,36 @@
   assign retime = STRIDE > 1 && searching && spacing_changed;
   assign reload = hit || retime;
 
+  // Pause the timer for two cycles after each reload while searching
+  // The class then steps every spacing and two words, so a marker drifts across the step by at least one
+  // cycle per spacing and meets every class within six markers. A class stepped at the spacing itself
+  // can meet the marker in the cycle of the step at some markers and in the cycle after it at others,
+  // and then skip one class for good.
+  localparam int SEARCH_PAUSE = (STRIDE > 1) ? 2 : 0;
+
+  logic [1:0] pause;
+  logic       paused;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pause <= '0;
+    end else if (searching && reload) begin
+      pause <= 2'(SEARCH_PAUSE);
+    end else if (pause != '0) begin
+      pause <= pause - 2'd1;
+    end
+  end
+
+  assign paused = searching && (pause != '0);
+
   // count the spacing down by one word per cycle
   logic [SPACING_BITS-1:0] counted;
+  logic [SPACING_BITS-1:0] step;
   logic [SPACING_BITS-1:0] restart;
   logic                    near;
 
-  assign counted = (retime ? '0 : remaining) + (reload ? spacing_less_word : -SPACING_BITS'(WORD_BITS));
+  assign step = paused ? '0 : -SPACING_BITS'(WORD_BITS);
+  assign counted = (retime ? '0 : remaining) + (reload ? spacing_less_word : step);
   assign restart = spacing_less_search + SPACING_BITS'(found_offset);
   assign near = remaining < SPACING_BITS'(2 * WORD_BITS);
 
--- a/rtl/dsk_history.sv
+++ b/rtl/dsk_history.sv
@@ -31,6 +31,7 @@
 
   logic [7:0]                     post_limit;
   logic                           write_pending;
+  logic                           arm_before;
   logic                           counting;
   logic [7:0]                     post_count;
   logic                           post_done;
@@ -74,10 +75,24 @@
 
   assign post_done = counting && (post_count >= post_limit);
 
+  // Note an arm in the cycle of a cause
+  // The trigger judges such a cause against the state before the arm, so its firing comes first and the
+  // arm restarts the recording after it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      arm_before <= 1'b0;
+    end else begin
+      arm_before <= cfg_trig_arm;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset || cfg_trig_arm) begin
       counting <= 1'b0;
       post_count <= '0;
+    end else if (trig_fire && arm_before) begin
+      counting <= 1'b0;
+      post_count <= '0;
     end else if (trig_fire) begin
       counting <= 1'b1;
       post_count <= round_close ? 8'd1 : 8'd0;
@@ -90,12 +105,13 @@
 
   // Stop after the last counted snapshot
   // A round closed before the firing may still wait for its snapshot, and that one is written first.
+  // A snapshot written in this cycle is no longer waited for.
   always_ff @(posedge clk) begin
     if (reset || cfg_trig_arm) begin
       stopped <= 1'b0;
       stop_after_write <= 1'b0;
     end else if (post_done && !trig_fire) begin
-      if (write_pending) begin
+      if (write_pending && !snapshot_write) begin
         stop_after_write <= 1'b1;
       end else begin
         stopped <= 1'b1;
--- a/rtl/dsk_lane.sv
+++ b/rtl/dsk_lane.sv
@@ -165,8 +165,12 @@
     logic                   accept;
     logic [4:0]             accept_offset;
     logic                   lock_fix;
+    logic                   refix;
     logic [4:0]             lock_offset;
     logic                   phase_aligned;
+    logic                   at_place;
+    logic                   phase_four;
+    logic                   one_behind;
 
     dsk_am_search u_search (
       .clk          (clk),
@@ -192,11 +196,15 @@
       .residue             (residue),
       .check_slot          (check_slot),
       .phase_aligned       (phase_aligned),
+      .at_place            (at_place),
+      .phase_four          (phase_four),
+      .one_behind          (one_behind),
       .marker_hit          (marker_hit),
       .marker_offset       (marker_offset),
       .accept              (accept),
       .accept_offset       (accept_offset),
       .lock_fix            (lock_fix),
+      .refix               (refix),
       .lock_offset         (lock_offset),
       .locked              (am_lock[l]),
       .ev_marker           (ev_marker[l]),
@@ -227,6 +235,7 @@
       .rst_n         (reset_n),
       .pair          (window[2*WORD_BITS +: 2*WORD_BITS]),
       .lock_fix      (lock_fix),
+      .refix         (refix),
       .lock_offset   (lock_offset),
       .locked        (am_lock[l]),
       .early_phase   (round_phase_before),
@@ -239,7 +248,10 @@
       .drop_event    (drop_event),
       .offset        (am_offset[5*l +: 5]),
       .phase_aligned (phase_aligned),
-      .grace         (grace)
+      .grace         (grace),
+      .at_place      (at_place),
+      .phase_four    (phase_four),
+      .one_behind    (one_behind)
     );
 
     // FIFO
--- a/rtl/dsk_mgmt_xfer.sv
+++ b/rtl/dsk_mgmt_xfer.sv
@@ -30,6 +30,7 @@
   logic        req;
   logic        ack;
   logic        req_sync;
+  logic        req_seen_low;
   logic        ack_sync;
   logic        hold_clk;
   logic        take;
@@ -69,14 +70,24 @@
   end
 
   // bring the request into clk
-  dsk_sync u_req_sync (
+  // The synchronizer starts high and the block side takes only a request that it has seen low since its
+  // reset ended, so that a request raised before or during a block reset is never served after it.
+  dsk_sync #(.RESET_VALUE(1'b1)) u_req_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (req),
     .q     (req_sync)
   );
 
-  assign take = !block_active && !ack && req_sync;
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      req_seen_low <= 1'b0;
+    end else if (!req_sync) begin
+      req_seen_low <= 1'b1;
+    end
+  end
+
+  assign take = !block_active && !ack && req_sync && req_seen_low;
 
   // Capture the held access in clk when the request arrives. The held flops
   // have stood still since the request left, so the capture is clean and
--- a/rtl/dsk_realign.sv
+++ b/rtl/dsk_realign.sv
@@ -8,8 +8,9 @@
   // two newest lane words, older at bit 0
   input  logic [2*WORD_BITS-1:0] pair,
 
-  // lock reached, with the offset of the confirming marker
+  // lock reached, with the offset of the confirming marker, or R taken again in place
   input  logic                   lock_fix,
+  input  logic                   refix,
   input  logic [4:0]             lock_offset,
   input  logic                   locked,
 
@@ -35,7 +36,13 @@
   output logic                   phase_aligned,
 
   // predicted marker in step grace
-  output logic                   grace
+  output logic                   grace,
+
+  // for the check of the predicted marker: the confirming marker or a marker in step grace at the place,
+  // a marker of phase 4, and a marker one phase behind R
+  output logic                   at_place,
+  output logic                   phase_four,
+  output logic                   one_behind
 );
 
   localparam int COARSE_BITS = WORD_BITS + 3;
@@ -92,17 +99,41 @@
     end
   end
 
-  // fix them at lock
+  // fix them at lock, and again in place
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       offset <= '0;
       start <= 5'(WORD_BITS);
-    end else if (lock_fix) begin
+    end else if (lock_fix || refix) begin
       offset <= next_offset;
       start <= next_start;
     end
   end
 
+  // note where the marker sits for the check
+  // A confirming lane is at the place that fits no R when a step falls between its two cycles, the later
+  // phase does not put the marker in the later cycle, and the earlier phase does. A locked lane is there
+  // when it is in step grace.
+  logic       early_late;
+  logic [2:0] joined_phase;
+  logic [4:0] behind_offset;
+
+  assign early_late = !early_difference[5] && (early_difference != '0);
+  assign joined_phase = take_late ? late_phase : early_phase;
+  assign behind_offset = (wrapped >= 5'(WORD_BITS - 5)) ? wrapped - 5'(WORD_BITS - 5) : wrapped + 5'd5;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      at_place <= 1'b0;
+      phase_four <= 1'b0;
+      one_behind <= 1'b0;
+    end else begin
+      at_place <= locked ? grace : ((early_phase != late_phase) && !take_late && early_late);
+      phase_four <= joined_phase == 3'(ROUND_PHASES - 1);
+      one_behind <= behind_offset == offset;
+    end
+  end
+
   // check the predicted marker against R and the round phase
   assign phase_aligned = next_offset == offset;
 
--- a/rtl/dsk_round_timer.sv
+++ b/rtl/dsk_round_timer.sv
@@ -8,6 +8,8 @@
   input  logic [SPACING_BITS-1:0]            cfg_spacing,
   input  logic                               late_event,
   input  logic [9:0]                         late_age,
+  input  logic                               late_in_step,
+  input  logic                               early_event,
   output logic [2:0]                         round_phase,
   output logic [2:0]                         lane_phase,
   output logic [2:0]                         status_phase,
@@ -39,6 +41,10 @@
   logic [COUNT_BITS-1:0]   half_words;
   logic [COUNT_BITS-1:0]   cycles_to_step;
   logic                    step_moved;
+  logic                    no_fit_move;
+  logic                    moved_turns;
+  logic                    phase_turns;
+  logic                    phase_step;
   logic                    lane_step;
   logic                    long_round;
   logic [2:0]              phase_next;
@@ -99,7 +105,8 @@
   // like five marker spacings, and a locked lane's realigned marker word keeps its distance from the
   // step that opens its round. The first step comes floor(W / 2) cycles after the restart. A move
   // counts half a spacing from the latest event of the closed round, less the cycles the event has
-  // aged, and the moved step leaves the phase as it is, so the round after it is long if the phase is 4.
+  // aged. A moved step leaves the phase as it is unless it turns (below), and the round after it is long
+  // if the phase is 4.
   assign half_words = spacing_words >> 1;
   assign round_close = any_locked && was_locked && (cycles_to_step == '0);
 
@@ -108,21 +115,34 @@
   // step, so it is dropped rather than judged, and the group is judged whole in the next round.
   assign round_judged = round_close && !step_moved;
 
-  assign long_round = round_judged ? (round_phase == 3'(ROUND_PHASES - 2)) : (round_phase == 3'(ROUND_PHASES - 1));
+  // Step the phase at every judged step, and at a moved step that turns
+  // A lane at the place that fits no realign offset sits one phase behind a group just after the step.
+  // When its event of phase 4, in the step cycle, moves the timer and the round that the move ends holds
+  // events of such a group, the moved step steps the phase, so that the group keeps it and the lane at
+  // the place takes R again at its next marker. The decision is taken with the lanes' copy, two cycles
+  // before the step.
+  assign phase_turns = !step_moved || moved_turns;
+  assign phase_step = round_close && phase_turns;
+
+  assign long_round = phase_step ? (round_phase == 3'(ROUND_PHASES - 2)) : (round_phase == 3'(ROUND_PHASES - 1));
 
   always_ff @(posedge clk) begin
     if (reset) begin
       cycles_to_step <= '0;
       step_moved <= 1'b0;
+      no_fit_move <= 1'b0;
     end else if (restart) begin
       cycles_to_step <= half_words - COUNT_BITS'(2);
       step_moved <= 1'b0;
+      no_fit_move <= 1'b0;
     end else if (late_event) begin
       cycles_to_step <= half_words - COUNT_BITS'(late_age) - COUNT_BITS'(1);
       step_moved <= 1'b1;
+      no_fit_move <= late_in_step && (round_phase == '0);
     end else if (round_close) begin
       cycles_to_step <= long_round ? spacing_words : spacing_words - COUNT_BITS'(1);
       step_moved <= 1'b0;
+      no_fit_move <= 1'b0;
     end else if (any_locked) begin
       cycles_to_step <= cycles_to_step - 1'b1;
     end
@@ -130,14 +150,15 @@
 
   // Count the phase
   // Each port has its own copy of the phase register, so that no internal load delays it. A moved step
-  // leaves the phase as it is, so that every lane still sees one phase step between two of its markers.
+  // that does not turn leaves the phase as it is, so that every lane still sees one phase step between
+  // two of its markers.
   assign phase_next = (round_phase == 3'(ROUND_PHASES - 1)) ? 3'd0 : round_phase + 3'd1;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       round_phase <= '0;
       status_phase <= '0;
-    end else if (round_judged) begin
+    end else if (phase_step) begin
       round_phase <= phase_next;
       status_phase <= phase_next;
     end
@@ -148,7 +169,8 @@
   // the later of the event's two possible cycles comes COPY_AHEAD cycles after the lane takes the copy
   // from this port. The copy follows the round phase while no lane is locked, because a step that the
   // copy has taken is lost when the timer stops before it.
-  assign lane_step = any_locked && was_locked && !step_moved && (cycles_to_step == COUNT_BITS'(COPY_AHEAD));
+  assign lane_step = any_locked && was_locked && (!step_moved || (no_fit_move && early_event))
+                  && (cycles_to_step == COUNT_BITS'(COPY_AHEAD));
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -160,6 +182,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset || restart || late_event || round_close) begin
+      moved_turns <= 1'b0;
+    end else if (lane_step) begin
+      moved_turns <= step_moved;
+    end
+  end
+
   // The check starts after 16 cycles of reset, as those of the skew arithmetic do.
   logic [4:0] reset_cycles = '0;
   logic       checks_on = 1'b0;
--- a/rtl/dsk_skew.sv
+++ b/rtl/dsk_skew.sv
@@ -100,6 +100,8 @@
   logic [TS_BITS-1:0]               round_time;
   logic                             late_event;
   logic [9:0]                       late_age;
+  logic                             late_in_step;
+  logic                             early_event;
 
   logic [LANES-1:0]                 capture_load;
   logic [LANES-1:0]                 capture_clk;
@@ -172,6 +174,8 @@
     .cfg_spacing  (cfg_spacing),
     .late_event   (late_event),
     .late_age     (late_age),
+    .late_in_step (late_in_step),
+    .early_event  (early_event),
     .round_phase  (round_phase),
     .lane_phase   (am_round_phase),
     .status_phase (st_round_phase),
@@ -196,7 +200,8 @@
     .record_entry  (record_entry),
     .record_phase  (record_phase),
     .record_offset (record_offset),
-    .round_time    (round_time)
+    .round_time    (round_time),
+    .early_event   (early_event)
   );
 
   // Judge the closed round
@@ -226,6 +231,7 @@
     .skew_alarm        (skew_alarm),
     .late_event        (late_event),
     .late_age          (late_age),
+    .late_in_step      (late_in_step),
     .map_changed       (map_changed)
   );
 
@@ -326,12 +332,11 @@
     .cfg_trig_arm      (cfg_trig_arm),
     .trig_fire         (trig_fire),
     .trig_cause        (trig_cause),
-    .armed             (st_trig_armed),
-    .fired             (st_trig_fired)
+    .status_armed      (st_trig_armed),
+    .status_fired      (st_trig_fired),
+    .status_cause      (st_trig_cause)
   );
 
-  assign st_trig_cause = trig_cause;
-
   // Record the history
   dsk_history u_history (
     .clk            (clk),
--- a/rtl/dsk_skew_calc.sv
+++ b/rtl/dsk_skew_calc.sv
@@ -34,9 +34,10 @@
   output logic [LANE_NUM_BITS-1:0]           latest_lane,
   output logic                               skew_alarm,
 
-  // latest event close to the step, with its age in the cycle of the pulse
+  // latest event close to the step, with its age in the cycle of the pulse, and whether it came in the step cycle
   output logic                               late_event,
   output logic [9:0]                         late_age,
+  output logic                               late_in_step,
 
   // a locked lane renumbered since the close
   output logic                               map_changed
@@ -44,13 +45,14 @@
 
   localparam int KEY_BITS = 1 + TS_BITS + OFFSET_BITS;
   localparam int PAIRS = LANES / 2;
-  localparam int STAGES = 8;
+  localparam int STAGES = 11;
+  localparam int HOLD_STAGE = 3;
   localparam int GAP_BITS = OFFSET_BITS + 1;
   localparam int NEAR_BITS = 12;
   localparam int MINOR_BITS = NEAR_BITS + 2;
   localparam int TRIPLE_BITS = SKEW_BITS - 3;
   localparam int LATE_CYCLES = CAPACITY_WORDS + 32;
-  localparam int LATE_STAGE = 5;
+  localparam int LATE_STAGE = 8;
 
   // largest word skew that may stay below 0xFFFE, and the offset gap that keeps it there
   localparam int SATURATED_WORDS = int'(SKEW_SATURATED) / WORD_BITS;
@@ -63,17 +65,17 @@
 
   logic [STAGES-1:0]        stage_clk;
   logic [STAGES-1:1]        stage;
-  logic [STAGES-1:0]        stage_load;
 
   logic [LANES-1:0]         closed_seen;
   logic [TS_BITS-1:0]       closed_time [LANES];
   logic [PTR_BITS-1:0]      closed_entry [LANES];
   logic                     closed_phase [LANES];
   logic [OFFSET_BITS-1:0]   closed_offset [LANES];
-  logic [LANES-1:0]         closed_locked;
   logic [LANE_NUM_BITS-1:0] closed_number [LANES];
   logic [LANES-1:0]         closed_number_valid;
   logic [TS_BITS-1:0]       closed_round_time;
+  logic [LANES-1:0]         judged_seen;
+  logic [LANES-1:0]         judged_locked;
 
   logic [KEY_BITS-1:0]      lane_key [LANES];
   logic [KEY_BITS-1:0]      pair_key [PAIRS];
@@ -125,12 +127,20 @@
   end
 
   // Gate each stage's bank to its load cycle
-  assign stage_load = {stage, round_judged};
+  // Stages 1 and 2 hold no bank. They only wait for lock losses still on their way.
+  dsk_clock_gate u_close_gate (
+    .clk         (clk),
+    .enable      (round_judged || reset),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk[0])
+  );
 
-  for (genvar s = 0; s < STAGES; s++) begin : g_gate
+  assign stage_clk[HOLD_STAGE-1:1] = '0;
+
+  for (genvar s = HOLD_STAGE; s < STAGES; s++) begin : g_gate
     dsk_clock_gate u_gate (
       .clk         (clk),
-      .enable      (stage_load[s] || reset),
+      .enable      (stage[s] || reset),
       .test_enable (scan_en),
       .gated_clk   (stage_clk[s])
     );
@@ -143,9 +153,9 @@
   always_ff @(posedge stage_clk[0]) begin
     if (reset) begin
       closed_seen <= '0;
-      closed_locked <= '0;
       closed_number_valid <= '0;
       closed_round_time <= '0;
+      window <= '0;
       for (int i = 0; i < LANES; i++) begin
         closed_time[i] <= '0;
         closed_entry[i] <= '0;
@@ -155,9 +165,9 @@
       end
     end else begin
       closed_seen <= record_seen;
-      closed_locked <= lane_locked;
       closed_number_valid <= lane_number_valid;
       closed_round_time <= round_time;
+      window <= cfg_skew_window;
       for (int i = 0; i < LANES; i++) begin
         closed_time[i] <= record_time[i*TS_BITS +: TS_BITS];
         closed_entry[i] <= record_entry[i*PTR_BITS +: PTR_BITS];
@@ -168,11 +178,25 @@
     end
   end
 
+  // Drop the lanes that lost lock since the close
+  // A lane's loss reaches this partition up to three cycles after the event of the marker that ends its
+  // lock, so the round is judged with the lanes still locked three cycles after its step. A lane cannot
+  // lock again that soon, so the lock of that one cycle stands for all three.
+  always_ff @(posedge stage_clk[HOLD_STAGE]) begin
+    if (reset) begin
+      judged_seen <= '0;
+      judged_locked <= '0;
+    end else begin
+      judged_seen <= closed_seen & lane_locked;
+      judged_locked <= lane_locked;
+    end
+  end
+
   // Rank events by time, then offset
   // A lane without an event ranks below all others, and a tie goes to the lower SerDes lane.
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
-      lane_key[i] = {closed_seen[i], closed_time[i], closed_offset[i]};
+      lane_key[i] = {judged_seen[i], closed_time[i], closed_offset[i]};
     end
   end
 
@@ -193,7 +217,7 @@
   end
 
   // Keep the pair winners and the map
-  always_ff @(posedge stage_clk[1]) begin
+  always_ff @(posedge stage_clk[4]) begin
     if (reset) begin
       map_complete <= 1'b0;
       lane_select <= '0;
@@ -219,7 +243,7 @@
   end
 
   // Keep the winners of each four
-  always_ff @(posedge stage_clk[2]) begin
+  always_ff @(posedge stage_clk[5]) begin
     if (reset) begin
       for (int q = 0; q < PAIRS / 2; q++) begin
         quad_key[q] <= '0;
@@ -239,7 +263,7 @@
   end
 
   // Keep the winners of each half
-  always_ff @(posedge stage_clk[3]) begin
+  always_ff @(posedge stage_clk[6]) begin
     if (reset) begin
       for (int h = 0; h < 2; h++) begin
         half_key[h] <= '0;
@@ -271,7 +295,7 @@
 
   // Find the latest lane
   // The latest time is held twice, one copy for each half of the lanes, to halve its load.
-  always_ff @(posedge stage_clk[4]) begin
+  always_ff @(posedge stage_clk[7]) begin
     if (reset) begin
       latest_time[0] <= '0;
       latest_time[1] <= '0;
@@ -301,10 +325,12 @@
     if (reset) begin
       late_event <= 1'b0;
       late_age <= '0;
+      late_in_step <= 1'b0;
     end else begin
-      late_event <= stage[LATE_STAGE] && (|closed_seen) && (latest_gap < TS_BITS'(LATE_CYCLES));
+      late_event <= stage[LATE_STAGE] && (|judged_seen) && (latest_gap < TS_BITS'(LATE_CYCLES));
       if (stage[LATE_STAGE]) begin
         late_age <= 10'(latest_gap) + 10'(LATE_STAGE + 1);
+        late_in_step <= latest_time[0] == closed_round_time;
       end
     end
   end
@@ -320,7 +346,7 @@
     end
   end
 
-  always_ff @(posedge stage_clk[5]) begin
+  always_ff @(posedge stage_clk[8]) begin
     if (reset) begin
       skew_far <= '0;
       for (int i = 0; i < LANES; i++) begin
@@ -349,7 +375,7 @@
   // Split the skew in bits and check the capacity
   // The skew in bits, 8 (3 S) + (S + gap), is added in two stages of one sum each, the last one over
   // the upper 13 bits only. A value above 0xFFFE is found from the words and offsets alone.
-  always_ff @(posedge stage_clk[6]) begin
+  always_ff @(posedge stage_clk[9]) begin
     if (reset) begin
       saturated <= '0;
       within_capacity <= '0;
@@ -398,13 +424,13 @@
     end
   end
 
-  always_ff @(posedge stage_clk[7]) begin
+  always_ff @(posedge stage_clk[10]) begin
     if (reset) begin
       skew_bits <= '0;
       result_good <= 1'b0;
     end else begin
       for (int i = 0; i < LANES; i++) begin
-        if (!closed_seen[i]) begin
+        if (!judged_seen[i]) begin
           skew_bits[i*SKEW_BITS +: SKEW_BITS] <= SKEW_NONE;
         end else if (saturated[i]) begin
           skew_bits[i*SKEW_BITS +: SKEW_BITS] <= SKEW_SATURATED;
@@ -412,24 +438,16 @@
           skew_bits[i*SKEW_BITS +: SKEW_BITS] <= {skew_triple[i] + minor_upper[i], skew_minor[i][2:0]};
         end
       end
-      result_good <= (&closed_locked) && (&closed_seen) && map_complete && (&within_capacity) && !(|renumbered);
+      result_good <= (&judged_locked) && (&judged_seen) && map_complete && (&within_capacity) && !(|renumbered);
     end
   end
 
   // Raise the skew alarm
   // Only a lane with an event is judged, since a lane without one shows 0xFFFF. A lane out of capacity raises
-  // the alarm whatever the window.
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      window <= '0;
-    end else begin
-      window <= cfg_skew_window;
-    end
-  end
-
+  // the alarm whatever the window, which is the one in use in the cycle of the close.
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
-      over_window[i] = closed_seen[i] && (skew_bits[i*SKEW_BITS +: SKEW_BITS] > window);
+      over_window[i] = judged_seen[i] && (skew_bits[i*SKEW_BITS +: SKEW_BITS] > window);
     end
   end
 
@@ -437,7 +455,7 @@
     if (reset) begin
       skew_alarm <= 1'b0;
     end else begin
-      skew_alarm <= result_valid && ((|over_window) || (|(closed_seen & ~within_capacity)));
+      skew_alarm <= result_valid && ((|over_window) || (|(judged_seen & ~within_capacity)));
     end
   end
 
@@ -464,7 +482,7 @@
   // Check the word skew against the event times
   for (genvar i = 0; i < LANES; i++) begin : g_check_entries
     assert property (@(posedge clk) disable iff (reset || !checks_on)
-      (result_valid && closed_seen[i] && within_capacity[i])
+      (result_valid && judged_seen[i] && within_capacity[i])
       |-> (word_skew[i*WORD_SKEW_BITS +: WORD_SKEW_BITS] == skew_time[i][WORD_SKEW_BITS-1:0]))
       else $error("lane %0d: word skew from entries differs from the event times", i);
   end
--- a/rtl/dsk_skew_stamp.sv
+++ b/rtl/dsk_skew_stamp.sv
@@ -21,10 +21,14 @@
   output logic [LANES*PTR_BITS-1:0]          record_entry,
   output logic [LANES-1:0]                   record_phase,
   output logic [LANES*OFFSET_BITS-1:0]       record_offset,
-  output logic [TS_BITS-1:0]                 round_time
+  output logic [TS_BITS-1:0]                 round_time,
+
+  // an event in the open round within the guard after the step that opened it
+  output logic                               early_event
 );
 
   localparam int LOWER_BITS = TS_BITS / 2;
+  localparam int GUARD_CYCLES = CAPACITY_WORDS + 32;
 
   logic [TS_BITS-1:0]     ts_now;
   logic [TS_BITS-1:0]     ts_before;
@@ -35,6 +39,7 @@
   logic [TS_BITS-LOWER_BITS-1:0] upper_gap_borrowed;
   logic [LANES-1:0]       seen;
   logic                   stopped;
+  logic                   in_guard;
 
   // Time events from the round start
   // Keep times relative to the round start, so that the latest event is found without a wrap. The
@@ -75,6 +80,21 @@
 
   assign round_time = event_time;
 
+  // Note an event early in the round
+  // A group just after the step gives such events, and a moved step that ends the round needs to know it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      in_guard <= 1'b0;
+      early_event <= 1'b0;
+    end else if (round_close || stopped) begin
+      in_guard <= 1'b1;
+      early_event <= 1'b0;
+    end else begin
+      in_guard <= in_guard && (event_time != TS_BITS'(GUARD_CYCLES));
+      early_event <= early_event || (in_guard && (|(marker_seen & lane_locked)));
+    end
+  end
+
   // Mark lanes with an event
   // An event in the closing cycle belongs to the closing round and reaches it through the record. A lane
   // that loses lock drops its event, so no stamp outlives a stopped timer.
--- a/rtl/dsk_trigger.sv
+++ b/rtl/dsk_trigger.sv
@@ -20,8 +20,11 @@
   // firing and status
   output logic                               trig_fire,
   output logic [2:0]                         trig_cause,
-  output logic                               armed,
-  output logic                               fired
+
+  // state for TRIG_STATUS, in step with the history's entry at a firing
+  output logic                               status_armed,
+  output logic                               status_fired,
+  output logic [2:0]                         status_cause
 );
 
   logic [LANES-1:0]               locked_before;
@@ -31,6 +34,8 @@
   logic [LANES-1:0]               lane_renumbered;
   logic [2:0]                     cause;
   logic                           fire;
+  logic                           armed;
+  logic                           fired;
 
   // Keep the lane state of the previous cycle
   always_ff @(posedge clk) begin
@@ -89,4 +94,19 @@
     end
   end
 
+  // Show the state a cycle later
+  // The history notes its entry in the cycle after trig_fire, so TRIG_STATUS takes the armed state and
+  // the causes of a firing in that same cycle.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_armed <= 1'b0;
+      status_fired <= 1'b0;
+      status_cause <= '0;
+    end else begin
+      status_armed <= armed;
+      status_fired <= fired;
+      status_cause <= trig_cause;
+    end
+  end
+
 endmodule
