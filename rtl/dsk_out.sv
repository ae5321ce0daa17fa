// East output register
module dsk_out
  import dsk_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               flush,

  // marker events and round phase
  input  logic [LANES-1:0]                   marker_seen,
  input  logic [LANES-1:0]                   marker_phase,
  input  logic [LANE_NUM_BITS-1:0]           latest_lane,
  input  logic [2:0]                         round_phase,

  // crossbar output
  input  logic [LANES*WORD_BITS-1:0]         words,
  input  logic                               valid,
  input  logic                               marker,
  input  logic                               word_phase,

  // east ports
  output logic [LANES*WORD_BITS-1:0]         dsk_data,
  output logic                               dsk_valid,
  output logic                               dsk_am,
  output logic [OFFSET_BITS-1:0]             dsk_am_offset
);

  logic                   round_word_phase;
  logic [OFFSET_BITS-1:0] round_offset;
  logic                   marker_word;
  logic [6:0]             latest_events;

  // Note where the round's markers start
  // The entry flag covers both words, so the word phase comes from the latest lane's event of this
  // round. That event must arrive within five cycles of its realigned marker word to be here in time.
  always_ff @(posedge clk) begin
    if (reset) begin
      round_word_phase <= 1'b0;
      round_offset <= '0;
    end else if (marker_seen[latest_lane]) begin
      round_word_phase <= marker_phase[latest_lane];
      round_offset <= {round_phase, 2'b00} + OFFSET_BITS'(round_phase);
    end
  end

  // Find the marker word
  assign marker_word = valid && marker && (word_phase == round_word_phase);

  // Register the east ports
  always_ff @(posedge clk) begin
    if (reset) begin
      dsk_data <= '0;
    end else begin
      dsk_data <= words;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      dsk_valid <= 1'b0;
      dsk_am <= 1'b0;
      dsk_am_offset <= '0;
    end else begin
      dsk_valid <= valid;
      dsk_am <= marker_word;
      dsk_am_offset <= marker_word ? round_offset : '0;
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

  // Check that the event comes before the entry
  always_ff @(posedge clk) begin
    if (reset) begin
      latest_events <= '0;
    end else begin
      latest_events <= {latest_events[5:0], marker_seen[latest_lane]};
    end
  end

  assert property (@(posedge clk) disable iff (reset || !checks_on)
    (valid && marker && !word_phase) |-> (latest_events != '0))
    else $error("marker entry of the latest lane came before its event");

endmodule
