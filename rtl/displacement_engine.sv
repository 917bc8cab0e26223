module displacement_engine
  import soroti_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [15:0][63:0]   staged_displacement,
  input  logic                load_staged,
  input  logic                start_pair,
  output logic                pair_ready,
  output logic                pair_busy,

  output logic                phase,
  input  logic                step,
  output logic [1:0][18:0]    x_position,
  output logic [1:0][18:0]    y_position,
  output logic [1:0][14:0]    x_slope,
  output logic [1:0][14:0]    y_slope,
  output logic [1:0][18:0]    x_next_start,
  output logic [1:0][18:0]    y_next_start
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD_EVEN,
    STEP_EVEN,
    LOAD_ODD,
    STEP_ODD
  } pair_state_t;

  // digits of the longest line register
  localparam int LAST_DIGIT = ((X_W > D3X_W ? X_W : D3X_W) + 3) / 4 - 1;

  pair_state_t     state;
  logic [3:0]      digit;
  logic            step_high;
  logic            line_step;
  logic [1:0]      load_beam;

  // beams alternate every cycle: low half of beam `phase`, high half of the other
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= !phase;

  // Each axis reads its own copy of phase, equal to it on every cycle, so that no single register
  // drives the beam selects of the whole station (a long buffer chain in the routed layout).
  logic            phase_x;
  logic            phase_y;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase_x <= 1'b0;
      phase_y <= 1'b0;
    end else begin
      phase_x <= !phase;
      phase_y <= !phase;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      step_high <= 1'b0;
    else
      step_high <= step;

  // Line pair: beam 0 takes the line registers while they start to advance by one line, beam 1
  // takes them once that is done, and the second advance runs on while the beams step.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      digit <= '0;
    end else begin
      case (state)
        IDLE:
          if (start_pair)
            state <= LOAD_EVEN;
        LOAD_EVEN:
          state <= STEP_EVEN;
        STEP_EVEN:
          if (digit == 4'(LAST_DIGIT))
            state <= LOAD_ODD;
        LOAD_ODD:
          state <= STEP_ODD;
        default:
          if (digit == 4'(LAST_DIGIT))
            state <= IDLE;
      endcase
      if (state == IDLE || digit == 4'(LAST_DIGIT))
        digit <= '0;
      else
        digit <= digit + 1'b1;
    end

  assign load_beam = {state == LOAD_ODD, state == LOAD_EVEN};
  assign line_step = state != IDLE;
  assign pair_ready = state == LOAD_ODD;
  assign pair_busy = state != IDLE;

  displacement_axis u_x (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start_value        (staged_displacement[0][X_W-1:0]),
    .start_delta1       (staged_displacement[1][DX_W-1:0]),
    .start_delta2       (staged_displacement[2][D2X_W-1:0]),
    .start_delta3       (staged_displacement[3][D3X_W-1:0]),
    .increment_value    (staged_displacement[8][X_W-1:0]),
    .increment_delta1   (staged_displacement[9][DX_W-1:0]),
    .increment_delta2   (staged_displacement[10][D2X_W-1:0]),
    .increment_delta3   (staged_displacement[11][D3X_W-1:0]),
    .load_staged        (load_staged),
    .line_step          (line_step),
    .line_digit         (digit),
    .load_beam          (load_beam),
    .phase              (phase_x),
    .step_low           (step),
    .step_high          (step_high),
    .position           (x_position),
    .slope              (x_slope),
    .next_start         (x_next_start)
  );

  displacement_axis u_y (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start_value        (staged_displacement[4][X_W-1:0]),
    .start_delta1       (staged_displacement[5][DX_W-1:0]),
    .start_delta2       (staged_displacement[6][D2X_W-1:0]),
    .start_delta3       (staged_displacement[7][D3X_W-1:0]),
    .increment_value    (staged_displacement[12][X_W-1:0]),
    .increment_delta1   (staged_displacement[13][DX_W-1:0]),
    .increment_delta2   (staged_displacement[14][D2X_W-1:0]),
    .increment_delta3   (staged_displacement[15][D3X_W-1:0]),
    .load_staged        (load_staged),
    .line_step          (line_step),
    .line_digit         (digit),
    .load_beam          (load_beam),
    .phase              (phase_y),
    .step_low           (step),
    .step_high          (step_high),
    .position           (y_position),
    .slope              (y_slope),
    .next_start         (y_next_start)
  );

  // a step, a load and a staged load never meet on one beam
  assert property (@(posedge clk) !(step && state != IDLE && state != STEP_ODD))
    else $error("pixel step during a line pair start");
  assert property (@(posedge clk) !(load_staged && state != IDLE))
    else $error("staged load during a line pair start");

endmodule
