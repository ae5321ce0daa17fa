// Skew of a closed round
module dsk_skew_calc
  import dsk_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               round_close,
  input  logic                               round_judged,

  // open round with this cycle's events
  input  logic [LANES-1:0]                   record_seen,
  input  logic [LANES*TS_BITS-1:0]           record_time,
  input  logic [LANES*PTR_BITS-1:0]          record_entry,
  input  logic [LANES-1:0]                   record_phase,
  input  logic [LANES*OFFSET_BITS-1:0]       record_offset,
  input  logic [TS_BITS-1:0]                 round_time,

  // lane state
  input  logic [LANES-1:0]                   marker_seen,
  input  logic [LANES-1:0]                   lane_locked,
  input  logic [LANES*LANE_NUM_BITS-1:0]     lane_number,
  input  logic [LANES-1:0]                   lane_number_valid,

  // configuration
  input  logic [SKEW_BITS-1:0]               cfg_skew_window,

  // results of the round
  output logic                               result_valid,
  output logic                               result_good,
  output logic [LANES*SKEW_BITS-1:0]         skew_bits,
  output logic [LANES*WORD_SKEW_BITS-1:0]    word_skew,
  output logic [LANES*LANE_NUM_BITS-1:0]     lane_select,
  output logic [LANE_NUM_BITS-1:0]           latest_lane,
  output logic                               skew_alarm,

  // latest event close to the step, with its age in the cycle of the pulse
  output logic                               late_event,
  output logic [9:0]                         late_age,

  // a locked lane renumbered since the close
  output logic                               map_changed
);

  localparam int KEY_BITS = 1 + TS_BITS + OFFSET_BITS;
  localparam int PAIRS = LANES / 2;
  localparam int STAGES = 8;
  localparam int GAP_BITS = OFFSET_BITS + 1;
  localparam int NEAR_BITS = 12;
  localparam int MINOR_BITS = NEAR_BITS + 2;
  localparam int TRIPLE_BITS = SKEW_BITS - 3;
  localparam int LATE_CYCLES = CAPACITY_WORDS + 32;
  localparam int LATE_STAGE = 5;

  // largest word skew that may stay below 0xFFFE, and the offset gap that keeps it there
  localparam int SATURATED_WORDS = int'(SKEW_SATURATED) / WORD_BITS;
  localparam int SATURATED_GAP = int'(SKEW_SATURATED) - SATURATED_WORDS * WORD_BITS;

  // Pick the later of two keys, the first on a tie
  function automatic logic later_second(input logic [KEY_BITS-1:0] first, input logic [KEY_BITS-1:0] second);
    return second > first;
  endfunction

  logic [STAGES-1:0]        stage_clk;
  logic [STAGES-1:1]        stage;
  logic [STAGES-1:0]        stage_load;

  logic [LANES-1:0]         closed_seen;
  logic [TS_BITS-1:0]       closed_time [LANES];
  logic [PTR_BITS-1:0]      closed_entry [LANES];
  logic                     closed_phase [LANES];
  logic [OFFSET_BITS-1:0]   closed_offset [LANES];
  logic [LANES-1:0]         closed_locked;
  logic [LANE_NUM_BITS-1:0] closed_number [LANES];
  logic [LANES-1:0]         closed_number_valid;
  logic [TS_BITS-1:0]       closed_round_time;

  logic [KEY_BITS-1:0]      lane_key [LANES];
  logic [KEY_BITS-1:0]      pair_key [PAIRS];
  logic [LANE_NUM_BITS-1:0] pair_lane [PAIRS];
  logic [LANES-1:0]         number_taken_next;
  logic [LANE_NUM_BITS-1:0] select_next [LANES];
  logic                     map_complete;

  logic [KEY_BITS-1:0]      quad_key [PAIRS/2];
  logic [LANE_NUM_BITS-1:0] quad_lane [PAIRS/2];
  logic [KEY_BITS-1:0]      half_key [2];
  logic [LANE_NUM_BITS-1:0] half_lane [2];
  logic [TS_BITS-1:0]       latest_time [2];
  logic [OFFSET_BITS-1:0]   latest_offset;
  logic [WORD_SKEW_BITS-1:0] ring_word [LANES];
  logic [WORD_SKEW_BITS-1:0] half_word [2];
  logic [WORD_SKEW_BITS-1:0] latest_word;

  logic [TS_BITS-1:0]       lane_latest;
  logic [NEAR_BITS:0]       near_gap [LANES];
  logic [LANES-1:0]         near_borrow;
  logic [TS_BITS-NEAR_BITS-1:0] upper_gap [LANES];
  logic [NEAR_BITS-1:0]     skew_time [LANES];
  logic [LANES-1:0]         skew_far;
  logic [GAP_BITS-1:0]      offset_gap [LANES];
  logic [WORD_SKEW_BITS-1:0] entry_skew [LANES];
  logic [NEAR_BITS-1:0]     skew_words [LANES];

  logic [TRIPLE_BITS-1:0]   skew_triple [LANES];
  logic [TRIPLE_BITS-1:0]   minor_upper [LANES];
  logic [MINOR_BITS-1:0]    skew_minor [LANES];
  logic [LANES-1:0]         saturated;
  logic [LANES-1:0]         within_capacity;
  logic [SKEW_BITS-1:0]     window;
  logic [LANES-1:0]         over_window;
  logic [LANES-1:0]         locked_event;
  logic [LANES-1:0]         renumbered;
  logic [TS_BITS-1:0]       latest_gap;

  // Step the pipeline after the close
  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= '0;
      result_valid <= 1'b0;
    end else begin
      stage <= {stage[STAGES-2:1], round_judged};
      result_valid <= stage[STAGES-1];
    end
  end

  // Gate each stage's bank to its load cycle
  assign stage_load = {stage, round_judged};

  for (genvar s = 0; s < STAGES; s++) begin : g_gate
    dsk_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s] || reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // Close the round
  // Count a realign offset of 0 as 25
  // A lane with R = 0 sends realigned word n as soon as raw word n is in, one cycle before a lane with R > 0
  // would, so its words sit one place earlier in the common grid; 25 puts its bit distance right.
  always_ff @(posedge stage_clk[0]) begin
    if (reset) begin
      closed_seen <= '0;
      closed_locked <= '0;
      closed_number_valid <= '0;
      closed_round_time <= '0;
      for (int i = 0; i < LANES; i++) begin
        closed_time[i] <= '0;
        closed_entry[i] <= '0;
        closed_phase[i] <= 1'b0;
        closed_offset[i] <= '0;
        closed_number[i] <= '0;
      end
    end else begin
      closed_seen <= record_seen;
      closed_locked <= lane_locked;
      closed_number_valid <= lane_number_valid;
      closed_round_time <= round_time;
      for (int i = 0; i < LANES; i++) begin
        closed_time[i] <= record_time[i*TS_BITS +: TS_BITS];
        closed_entry[i] <= record_entry[i*PTR_BITS +: PTR_BITS];
        closed_phase[i] <= record_phase[i];
        closed_offset[i] <= (record_offset[i*OFFSET_BITS +: OFFSET_BITS] == '0) ? OFFSET_BITS'(WORD_BITS) : record_offset[i*OFFSET_BITS +: OFFSET_BITS];
        closed_number[i] <= lane_number[i*LANE_NUM_BITS +: LANE_NUM_BITS];
      end
    end
  end

  // Rank events by time, then offset
  // A lane without an event ranks below all others, and a tie goes to the lower SerDes lane.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_key[i] = {closed_seen[i], closed_time[i], closed_offset[i]};
    end
  end

  // Invert the lane map
  always_comb begin
    number_taken_next = '0;
    for (int j = 0; j < LANES; j++) begin
      select_next[j] = '0;
    end
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (closed_number_valid[i] && (closed_number[i] == LANE_NUM_BITS'(j))) begin
          number_taken_next[j] = 1'b1;
          select_next[j] = select_next[j] | LANE_NUM_BITS'(i);
        end
      end
    end
  end

  // Keep the pair winners and the map
  always_ff @(posedge stage_clk[1]) begin
    if (reset) begin
      map_complete <= 1'b0;
      lane_select <= '0;
      for (int p = 0; p < PAIRS; p++) begin
        pair_key[p] <= '0;
        pair_lane[p] <= '0;
      end
    end else begin
      map_complete <= (&closed_number_valid) && (&number_taken_next);
      for (int j = 0; j < LANES; j++) begin
        lane_select[j*LANE_NUM_BITS +: LANE_NUM_BITS] <= select_next[j];
      end
      for (int p = 0; p < PAIRS; p++) begin
        if (later_second(lane_key[2*p], lane_key[2*p+1])) begin
          pair_key[p] <= lane_key[2*p+1];
          pair_lane[p] <= LANE_NUM_BITS'(2*p+1);
        end else begin
          pair_key[p] <= lane_key[2*p];
          pair_lane[p] <= LANE_NUM_BITS'(2*p);
        end
      end
    end
  end

  // Keep the winners of each four
  always_ff @(posedge stage_clk[2]) begin
    if (reset) begin
      for (int q = 0; q < PAIRS / 2; q++) begin
        quad_key[q] <= '0;
        quad_lane[q] <= '0;
      end
    end else begin
      for (int q = 0; q < PAIRS / 2; q++) begin
        if (later_second(pair_key[2*q], pair_key[2*q+1])) begin
          quad_key[q] <= pair_key[2*q+1];
          quad_lane[q] <= pair_lane[2*q+1];
        end else begin
          quad_key[q] <= pair_key[2*q];
          quad_lane[q] <= pair_lane[2*q];
        end
      end
    end
  end

  // Keep the winners of each half
  always_ff @(posedge stage_clk[3]) begin
    if (reset) begin
      for (int h = 0; h < 2; h++) begin
        half_key[h] <= '0;
        half_lane[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (later_second(quad_key[2*h], quad_key[2*h+1])) begin
          half_key[h] <= quad_key[2*h+1];
          half_lane[h] <= quad_lane[2*h+1];
        end else begin
          half_key[h] <= quad_key[2*h];
          half_lane[h] <= quad_lane[2*h];
        end
      end
    end
  end

  // Pick the entry and phase of each half's winner
  // Each half's winner lies in its own eight lanes, so the choice is eight to one beside the comparison.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      ring_word[i] = {closed_entry[i], closed_phase[i]};
    end
    for (int h = 0; h < 2; h++) begin
      half_word[h] = ring_word[{1'(h), half_lane[h][LANE_NUM_BITS-2:0]}];
    end
  end

  // Find the latest lane
  // The latest time is held twice, one copy for each half of the lanes, to halve its load.
  always_ff @(posedge stage_clk[4]) begin
    if (reset) begin
      latest_time[0] <= '0;
      latest_time[1] <= '0;
      latest_offset <= '0;
      latest_word <= '0;
      latest_lane <= '0;
    end else if (later_second(half_key[0], half_key[1])) begin
      latest_time[0] <= half_key[1][OFFSET_BITS +: TS_BITS];
      latest_time[1] <= half_key[1][OFFSET_BITS +: TS_BITS];
      latest_offset <= half_key[1][OFFSET_BITS-1:0];
      latest_word <= half_word[1];
      latest_lane <= half_lane[1];
    end else begin
      latest_time[0] <= half_key[0][OFFSET_BITS +: TS_BITS];
      latest_time[1] <= half_key[0][OFFSET_BITS +: TS_BITS];
      latest_offset <= half_key[0][OFFSET_BITS-1:0];
      latest_word <= half_word[0];
      latest_lane <= half_lane[0];
    end
  end

  // Measure how late the latest event came
  // The age is counted to the cycle after this stage, in which the timer takes it.
  assign latest_gap = closed_round_time - latest_time[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      late_event <= 1'b0;
      late_age <= '0;
    end else begin
      late_event <= stage[LATE_STAGE] && (|closed_seen) && (latest_gap < TS_BITS'(LATE_CYCLES));
      if (stage[LATE_STAGE]) begin
        late_age <= 10'(latest_gap) + 10'(LATE_STAGE + 1);
      end
    end
  end

  // Measure the distance in event times
  // Only the low twelve bits are kept, and a borrow into the upper bits marks the lane as far.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_latest = latest_time[i / (LANES / 2)];
      near_gap[i] = {1'b0, lane_latest[NEAR_BITS-1:0]} - {1'b0, closed_time[i][NEAR_BITS-1:0]};
      upper_gap[i] = lane_latest[TS_BITS-1:NEAR_BITS] - closed_time[i][TS_BITS-1:NEAR_BITS];
      near_borrow[i] = near_gap[i][NEAR_BITS];
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    if (reset) begin
      skew_far <= '0;
      for (int i = 0; i < LANES; i++) begin
        skew_time[i] <= '0;
        entry_skew[i] <= '0;
        offset_gap[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        skew_time[i] <= near_gap[i][NEAR_BITS-1:0];
        skew_far[i] <= upper_gap[i] != (TS_BITS - NEAR_BITS)'(near_borrow[i]);
        entry_skew[i] <= latest_word - ring_word[i];
        offset_gap[i] <= GAP_BITS'(latest_offset) - GAP_BITS'(closed_offset[i]);
      end
    end
  end

  // Take the word skew from the entries and phases
  // The entries give the low nine bits, which is the whole skew of a lane within capacity. The event times
  // add the bits above, so that a lane out of capacity, which the entries alias modulo 512, keeps its skew in bits.
  for (genvar i = 0; i < LANES; i++) begin : g_word_skew
    assign word_skew[i*WORD_SKEW_BITS +: WORD_SKEW_BITS] = entry_skew[i];
    assign skew_words[i] = {skew_time[i][NEAR_BITS-1:WORD_SKEW_BITS], entry_skew[i]};
  end

  // Split the skew in bits and check the capacity
  // The skew in bits, 8 (3 S) + (S + gap), is added in two stages of one sum each, the last one over
  // the upper 13 bits only. A value above 0xFFFE is found from the words and offsets alone.
  always_ff @(posedge stage_clk[6]) begin
    if (reset) begin
      saturated <= '0;
      within_capacity <= '0;
      for (int i = 0; i < LANES; i++) begin
        skew_triple[i] <= '0;
        skew_minor[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        saturated[i] <= skew_far[i]
                     || (skew_time[i] > NEAR_BITS'(SATURATED_WORDS + 1))
                     || ((skew_time[i] == NEAR_BITS'(SATURATED_WORDS + 1))
                         && (signed'(offset_gap[i]) > GAP_BITS'(SATURATED_GAP - WORD_BITS)))
                     || ((skew_time[i] == NEAR_BITS'(SATURATED_WORDS))
                         && (signed'(offset_gap[i]) > GAP_BITS'(SATURATED_GAP)));
        within_capacity[i] <= !skew_far[i] && (skew_time[i] <= NEAR_BITS'(CAPACITY_WORDS));
        skew_triple[i] <= TRIPLE_BITS'({skew_words[i], 1'b0}) + TRIPLE_BITS'(skew_words[i]);
        skew_minor[i] <= MINOR_BITS'(skew_words[i]) + MINOR_BITS'(signed'(offset_gap[i]));
      end
    end
  end

  // Watch for a lane-map change
  // A locked lane whose valid number differs from the one taken at the last close has changed its
  // number since, so the map of that round is out of date, and so is any result still in the pipeline.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      renumbered[i] = lane_locked[i] && lane_number_valid[i] && closed_number_valid[i]
                   && (lane_number[i*LANE_NUM_BITS +: LANE_NUM_BITS] != closed_number[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      map_changed <= 1'b0;
    end else begin
      map_changed <= |renumbered;
    end
  end

  // Add up and judge the round
  // The sum never goes negative, because a lane level with the latest in time has no larger offset.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      minor_upper[i] = TRIPLE_BITS'(signed'(skew_minor[i]) >>> 3);
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    if (reset) begin
      skew_bits <= '0;
      result_good <= 1'b0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (!closed_seen[i]) begin
          skew_bits[i*SKEW_BITS +: SKEW_BITS] <= SKEW_NONE;
        end else if (saturated[i]) begin
          skew_bits[i*SKEW_BITS +: SKEW_BITS] <= SKEW_SATURATED;
        end else begin
          skew_bits[i*SKEW_BITS +: SKEW_BITS] <= {skew_triple[i] + minor_upper[i], skew_minor[i][2:0]};
        end
      end
      result_good <= (&closed_locked) && (&closed_seen) && map_complete && (&within_capacity) && !(|renumbered);
    end
  end

  // Raise the skew alarm
  // Only a lane with an event is judged, since a lane without one shows 0xFFFF. A lane out of capacity raises
  // the alarm whatever the window.
  always_ff @(posedge clk) begin
    if (reset) begin
      window <= '0;
    end else begin
      window <= cfg_skew_window;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      over_window[i] = closed_seen[i] && (skew_bits[i*SKEW_BITS +: SKEW_BITS] > window);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skew_alarm <= 1'b0;
    end else begin
      skew_alarm <= result_valid && ((|over_window) || (|(closed_seen & ~within_capacity)));
    end
  end

  // The checks start after 16 cycles of reset. A gate-level run starts from a
  // random state, whose reset synchronizers can pulse reset briefly before
  // the real reset arrives.
  logic [4:0] reset_cycles = '0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (!reset_cycles[4]) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles[4]) begin
      checks_on <= 1'b1;
    end
  end

  // Check the word skew against the event times
  for (genvar i = 0; i < LANES; i++) begin : g_check_entries
    assert property (@(posedge clk) disable iff (reset || !checks_on)
      (result_valid && closed_seen[i] && within_capacity[i])
      |-> (word_skew[i*WORD_SKEW_BITS +: WORD_SKEW_BITS] == skew_time[i][WORD_SKEW_BITS-1:0]))
      else $error("lane %0d: word skew from entries differs from the event times", i);
  end

  // Check for one event per lane and round
  always_ff @(posedge clk) begin
    if (reset || round_close) begin
      locked_event <= '0;
    end else begin
      locked_event <= (locked_event | marker_seen) & lane_locked;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_check_events
    assert property (@(posedge clk) disable iff (reset || !checks_on)
      marker_seen[i] |-> !locked_event[i])
      else $error("lane %0d: second marker event in one round", i);
  end

endmodule
