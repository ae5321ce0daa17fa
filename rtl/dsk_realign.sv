// Lane realignment
module dsk_realign
  import dsk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // two newest lane words, older at bit 0
  input  logic [2*WORD_BITS-1:0] pair,

  // lock reached, with the offset of the confirming marker
  input  logic                   lock_fix,
  input  logic [4:0]             lock_offset,
  input  logic                   locked,

  // phase of the round that the marker's event joins, if its realigned word ends in the marker's
  // own lane word (early) or in the word after it (late)
  input  logic [2:0]             early_phase,
  input  logic [2:0]             late_phase,

  // predicted marker in the newer word
  input  logic                   marker_hit,
  input  logic [4:0]             marker_offset,

  // realigned word and its marker flag
  output logic [WORD_BITS-1:0]   word,
  output logic                   marker,

  // realign offset R, and whether the predicted marker starts at bit 5p
  output logic [4:0]             offset,
  output logic                   phase_aligned
);

  localparam int COARSE_BITS = WORD_BITS + 3;
  localparam int PADDED_BITS = 4 * 7 + COARSE_BITS;

  // An offset R of 0 selects the whole newer word, bits 25 to 49 of the
  // pair, so that every realigned word ends in the newer word.
  logic [4:0] start;

  // work out R and the shift from the predicted offset and the round phase
  // A locked lane knows from R in which cycle its marker's event leaves, and takes that cycle's phase.
  // A confirming lane takes the later cycle if its phase puts the marker there, and the earlier
  // cycle otherwise. Where a step falls between the two cycles and neither phase fits, it takes the
  // earlier phase and fails the phase check at a later marker.
  logic [5:0] early_difference;
  logic [5:0] late_difference;
  logic [4:0] early_wrapped;
  logic [4:0] late_wrapped;
  logic       take_late;
  logic [4:0] wrapped;
  logic [4:0] next_offset;
  logic [4:0] next_start;

  assign early_difference = 6'(lock_offset) - 6'(5 * early_phase);
  assign late_difference = 6'(lock_offset) - 6'(5 * late_phase);
  assign early_wrapped = early_difference[5] ? 5'(early_difference + 6'(WORD_BITS)) : early_difference[4:0];
  assign late_wrapped = late_difference[5] ? 5'(late_difference + 6'(WORD_BITS)) : late_difference[4:0];
  assign take_late = locked ? (lock_offset >= start) : (!late_difference[5] && (late_difference != '0));
  assign wrapped = take_late ? late_wrapped : early_wrapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_offset <= '0;
      next_start <= 5'(WORD_BITS);
    end else begin
      next_offset <= wrapped;
      next_start <= (wrapped == '0) ? 5'(WORD_BITS) : wrapped;
    end
  end

  // fix them at lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      start <= 5'(WORD_BITS);
    end else if (lock_fix) begin
      offset <= next_offset;
      start <= next_start;
    end
  end

  // check the predicted marker against R and the round phase
  assign phase_aligned = next_offset == offset;

  // place the marker flag in the realigned word that holds its first bit
  logic early;
  logic late_marker;

  assign early = marker_offset < start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_marker <= 1'b0;
    end else begin
      late_marker <= marker_hit && !early;
    end
  end

  // shift by whole nibbles
  logic [PADDED_BITS-1:0] padded;
  logic [COARSE_BITS-1:0] coarse;
  logic                   coarse_marker;

  assign padded = PADDED_BITS'(pair);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse <= '0;
      coarse_marker <= 1'b0;
    end else begin
      coarse <= padded[4*start[4:2] +: COARSE_BITS];
      coarse_marker <= (marker_hit && early) || late_marker;
    end
  end

  // shift by the remaining bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      marker <= 1'b0;
    end else begin
      word <= coarse[5'(start[1:0]) +: WORD_BITS];
      marker <= coarse_marker;
    end
  end

endmodule
