// Register file and register port
module dsk_regs
  import dsk_pkg::*;
(
  input  logic                          scan_en,

  // register port
  input  logic                          mgmt_clk,
  input  logic                          mgmt_rst_n,
  input  logic                          mgmt_req,
  input  logic                          mgmt_we,
  input  logic [15:0]                   mgmt_addr,
  input  logic [31:0]                   mgmt_wdata,
  output logic                          mgmt_ack,
  output logic [31:0]                   mgmt_rdata,

  // block clock and resets
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_clk_rst_n,
  input  logic                          block_raw_rst_n,

  // configuration
  output logic [SPACING_BITS-1:0]       cfg_spacing,
  output logic [SKEW_BITS-1:0]          cfg_skew_window,
  output logic [2:0]                    cfg_trig_enable,
  output logic [7:0]                    cfg_trig_post,
  output logic                          cfg_trig_arm,

  // status
  input  logic                          st_deskewed,
  input  logic                          st_trig_armed,
  input  logic                          st_trig_fired,
  input  logic [2:0]                    st_trig_cause,
  input  logic [HIST_PTR_BITS-1:0]      st_hist_wr_ptr,
  input  logic [HIST_PTR_BITS-1:0]      st_hist_trig_ptr,
  input  logic                          st_hist_stopped,
  input  logic [2:0]                    st_round_phase,
  input  logic [LANES-1:0]              am_lock,
  input  logic [LANES*LANE_NUM_BITS-1:0] am_lane,
  input  logic [LANES-1:0]              am_lane_valid,

  // history readout
  output logic                          hist_rd_req,
  output logic [HIST_PTR_BITS+2:0]      hist_rd_addr,
  input  logic                          hist_rd_valid,
  input  logic [HIST_WORD_BITS-1:0]     hist_rd_data,

  // counters
  output logic                          counter_snapshot,
  output logic                          counter_read,
  output logic [7:0]                    counter_addr,
  input  logic [31:0]                   counter_word
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DRAIN
  } port_state_t;

  localparam int TIMER_BITS = $clog2(MGMT_TIMEOUT);

  // register port
  port_state_t           port_state;
  logic                  port_ready;
  logic [TIMER_BITS-1:0] timer;
  logic                  error_flag;
  logic                  clk_alive;
  logic                  raw_rst_sync_n;
  logic                  ready_sync;
  logic                  block_reset;
  logic                  block_ok;
  logic                  take;
  logic                  take_local;
  logic                  refuse;
  logic                  launch;
  logic                  expire;
  logic                  finish;
  logic [31:0]           local_rdata;

  // handshake
  logic                  xfer_done;
  logic [31:0]           xfer_rdata;
  logic                  xfer_idle;
  logic                  hold_we;
  logic                  block_start;
  logic                  block_active;
  logic                  block_we;
  logic [15:0]           block_addr;
  logic [31:0]           block_wdata;
  logic                  block_done;

  // block side
  logic                  block_ready;
  logic                  write_now;
  logic                  read_now;
  logic                  is_history;
  logic [HIST_PTR_BITS+2:0] history_index;
  logic                  write_spacing;
  logic                  write_window;
  logic                  write_trig_ctrl;
  logic                  spacing_clk;
  logic                  window_clk;
  logic                  trig_ctrl_clk;
  logic                  read_clk;
  logic                  word_clk;
  logic [1:0]            read_stage;
  logic                  hist_wait;
  logic                  hist_capture;
  logic                  read_done;
  logic [31:0]           register_word;
  logic [31:0]           register_word_q;
  logic [31:0]           final_word;
  logic [31:0]           read_word;

  // watch the block clock
  dsk_clk_alive u_clk_alive (
    .clk        (clk),
    .clk_rst_n  (port_clk_rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .clk_alive  (clk_alive)
  );

  // flag the block out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
    end else begin
      block_ready <= 1'b1;
    end
  end

  // Watch the raw reset beside the ready flag, so that a block reset shows
  // even with clk stopped. Both synchronizers start in the running state after
  // a register-port reset. An access launched into a block reset in their first
  // cycles still ends with the error result as soon as they catch up.
  dsk_sync #(.RESET_VALUE(1'b1)) u_raw_rst_sync (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .d     (block_raw_rst_n),
    .q     (raw_rst_sync_n)
  );

  dsk_sync #(.RESET_VALUE(1'b1)) u_ready_sync (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .d     (block_ready),
    .q     (ready_sync)
  );

  assign block_reset = !raw_rst_sync_n || !ready_sync;
  assign block_ok = !block_reset && clk_alive;

  // Decide each access. An access in flight ends with the error result when a
  // block reset shows, and drops its request before the block leaves reset, so
  // that the block never serves it afterwards.
  assign take = (port_state == PORT_IDLE) && mgmt_req && port_ready;
  assign take_local = take && (mgmt_addr < ADDR_BLOCK_FIRST);
  assign refuse = take && !take_local && (!block_ok || !xfer_idle);
  assign launch = take && !take_local && block_ok && xfer_idle;
  assign finish = (port_state == PORT_WAIT) && xfer_done;
  assign expire = (port_state == PORT_WAIT) && !xfer_done
                  && (block_reset || (timer == TIMER_BITS'(MGMT_TIMEOUT - 1)));

  // read the local registers
  always_comb begin
    local_rdata = '0;
    if (mgmt_addr == ADDR_ID) begin
      local_rdata = ID_VALUE;
    end else if (mgmt_addr == ADDR_MGMT_STATUS) begin
      local_rdata = {29'b0, error_flag, block_reset, clk_alive};
    end
  end

  // step the port
  // After an answer the port waits in DRAIN for the acknowledge to fall, so
  // that the next access finds the handshake idle. A stopped clk also ends
  // the wait, because the acknowledge then never falls. A handshake that is
  // busy in IDLE can only hold a late answer after a time-out.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      port_state <= PORT_IDLE;
      port_ready <= 1'b1;
      timer <= '0;
    end else begin
      if (take) begin
        port_ready <= 1'b0;
      end else if (!mgmt_req) begin
        port_ready <= 1'b1;
      end

      case (port_state)
        PORT_IDLE: begin
          if (launch) begin
            port_state <= PORT_WAIT;
            timer <= '0;
          end
        end
        PORT_WAIT: begin
          timer <= timer + 1'b1;
          if (finish) begin
            port_state <= PORT_DRAIN;
          end else if (expire) begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          if (xfer_idle || !clk_alive) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // set and clear ERROR
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      error_flag <= 1'b0;
    end else if (refuse || expire) begin
      error_flag <= 1'b1;
    end else if (take_local && mgmt_we && (mgmt_addr == ADDR_MGMT_STATUS) && mgmt_wdata[2]) begin
      error_flag <= 1'b0;
    end
  end

  // answer the requester
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      mgmt_ack <= 1'b0;
      mgmt_rdata <= '0;
    end else begin
      mgmt_ack <= take_local || refuse || finish || expire;
      if (take_local && !mgmt_we) begin
        mgmt_rdata <= local_rdata;
      end else if (finish && !hold_we) begin
        mgmt_rdata <= xfer_rdata;
      end else if (refuse || expire) begin
        mgmt_rdata <= ERROR_WORD;
      end else begin
        mgmt_rdata <= '0;
      end
    end
  end

  // cross to the block clock
  dsk_mgmt_xfer u_xfer (
    .scan_en      (scan_en),
    .mgmt_clk     (mgmt_clk),
    .mgmt_rst_n   (mgmt_rst_n),
    .start        (launch),
    .abandon      (expire),
    .start_we     (mgmt_we),
    .start_addr   (mgmt_addr),
    .start_wdata  (mgmt_wdata),
    .done         (xfer_done),
    .done_rdata   (xfer_rdata),
    .idle         (xfer_idle),
    .hold_we      (hold_we),
    .clk          (clk),
    .rst_n        (rst_n),
    .block_start  (block_start),
    .block_active (block_active),
    .block_we     (block_we),
    .block_addr   (block_addr),
    .block_wdata  (block_wdata),
    .block_done   (block_done),
    .block_rdata  (read_word)
  );

  // decode writes
  assign write_now = block_start && block_we;
  assign write_spacing = write_now && (block_addr == ADDR_AM_SPACING);
  assign write_window = write_now && (block_addr == ADDR_SKEW_WINDOW);
  assign write_trig_ctrl = write_now && (block_addr == ADDR_TRIG_CTRL);

  // hold AM_SPACING
  dsk_clock_gate u_spacing_gate (
    .clk         (clk),
    .enable      (write_spacing || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spacing_clk)
  );

  always_ff @(posedge spacing_clk) begin
    if (!rst_n) begin
      cfg_spacing <= SPACING_RESET;
    end else begin
      cfg_spacing <= block_wdata[SPACING_BITS-1:0];
    end
  end

  // hold SKEW_WINDOW
  dsk_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (write_window || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      cfg_skew_window <= SKEW_WINDOW_RESET;
    end else begin
      cfg_skew_window <= block_wdata[SKEW_BITS-1:0];
    end
  end

  // hold TRIG_CTRL
  dsk_clock_gate u_trig_ctrl_gate (
    .clk         (clk),
    .enable      (write_trig_ctrl || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (trig_ctrl_clk)
  );

  always_ff @(posedge trig_ctrl_clk) begin
    if (!rst_n) begin
      cfg_trig_enable <= TRIG_ENABLE_RESET;
      cfg_trig_post <= TRIG_POST_RESET;
    end else begin
      cfg_trig_enable <= block_wdata[2:0];
      cfg_trig_post <= block_wdata[15:8];
    end
  end

  // pulse TRIG_ARM and CNT_SNAPSHOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_trig_arm <= 1'b0;
      counter_snapshot <= 1'b0;
    end else begin
      cfg_trig_arm <= write_now && (block_addr == ADDR_TRIG_ARM) && block_wdata[0];
      counter_snapshot <= write_now && (block_addr == ADDR_CNT_SNAPSHOT);
    end
  end

  // sort the reads
  assign read_now = block_start && !block_we;
  assign is_history = (block_addr >= ADDR_HISTORY)
                      && (block_addr < ADDR_HISTORY + 16'(HISTORY_WORDS));
  assign history_index = block_addr[HIST_PTR_BITS+2:0] - ADDR_HISTORY[HIST_PTR_BITS+2:0];

  // request a history word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_rd_req <= 1'b0;
      hist_rd_addr <= '0;
      hist_wait <= 1'b0;
    end else begin
      hist_rd_req <= read_now && is_history;
      if (read_now && is_history) begin
        hist_rd_addr <= history_index;
        hist_wait <= 1'b1;
      end else if (hist_rd_valid || !block_active) begin
        hist_wait <= 1'b0;
      end
    end
  end

  assign hist_capture = hist_wait && hist_rd_valid;

  // time the register reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
      read_done <= 1'b0;
    end else begin
      read_stage <= {read_stage[0], read_now && !is_history};
      read_done <= read_stage[1] || hist_capture;
    end
  end

  assign counter_read = block_active;
  assign counter_addr = block_addr[7:0];

  // select the block's own registers
  always_comb begin
    register_word = '0;
    case (block_addr)
      ADDR_AM_SPACING: register_word[SPACING_BITS-1:0] = cfg_spacing;
      ADDR_SKEW_WINDOW: register_word[SKEW_BITS-1:0] = cfg_skew_window;
      ADDR_TRIG_CTRL: register_word = {16'b0, cfg_trig_post, 5'b0, cfg_trig_enable};
      ADDR_TRIG_STATUS: register_word = {8'b0, st_hist_trig_ptr, st_hist_wr_ptr, 2'b0, st_hist_stopped,
                                     st_trig_cause, st_trig_fired, st_trig_armed};
      ADDR_LOCK_STATUS: register_word = {9'b0, st_round_phase, 3'b0, st_deskewed, am_lock};
      ADDR_LANE_MAP_LO: register_word = am_lane[31:0];
      ADDR_LANE_MAP_HI: register_word = am_lane[63:32];
      ADDR_LANE_MAP_VALID: register_word = {16'b0, am_lane_valid};
      default: register_word = '0;
    endcase
  end

  // register it while the access is open
  dsk_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (block_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      register_word_q <= '0;
    end else begin
      register_word_q <= register_word;
    end
  end

  // select the page
  always_comb begin
    final_word = '0;
    if (block_addr[15:4] == ADDR_AM_SPACING[15:4]) begin
      final_word = register_word_q;
    end else if (block_addr[15:8] == ADDR_MARKERS[15:8]) begin
      final_word = counter_word;
    end
  end

  // Keep the read word until the next read. rst_n leaves it alone: an answer
  // whose acknowledge is already crossing when a block reset starts must
  // still carry the word that was read.
  dsk_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_stage[1] || hist_capture),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (hist_capture) begin
      read_word <= hist_rd_data;
    end else begin
      read_word <= final_word;
    end
  end

  assign block_done = write_now || read_done;

endmodule
