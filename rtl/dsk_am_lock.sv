// Marker lock and prediction
module dsk_am_lock
  import dsk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // marker spacing less one word, and less the search delay too
  input  logic [SPACING_BITS-1:0] spacing_less_word,
  input  logic [SPACING_BITS-1:0] spacing_less_search,
  input  logic                    spacing_changed,

  // search results
  input  logic                    found,
  input  logic [4:0]              found_offset,
  input  logic                    check_valid,
  output logic [2:0]              residue,
  output logic [4:0]              check_slot,

  // predicted marker at bit 5p of its realigned word
  input  logic                    phase_aligned,

  // predicted marker in the lane input register
  output logic                    marker_hit,
  output logic [4:0]              marker_offset,

  // accepted marker for the lane number
  output logic                    accept,
  output logic [4:0]              accept_offset,

  // lock reached at the confirming marker
  output logic                    lock_fix,
  output logic [4:0]              lock_offset,

  // lock state and counter events
  output logic                    locked,
  output logic                    ev_marker,
  output logic                    ev_miss,
  output logic                    ev_lock_loss
);

  localparam int STRIDE = WORD_BITS / SEARCH_OFFSETS;
  localparam int CHECK_DELAY = 5;

  logic                    confirming;
  logic [1:0]              misses;
  logic [SPACING_BITS-1:0] remaining;
  logic                    hit;
  logic [4:0]              predicted_offset;
  logic [CHECK_DELAY-1:0]  check_pending;

  // judge the search result or the predicted check
  logic searching;
  logic check_now;
  logic start;
  logic confirm_pass;
  logic confirm_fail;
  logic locked_pass;
  logic locked_miss;
  logic misphase;
  logic lose;

  assign searching = !locked && !confirming;
  assign check_now = check_pending[CHECK_DELAY-1];
  assign start = searching && found;
  assign confirm_pass = confirming && check_now && check_valid;
  assign confirm_fail = confirming && check_now && !check_valid;
  assign locked_pass = locked && check_now && check_valid;
  assign locked_miss = locked && check_now && !check_valid;

  // A locked lane whose predicted marker is off bit 5p of the round that its event joins took R in
  // another round, so it loses lock at once.
  assign misphase = locked && check_now && !phase_aligned;
  assign lose = (locked_miss && misses == 2'(MISS_LIMIT - 1)) || misphase;

  // The residue timer of a searching lane restarts on a new spacing, so that
  // a spacing written after reset does not wait for the old one to run out.
  logic retime;
  logic reload;

  assign retime = STRIDE > 1 && searching && spacing_changed;
  assign reload = hit || retime;

  // count the spacing down by one word per cycle
  logic [SPACING_BITS-1:0] counted;
  logic [SPACING_BITS-1:0] restart;
  logic                    near;

  assign counted = (retime ? '0 : remaining) + (reload ? spacing_less_word : -SPACING_BITS'(WORD_BITS));
  assign restart = spacing_less_search + SPACING_BITS'(found_offset);
  assign near = remaining < SPACING_BITS'(2 * WORD_BITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      hit <= 1'b1;
    end else begin
      remaining <= start ? restart : counted;
      hit <= !start && !reload && near;
    end
  end

  // hold the predicted offset and delay the check to the search result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predicted_offset <= '0;
      check_pending <= '0;
    end else begin
      if (hit) begin
        predicted_offset <= remaining[4:0];
      end
      check_pending <= {check_pending[CHECK_DELAY-2:0], hit && !searching};
    end
  end

  assign check_slot = 5'(predicted_offset / 5'(STRIDE));

  // step the residue class while searching
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue <= '0;
    end else if (start) begin
      residue <= 3'(found_offset % 5'(STRIDE));
    end else if (searching && hit) begin
      residue <= (residue == 3'(STRIDE - 1)) ? 3'd0 : residue + 3'd1;
    end
  end

  // move between search, confirm and lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirming <= 1'b0;
      locked <= 1'b0;
      misses <= '0;
    end else begin
      if (start) begin
        confirming <= 1'b1;
      end else if (confirm_pass || confirm_fail) begin
        confirming <= 1'b0;
      end

      if (confirm_pass) begin
        locked <= 1'b1;
      end else if (lose) begin
        locked <= 1'b0;
      end

      if (confirm_pass || locked_pass || lose) begin
        misses <= '0;
      end else if (locked_miss) begin
        misses <= misses + 2'd1;
      end
    end
  end

  // register the counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_marker <= 1'b0;
      ev_miss <= 1'b0;
      ev_lock_loss <= 1'b0;
    end else begin
      ev_marker <= confirm_pass || locked_pass;
      ev_miss <= confirm_fail || locked_miss;
      ev_lock_loss <= lose;
    end
  end

  // drive the data path and the lane number
  assign marker_hit = hit && locked;
  assign marker_offset = remaining[4:0];
  assign accept = start || confirm_pass || locked_pass;
  assign accept_offset = searching ? found_offset : predicted_offset;
  assign lock_fix = confirm_pass;
  assign lock_offset = predicted_offset;

endmodule
