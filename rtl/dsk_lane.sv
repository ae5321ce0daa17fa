// Lane partition: four SerDes lanes
module dsk_lane
  import dsk_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // scan
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,

  // SerDes lanes 4k to 4k+3
  input  logic [4*WORD_BITS-1:0]        rx_data,

  // configuration
  input  logic [SPACING_BITS-1:0]       cfg_spacing,

  // round phase from the skew partition
  input  logic [2:0]                    am_round_phase,

  // FIFO read port
  input  logic [4*PTR_BITS-1:0]         rd_addr,
  input  logic [3:0]                    rd_en,
  output logic [4*ENTRY_BITS-1:0]       rd_data,

  // marker events
  output logic [3:0]                    am_seen,
  output logic [4*PTR_BITS-1:0]         am_entry,
  output logic [3:0]                    am_phase,
  output logic [4*5-1:0]                am_offset,
  output logic [3:0]                    am_lock,
  output logic [4*LANE_NUM_BITS-1:0]    am_lane,
  output logic [3:0]                    am_lane_valid,

  // counter events
  output logic [3:0]                    ev_marker,
  output logic [3:0]                    ev_miss,
  output logic [3:0]                    ev_lock_loss,
  output logic [3:0]                    ev_lane_err
);

  // re-register the block reset
  logic [RESET_STAGES-1:0] reset_stages;
  logic                    reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_stages <= '0;
    end else begin
      reset_stages <= {reset_stages[RESET_STAGES-2:0], 1'b1};
    end
  end

  assign reset_n = reset_stages[RESET_STAGES-1];

  // count slots and write entries
  logic                read_slot;
  logic [PTR_BITS-1:0] write_pointer;
  logic [PTR_BITS-1:0] next_entry;

  assign next_entry = write_pointer + PTR_BITS'(1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_slot <= 1'b0;
      write_pointer <= '0;
    end else begin
      read_slot <= !read_slot;
      if (read_slot) begin
        write_pointer <= next_entry;
      end
    end
  end

  // register the spacing and the round phase
  // The phase arrives two cycles ahead of the skew partition's. A marker's event reaches that
  // partition in one of two cycles, and round_phase holds the phase of the later one,
  // round_phase_before that of the earlier one, when the lane judges the marker.
  logic [SPACING_BITS-1:0] spacing;
  logic [2:0]              round_phase;
  logic [2:0]              round_phase_before;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spacing <= SPACING_RESET;
      round_phase <= '0;
      round_phase_before <= '0;
    end else begin
      spacing <= cfg_spacing;
      round_phase <= am_round_phase;
      round_phase_before <= round_phase;
    end
  end

  // The search reports a marker five words after its word entered the lane
  // input register, so a count started then is short by those words.
  localparam int SEARCH_DELAY_BITS = 5 * WORD_BITS;

  logic [SPACING_BITS-1:0] spacing_less_word;
  logic [SPACING_BITS-1:0] spacing_less_search;
  logic                    spacing_changed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spacing_less_word <= SPACING_RESET - SPACING_BITS'(WORD_BITS);
      spacing_less_search <= SPACING_RESET - SPACING_BITS'(WORD_BITS + SEARCH_DELAY_BITS);
      spacing_changed <= 1'b0;
    end else begin
      spacing_less_word <= spacing - SPACING_BITS'(WORD_BITS);
      spacing_less_search <= spacing - SPACING_BITS'(WORD_BITS + SEARCH_DELAY_BITS);
      spacing_changed <= spacing_less_word != spacing - SPACING_BITS'(WORD_BITS);
    end
  end

  // lanes
  for (genvar l = 0; l < LANES_PER_PART; l++) begin : g_lane

    // lane input register
    logic [WORD_BITS-1:0] lane_word;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lane_word <= '0;
      end else begin
        lane_word <= rx_data[WORD_BITS*l +: WORD_BITS];
      end
    end

    // search and lock
    logic [4*WORD_BITS-1:0] window;
    logic                   found;
    logic [4:0]             found_offset;
    logic                   check_valid;
    logic [2:0]             residue;
    logic [4:0]             check_slot;
    logic                   marker_hit;
    logic [4:0]             marker_offset;
    logic                   accept;
    logic [4:0]             accept_offset;
    logic                   lock_fix;
    logic [4:0]             lock_offset;
    logic                   phase_aligned;

    dsk_am_search u_search (
      .clk          (clk),
      .rst_n        (reset_n),
      .word         (lane_word),
      .residue      (residue),
      .check_slot   (check_slot),
      .window       (window),
      .found        (found),
      .found_offset (found_offset),
      .check_valid  (check_valid)
    );

    dsk_am_lock u_lock (
      .clk                 (clk),
      .rst_n               (reset_n),
      .spacing_less_word   (spacing_less_word),
      .spacing_less_search (spacing_less_search),
      .spacing_changed     (spacing_changed),
      .found               (found),
      .found_offset        (found_offset),
      .check_valid         (check_valid),
      .residue             (residue),
      .check_slot          (check_slot),
      .phase_aligned       (phase_aligned),
      .marker_hit          (marker_hit),
      .marker_offset       (marker_offset),
      .accept              (accept),
      .accept_offset       (accept_offset),
      .lock_fix            (lock_fix),
      .lock_offset         (lock_offset),
      .locked              (am_lock[l]),
      .ev_marker           (ev_marker[l]),
      .ev_miss             (ev_miss[l]),
      .ev_lock_loss        (ev_lock_loss[l])
    );

    // lane number
    dsk_lane_id u_lane_id (
      .clk           (clk),
      .rst_n         (reset_n),
      .window_bits   (window[14 +: 80]),
      .accept        (accept),
      .accept_offset (accept_offset),
      .lock_lost     (ev_lock_loss[l]),
      .lane          (am_lane[LANE_NUM_BITS*l +: LANE_NUM_BITS]),
      .lane_valid    (am_lane_valid[l])
    );

    // realignment
    logic [WORD_BITS-1:0] realigned_word;
    logic                 realigned_marker;

    dsk_realign u_realign (
      .clk           (clk),
      .rst_n         (reset_n),
      .pair          (window[2*WORD_BITS +: 2*WORD_BITS]),
      .lock_fix      (lock_fix),
      .lock_offset   (lock_offset),
      .locked        (am_lock[l]),
      .early_phase   (round_phase_before),
      .late_phase    (round_phase),
      .marker_hit    (marker_hit),
      .marker_offset (marker_offset),
      .word          (realigned_word),
      .marker        (realigned_marker),
      .offset        (am_offset[5*l +: 5]),
      .phase_aligned (phase_aligned)
    );

    // FIFO
    logic                 sram_ce;
    logic                 sram_we;
    logic [PTR_BITS-1:0]  sram_addr;
    logic [SRAM_BITS-1:0] sram_wdata;
    logic [SRAM_BITS-1:0] sram_rdata;

    dsk_fifo_wr u_fifo_wr (
      .clk           (clk),
      .rst_n         (reset_n),
      .read_slot     (read_slot),
      .write_pointer (write_pointer),
      .next_entry    (next_entry),
      .word          (realigned_word),
      .marker        (realigned_marker),
      .rd_addr       (rd_addr[PTR_BITS*l +: PTR_BITS]),
      .rd_en         (rd_en[l]),
      .sram_ce       (sram_ce),
      .sram_we       (sram_we),
      .sram_addr     (sram_addr),
      .sram_wdata    (sram_wdata),
      .am_seen       (am_seen[l]),
      .am_entry      (am_entry[PTR_BITS*l +: PTR_BITS]),
      .am_phase      (am_phase[l])
    );

    dsk_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata)
    );

    assign rd_data[ENTRY_BITS*l +: ENTRY_BITS] = sram_rdata[ENTRY_BITS-1:0];

  end

  // tie the lane errors low until the parity change
  assign ev_lane_err = '0;

  // tie the scan outputs low, the chains are stitched in layout
  assign scan_out = '0;

endmodule
