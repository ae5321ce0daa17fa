// Lane number decode
module dsk_lane_id
  import dsk_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // unique bytes in the search window, from bit 14 up
  input  logic [79:0]              window_bits,

  // accepted marker and loss of lock
  input  logic                     accept,
  input  logic [4:0]               accept_offset,
  input  logic                     lock_lost,

  // reported lane number
  output logic [LANE_NUM_BITS-1:0] lane,
  output logic                     lane_valid
);

  // The unique bytes are aligned one bit per cycle and the 16 numbers are
  // tried one per cycle, so every decode takes the same number of cycles.
  localparam int SHIFT_STEPS = WORD_BITS;
  localparam int LAST_STEP = SHIFT_STEPS + 16;

  logic [79:0]              field;
  logic                     busy;
  logic [5:0]               step;
  logic [4:0]               shift_count;
  logic [LANE_NUM_BITS-1:0] decoded;
  logic                     decoded_ok;
  logic [LANE_NUM_BITS-1:0] candidate;
  logic                     candidate_valid;

  // try one lane number against the twelve unique nibbles
  logic [LANE_NUM_BITS-1:0] trial;
  logic [11:0]              nibble_miss;
  logic [3:0]               miss_count;
  logic                     trial_match;

  // UM0 to UM2 lie in bits 0 to 23 of the field and UM3 to UM5 in bits 32 to 55.
  always_comb begin
    for (int b = 0; b < UNIQUE_BYTE_COUNT; b++) begin
      for (int h = 0; h < 2; h++) begin
        nibble_miss[2*b + h] = field[8*b + 8*(b / 3) + 4*h +: 4] != UNIQUE_BYTES[trial][b][4*h +: 4];
      end
    end
  end

  always_comb begin
    miss_count = '0;
    for (int n = 0; n < 12; n++) begin
      miss_count = miss_count + 4'(nibble_miss[n]);
    end
  end

  assign trial_match = miss_count <= 4'(UNIQUE_NIBBLE_ERRORS);

  // load, align and test
  logic testing;
  logic finish;

  assign testing = busy && step >= 6'(SHIFT_STEPS) && step < 6'(LAST_STEP);
  assign finish = busy && step == 6'(LAST_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field <= '0;
      busy <= 1'b0;
      step <= '0;
      shift_count <= '0;
      trial <= '0;
      decoded <= '0;
      decoded_ok <= 1'b0;
    end else if (accept) begin
      field <= window_bits;
      busy <= 1'b1;
      step <= '0;
      shift_count <= accept_offset;
      trial <= '0;
      decoded_ok <= 1'b0;
    end else if (busy) begin
      if (shift_count != '0) begin
        field <= {1'b0, field[79:1]};
        shift_count <= shift_count - 5'd1;
      end

      if (testing) begin
        trial <= trial + LANE_NUM_BITS'(1);
      end

      if (testing && trial_match) begin
        decoded <= trial;
        decoded_ok <= 1'b1;
      end

      step <= step + 6'd1;
      busy <= !finish && !lock_lost;
    end
  end

  // update the candidate and the reported number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= '0;
      lane_valid <= 1'b0;
      candidate <= '0;
      candidate_valid <= 1'b0;
    end else if (lock_lost) begin
      lane_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (finish) begin
      if (decoded_ok) begin
        if (candidate_valid && decoded == candidate) begin
          lane <= decoded;
          lane_valid <= 1'b1;
        end
        candidate <= decoded;
      end
      candidate_valid <= decoded_ok;
    end
  end

endmodule
