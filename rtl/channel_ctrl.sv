// Frame state machine of one channel, on the ungated core clock.
module channel_ctrl (
  input  logic       clk,                  // clk_core_root
  input  logic       core_reset,
  input  logic       fe_reset_core,

  input  logic       arm,                  // accepted commands, one cycle each
  input  logic       stop,
  input  logic       clear_frame_done,     // STATUS write-one-to-clear
  input  logic       clear_aborted,

  input  logic       frame_end,
  input  logic       clear_done,
  input  logic       readout_done,

  output logic [2:0] state,
  output logic       armed,                // flop, crosses into clk_fe
  output logic       config_load,
  output logic       clear_request,
  output logic       readout_request,
  output logic       frame_done,
  output logic       aborted
);

  localparam logic [2:0] CLEARING = 3'd0;
  localparam logic [2:0] IDLE     = 3'd1;
  localparam logic [2:0] ARMED    = 3'd2;
  localparam logic [2:0] DRAINING = 3'd3;
  localparam logic [2:0] READOUT  = 3'd4;
  localparam logic [2:0] ABORTING = 3'd5;

  logic [2:0] next_state;

  // NEXT STATE
  always_comb begin
    next_state = state;
    case (state)
      CLEARING: if (clear_done) next_state = IDLE;
      IDLE:     if (arm) next_state = ARMED;
      ARMED:    if (fe_reset_core) next_state = ABORTING;
                else if (stop) next_state = DRAINING;
      DRAINING: if (fe_reset_core) next_state = ABORTING;
                else if (frame_end) next_state = READOUT;
      READOUT:  if (readout_done) next_state = IDLE;
      ABORTING: if (clear_done) next_state = IDLE;
      default:  next_state = ABORTING;   // unused codes clear through ABORTING
    endcase
  end

  // STATE AND ARMED LEVEL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state       <= CLEARING;
      armed       <= 1'b0;
      config_load <= 1'b0;
    end else begin
      state       <= next_state;
      armed       <= next_state == ARMED;
      config_load <= arm;
    end
  end

  assign clear_request   = state == CLEARING || state == ABORTING;
  assign readout_request = state == READOUT;

  // STICKY STATUS
  // A set in the same cycle as its write-one-to-clear wins.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_done <= 1'b0;
      aborted    <= 1'b0;
    end else begin
      if (readout_done) frame_done <= 1'b1;
      else if (clear_frame_done) frame_done <= 1'b0;

      if (state == ABORTING && clear_done) aborted <= 1'b1;
      else if (clear_aborted) aborted <= 1'b0;
    end
  end

endmodule
