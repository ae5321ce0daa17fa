// Bowfell-DSK constants
package dsk_pkg;

  // lanes and words
  localparam int LANES = 16;
  localparam int LANES_PER_PART = 4;
  localparam int WORD_BITS = 25;
  localparam int LANE_NUM_BITS = 4;

  // marker search: offsets compared per cycle (5 or 25)
  localparam int SEARCH_OFFSETS = 25;

  // marker layout on the line, byte 0 first and each byte LSB first
  localparam int MARKER_BITS = 120;

  // common bytes, IEEE 802.3 Clause 119, Table 119-2, 400GBASE-R alignment marker encodings
  localparam logic [7:0] CM0 = 8'h9A;
  localparam logic [7:0] CM1 = 8'h4A;
  localparam logic [7:0] CM2 = 8'h26;
  localparam logic [7:0] CM3 = 8'h65;
  localparam logic [7:0] CM4 = 8'hB5;
  localparam logic [7:0] CM5 = 8'hD9;

  // common bytes as they lie on the line: bits 0-23 and 32-55 of the marker
  localparam logic [23:0] COMMON_LOW = {CM2, CM1, CM0};
  localparam logic [23:0] COMMON_HIGH = {CM5, CM4, CM3};

  // nibbles of the common bytes that may differ in a valid marker
  localparam int COMMON_NIBBLE_ERRORS = 3;

  // nibbles of UM0 to UM5 that may differ in a decoded lane number
  localparam int UNIQUE_NIBBLE_ERRORS = 3;

  // consecutive bad markers at the predicted place that end lock
  localparam int MISS_LIMIT = 3;

  // unique bytes UM0 to UM5 of PCS lanes 0 to 15, from the same table
  localparam int UNIQUE_BYTE_COUNT = 6;
  localparam logic [7:0] UNIQUE_BYTES [LANES][UNIQUE_BYTE_COUNT] = '{
    '{8'h01, 8'h71, 8'hF3, 8'hFE, 8'h8E, 8'h0C},
    '{8'h5A, 8'hDE, 8'h7E, 8'hA5, 8'h21, 8'h81},
    '{8'h3E, 8'hF3, 8'h56, 8'hC1, 8'h0C, 8'hA9},
    '{8'h86, 8'h80, 8'hD0, 8'h79, 8'h7F, 8'h2F},
    '{8'h2A, 8'h51, 8'hF2, 8'hD5, 8'hAE, 8'h0D},
    '{8'h12, 8'h4F, 8'hD1, 8'hED, 8'hB0, 8'h2E},
    '{8'h42, 8'h9C, 8'hA1, 8'hBD, 8'h63, 8'h5E},
    '{8'hD6, 8'h76, 8'h5B, 8'h29, 8'h89, 8'hA4},
    '{8'hE1, 8'h73, 8'h75, 8'h1E, 8'h8C, 8'h8A},
    '{8'h71, 8'hC4, 8'h3C, 8'h8E, 8'h3B, 8'hC3},
    '{8'h95, 8'hEB, 8'hD8, 8'h6A, 8'h14, 8'h27},
    '{8'h22, 8'h66, 8'h38, 8'hDD, 8'h99, 8'hC7},
    '{8'hA2, 8'hF6, 8'h95, 8'h5D, 8'h09, 8'h6A},
    '{8'h31, 8'h97, 8'hC3, 8'hCE, 8'h68, 8'h3C},
    '{8'hCA, 8'hFB, 8'hA6, 8'h35, 8'h04, 8'h59},
    '{8'hA6, 8'hBA, 8'h79, 8'h59, 8'h45, 8'h86}
  };

  // marker spacing in bits, 8192 codewords x 5440 bits / 16 lanes
  localparam int SPACING_BITS = 22;
  localparam logic [SPACING_BITS-1:0] SPACING_RESET = 22'd2785280;

  // FIFO entries: two words and a marker flag in 64 bits
  localparam int ENTRY_BITS = 51;
  localparam int SRAM_BITS = 64;
  localparam int PTR_BITS = 8;
  localparam int PARITY_BIT = 51;

  // largest word skew that the FIFO can take out
  localparam int CAPACITY_WORDS = 508;

  // timestamp bits passed to the skew partition; cover a whole spacing
  localparam int TS_BITS = 18;

  // skew in bits as kept in the history and judged by the window
  localparam int SKEW_BITS = 16;
  localparam logic [SKEW_BITS-1:0] SKEW_NONE = 16'hFFFF;
  localparam logic [SKEW_BITS-1:0] SKEW_SATURATED = 16'hFFFE;

  // history
  localparam int HIST_PTR_BITS = 8;
  localparam int HIST_WORD_BITS = 32;

  // reset re-register depth in every partition
  localparam int RESET_STAGES = 2;

  // trigger causes
  localparam int CAUSE_LOCK = 0;
  localparam int CAUSE_MAP = 1;
  localparam int CAUSE_SKEW = 2;

  // register port
  localparam logic [31:0] ID_VALUE = 32'h44534B01;
  localparam logic [31:0] ERROR_WORD = 32'hDEADDEAD;
  localparam int MGMT_TIMEOUT = 64;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_MGMT_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_BLOCK_FIRST = 16'h0100;
  localparam logic [15:0] ADDR_AM_SPACING = 16'h0100;
  localparam logic [15:0] ADDR_SKEW_WINDOW = 16'h0101;
  localparam logic [15:0] ADDR_TRIG_CTRL = 16'h0102;
  localparam logic [15:0] ADDR_TRIG_ARM = 16'h0103;
  localparam logic [15:0] ADDR_TRIG_STATUS = 16'h0104;
  localparam logic [15:0] ADDR_LOCK_STATUS = 16'h0105;
  localparam logic [15:0] ADDR_LANE_MAP_LO = 16'h0106;
  localparam logic [15:0] ADDR_LANE_MAP_HI = 16'h0107;
  localparam logic [15:0] ADDR_LANE_MAP_VALID = 16'h0108;
  localparam logic [15:0] ADDR_CNT_SNAPSHOT = 16'h0110;
  localparam logic [15:0] ADDR_TS_LO = 16'h0111;
  localparam logic [15:0] ADDR_TS_HI = 16'h0112;
  localparam logic [15:0] ADDR_MARKERS = 16'h0120;
  localparam logic [15:0] ADDR_MISSES = 16'h0130;
  localparam logic [15:0] ADDR_LOCK_LOSSES = 16'h0140;
  localparam logic [15:0] ADDR_LANE_ERRORS = 16'h0150;
  localparam logic [15:0] ADDR_HISTORY = 16'h0200;
  localparam int HISTORY_WORDS = 2048;

  // configuration reset values
  localparam logic [SKEW_BITS-1:0] SKEW_WINDOW_RESET = 16'd4800;
  localparam logic [2:0] TRIG_ENABLE_RESET = 3'b111;
  localparam logic [7:0] TRIG_POST_RESET = 8'h80;

  // counters and timestamp
  localparam int TIMESTAMP_BITS = 48;
  localparam int MARKER_COUNT_BITS = 32;
  localparam int EVENT_COUNT_BITS = 16;

  // round phases and skew partition widths
  localparam int ROUND_PHASES = 5;
  localparam int OFFSET_BITS = 5;
  localparam int WORD_SKEW_BITS = PTR_BITS + 1;

endpackage
