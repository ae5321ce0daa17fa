// FIFO read control and word phase
module dsk_rd_ctrl
  import dsk_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  // slot and common write pointer
  input  logic                               slot_odd,
  input  logic [PTR_BITS-1:0]                write_pointer,
  input  logic [PTR_BITS-1:0]                next_write_pointer,

  // lane lock and lane-map change
  input  logic [LANES-1:0]                   lane_locked,
  input  logic                               map_changed,

  // results of the last closed round
  input  logic                               result_valid,
  input  logic                               result_good,
  input  logic [LANES*WORD_SKEW_BITS-1:0]    word_skew,
  input  logic [LANES*LANE_NUM_BITS-1:0]     lane_select,
  input  logic [LANE_NUM_BITS-1:0]           latest_lane,

  // FIFO read port
  output logic [LANES*PTR_BITS-1:0]          rd_addr,
  output logic [LANES-1:0]                   rd_en,

  // captured entries
  output logic [LANES-1:0]                   capture_load,
  input  logic [LANES*ENTRY_BITS-1:0]        captured,

  // words in SerDes order, aligned
  output logic [LANES*WORD_BITS-1:0]         phased_words,
  output logic                               phased_valid,
  output logic                               phased_marker,
  output logic                               phased_word_phase,

  // setting in use
  output logic [LANES*LANE_NUM_BITS-1:0]     active_select,
  output logic [LANE_NUM_BITS-1:0]           active_latest,
  output logic                               flush,

  // deskewed output, for the checks
  input  logic                               dsk_valid
);

  localparam int MARKER_BIT = ENTRY_BITS - 1;

  logic                        setting_clk;
  logic                        setting_valid;
  logic                        setting_valid_next;
  logic                        all_locked;
  logic                        same_setting;
  logic                        apply;
  logic                        drop;
  logic [WORD_SKEW_BITS-1:0]   active_skew [LANES];
  logic [LANES*WORD_SKEW_BITS-1:0] active_skew_flat;
  logic                        address_fresh;
  logic                        reading;
  logic                        read_issued;
  logic                        read_token;
  logic                        capture_valid;
  logic                        capture_valid_before;
  logic [WORD_BITS-1:0]        word_now [LANES];
  logic [WORD_BITS-1:0]        word_delay [LANES];

  // Compare the round with the setting in use
  assign all_locked = &lane_locked;

  for (genvar i = 0; i < LANES; i++) begin : g_flat
    assign active_skew_flat[i*WORD_SKEW_BITS +: WORD_SKEW_BITS] = active_skew[i];
  end

  assign same_setting = (active_skew_flat == word_skew) && (active_select == lane_select);

  // Take a new setting or drop the old one
  // A flush clears every valid tag in flight, because the words behind it were read or routed by
  // the old setting.
  assign apply = result_valid && result_good && all_locked && !(setting_valid && same_setting);
  assign drop = setting_valid && (!all_locked || map_changed || (result_valid && !result_good));
  assign flush = apply || drop;
  assign setting_valid_next = apply || (setting_valid && !drop);

  always_ff @(posedge clk) begin
    if (reset) begin
      setting_valid <= 1'b0;
    end else begin
      setting_valid <= setting_valid_next;
    end
  end

  // Hold the setting in use
  dsk_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (apply || reset),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (reset) begin
      active_select <= '0;
      active_latest <= '0;
      for (int i = 0; i < LANES; i++) begin
        active_skew[i] <= '0;
      end
    end else begin
      active_select <= lane_select;
      active_latest <= latest_lane;
      for (int i = 0; i < LANES; i++) begin
        active_skew[i] <= word_skew[i*WORD_SKEW_BITS +: WORD_SKEW_BITS];
      end
    end
  end

  // Issue reads for the coming write slot
  // Address and enable change only at the end of a read slot, so they hold through the write slot
  // in which the lane partition captures them. The latest lane reads the entry written in that slot.
  // The port flops drive the ports alone, and reading is their copy for the capture side.
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_addr <= '0;
      rd_en <= '0;
      reading <= 1'b0;
    end else if (slot_odd) begin
      for (int i = 0; i < LANES; i++) begin
        rd_addr[i*PTR_BITS +: PTR_BITS] <= next_write_pointer - active_skew[i][WORD_SKEW_BITS-1:1];
      end
      rd_en <= {LANES{setting_valid_next}};
      reading <= setting_valid_next;
    end
  end

  // Note whether the addresses follow the setting in use
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      address_fresh <= 1'b0;
    end else if (slot_odd) begin
      address_fresh <= setting_valid;
    end
  end

  // Follow each read to the capture
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else if (!slot_odd) begin
      read_issued <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      read_token <= 1'b0;
      capture_valid <= 1'b0;
    end else if (!slot_odd) begin
      read_token <= reading && address_fresh;
      capture_valid <= read_token;
    end
  end

  assign capture_load = {LANES{!slot_odd && read_issued}};

  // Pick the word of the slot
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      word_now[i] = slot_odd ? captured[i*ENTRY_BITS +: WORD_BITS] : captured[i*ENTRY_BITS + WORD_BITS +: WORD_BITS];
    end
  end

  // Delay lanes of odd skew by one word
  always_ff @(posedge clk) begin
    if (reset) begin
      phased_words <= '0;
      for (int i = 0; i < LANES; i++) begin
        word_delay[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        word_delay[i] <= word_now[i];
        phased_words[i*WORD_BITS +: WORD_BITS] <= active_skew[i][0] ? word_delay[i] : word_now[i];
      end
    end
  end

  // Tag the words
  // A word is valid once the word before it is too, so a delayed lane never shows a word from
  // before the refill.
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      capture_valid_before <= 1'b0;
      phased_valid <= 1'b0;
    end else begin
      capture_valid_before <= capture_valid;
      phased_valid <= capture_valid && capture_valid_before;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phased_marker <= 1'b0;
      phased_word_phase <= 1'b0;
    end else begin
      phased_marker <= captured[active_latest*ENTRY_BITS + MARKER_BIT];
      phased_word_phase <= !slot_odd;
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

  // Read no entry that is overwritten before the read
  for (genvar i = 0; i < LANES; i++) begin : g_check_margin
    assert property (@(posedge clk) disable iff (reset || !checks_on)
      (!slot_odd && rd_en[i])
      |-> (PTR_BITS'(write_pointer - rd_addr[i*PTR_BITS +: PTR_BITS]) <= PTR_BITS'(CAPACITY_WORDS / 2)))
      else $error("lane %0d: read address %0d too far behind write pointer %0d",
                  i, rd_addr[i*PTR_BITS +: PTR_BITS], write_pointer);
  end

  // Deskew only after a good round
  assert property (@(posedge clk) disable iff (reset || !checks_on)
    $rose(setting_valid) |-> $past(result_valid && result_good))
    else $error("setting taken without a good round");

  assert property (@(posedge clk) disable iff (reset || !checks_on)
    $rose(dsk_valid) |-> setting_valid)
    else $error("dsk_valid rose without a good round in use");

endmodule
