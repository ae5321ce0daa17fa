// Round phase timer
module dsk_round_timer
  import dsk_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic [LANES-1:0]                   lane_locked,
  input  logic [SPACING_BITS-1:0]            cfg_spacing,
  input  logic                               late_event,
  input  logic [9:0]                         late_age,
  output logic [2:0]                         round_phase,
  output logic [2:0]                         lane_phase,
  output logic [2:0]                         status_phase,
  output logic                               round_close,
  output logic                               round_judged
);

  localparam int REST_BITS = 5;
  localparam int COUNT_BITS = SPACING_BITS - 4;
  localparam int STEP_BITS = 5;
  localparam logic [COUNT_BITS-1:0] RESET_WORDS = COUNT_BITS'(int'(SPACING_RESET) / WORD_BITS);

  // cycles by which the lanes' copy of the phase runs ahead of the round phase
  localparam int COPY_AHEAD = 2;

  logic                    any_locked;
  logic                    was_locked;
  logic                    restart;
  logic [SPACING_BITS-1:0] spacing;
  logic [SPACING_BITS-1:0] divided;
  logic                    dividing;
  logic [STEP_BITS-1:0]    divide_steps;
  logic [SPACING_BITS-1:0] dividend;
  logic [COUNT_BITS-2:0]   quotient;
  logic [REST_BITS-1:0]    remainder;
  logic [REST_BITS:0]      trial;
  logic                    trial_fits;
  logic [COUNT_BITS-1:0]   spacing_words;
  logic [COUNT_BITS-1:0]   half_words;
  logic [COUNT_BITS-1:0]   cycles_to_step;
  logic                    step_moved;
  logic                    lane_step;
  logic                    long_round;
  logic [2:0]              phase_next;

  // Watch for any locked lane
  always_ff @(posedge clk) begin
    if (reset) begin
      any_locked <= 1'b0;
      was_locked <= 1'b0;
    end else begin
      any_locked <= |lane_locked;
      was_locked <= any_locked;
    end
  end

  assign restart = any_locked && !was_locked;

  // Divide the spacing into words
  // A restoring division by 25, one quotient bit per cycle, runs after each change of the spacing,
  // and the old quotient stays in use until it ends. The remainder of 5 bits is dropped.
  assign trial = {remainder, dividend[SPACING_BITS-1]};
  assign trial_fits = trial >= (REST_BITS + 1)'(WORD_BITS);

  always_ff @(posedge clk) begin
    if (reset) begin
      spacing <= SPACING_RESET;
      divided <= SPACING_RESET;
      dividing <= 1'b0;
      divide_steps <= '0;
      dividend <= '0;
      quotient <= '0;
      remainder <= '0;
      spacing_words <= RESET_WORDS;
    end else begin
      spacing <= cfg_spacing;
      if (!dividing && (spacing != divided)) begin
        divided <= spacing;
        dividing <= 1'b1;
        divide_steps <= STEP_BITS'(SPACING_BITS - 1);
        dividend <= spacing;
        quotient <= '0;
        remainder <= '0;
      end else if (dividing) begin
        dividend <= dividend << 1;
        quotient <= {quotient[COUNT_BITS-3:0], trial_fits};
        remainder <= trial_fits ? REST_BITS'(trial - (REST_BITS + 1)'(WORD_BITS)) : trial[REST_BITS-1:0];
        divide_steps <= divide_steps - 1'b1;
        if (divide_steps == '0) begin
          dividing <= 1'b0;
          spacing_words <= {quotient, trial_fits};
        end
      end
    end
  end

  // Count the cycles to the next step
  // A round lasts W cycles, and W + 1 while the phase is 4, so that five rounds take 5 W + 1 cycles
  // like five marker spacings, and a locked lane's realigned marker word keeps its distance from the
  // step that opens its round. The first step comes floor(W / 2) cycles after the restart. A move
  // counts half a spacing from the latest event of the closed round, less the cycles the event has
  // aged, and the moved step leaves the phase as it is, so the round after it is long if the phase is 4.
  assign half_words = spacing_words >> 1;
  assign round_close = any_locked && was_locked && (cycles_to_step == '0);

  // Judge every close but a moved one
  // The round that a moved step ends holds at most the early part of a group that straddled the old
  // step, so it is dropped rather than judged, and the group is judged whole in the next round.
  assign round_judged = round_close && !step_moved;

  assign long_round = round_judged ? (round_phase == 3'(ROUND_PHASES - 2)) : (round_phase == 3'(ROUND_PHASES - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      cycles_to_step <= '0;
      step_moved <= 1'b0;
    end else if (restart) begin
      cycles_to_step <= half_words - COUNT_BITS'(2);
      step_moved <= 1'b0;
    end else if (late_event) begin
      cycles_to_step <= half_words - COUNT_BITS'(late_age) - COUNT_BITS'(1);
      step_moved <= 1'b1;
    end else if (round_close) begin
      cycles_to_step <= long_round ? spacing_words : spacing_words - COUNT_BITS'(1);
      step_moved <= 1'b0;
    end else if (any_locked) begin
      cycles_to_step <= cycles_to_step - 1'b1;
    end
  end

  // Count the phase
  // Each port has its own copy of the phase register, so that no internal load delays it. A moved step
  // leaves the phase as it is, so that every lane still sees one phase step between two of its markers.
  assign phase_next = (round_phase == 3'(ROUND_PHASES - 1)) ? 3'd0 : round_phase + 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      round_phase <= '0;
      status_phase <= '0;
    end else if (round_judged) begin
      round_phase <= phase_next;
      status_phase <= phase_next;
    end
  end

  // Step the lanes' copy ahead by the delay of their events
  // A lane judges its marker against the phase of the round that the marker's event joins here, and
  // the later of the event's two possible cycles comes COPY_AHEAD cycles after the lane takes the copy
  // from this port. The copy follows the round phase while no lane is locked, because a step that the
  // copy has taken is lost when the timer stops before it.
  assign lane_step = any_locked && was_locked && !step_moved && (cycles_to_step == COUNT_BITS'(COPY_AHEAD));

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_phase <= '0;
    end else if (!any_locked) begin
      lane_phase <= round_phase;
    end else if (lane_step) begin
      lane_phase <= phase_next;
    end
  end

  // The check starts after 16 cycles of reset, as those of the skew arithmetic do.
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

  // Check the lanes' copy while the timer runs
  assert property (@(posedge clk) disable iff (reset || !checks_on)
    (any_locked && $past(any_locked) && $past(any_locked, 2) && $past(any_locked, 3))
    |-> (round_phase == $past(lane_phase, COPY_AHEAD)))
    else $error("lanes' copy of the round phase is not %0d cycles ahead of it", COPY_AHEAD);

endmodule
