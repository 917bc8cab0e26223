module displacement_axis
  import soroti_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [X_W-1:0]      start_value,
  input  logic [DX_W-1:0]     start_delta1,
  input  logic [D2X_W-1:0]    start_delta2,
  input  logic [D3X_W-1:0]    start_delta3,
  input  logic [X_W-1:0]      increment_value,
  input  logic [DX_W-1:0]     increment_delta1,
  input  logic [D2X_W-1:0]    increment_delta2,
  input  logic [D3X_W-1:0]    increment_delta3,

  input  logic                load_staged,
  input  logic                line_step,
  input  logic [3:0]          line_digit,
  input  logic [1:0]          load_beam,
  input  logic                phase,
  input  logic                step_low,
  input  logic                step_high,

  output logic [1:0][18:0]    position,
  output logic [1:0][14:0]    slope,
  output logic [1:0][18:0]    next_start
);

  // dx and d2x are as wide as x, so that every pixel sum is exact modulo 8192 in the position, even
  // where d2x and d3x carry them beyond their staged ranges
  localparam int D3_W = D3X_W - (D3X_F - PIX_F);

  // every pixel add is split at bit LOW and done in two cycles, low half first
  localparam int LOW = 29;
  localparam int HIGH = X_W - LOW;
  localparam int D3_H = D3_W - LOW;

  // line registers, widened to whole digits of the line step
  localparam int V_P = (X_W + 3) / 4 * 4;
  localparam int D1_P = (DX_W + 3) / 4 * 4;
  localparam int D2_P = (D2X_W + 3) / 4 * 4;
  localparam int D3_P = (D3X_W + 3) / 4 * 4;

  // pad digits and the fraction bits that pixel 0 rounds off are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [V_P-1:0]  line_value_q;
  logic [D1_P-1:0] line_delta1_q;
  logic [D2_P-1:0] line_delta2_q;
  logic [D3_P-1:0] line_delta3_q;
  logic [V_P-1:0]  line_increment_q;
  /* verilator lint_on UNUSEDSIGNAL */

  line_register #(
    .WIDTH(V_P)
  ) u_line_value (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (load_staged),
    .start          (V_P'(start_value)),
    .increment      (V_P'(increment_value)),
    .step           (line_step),
    .digit          (line_digit),
    .value          (line_value_q),
    .held_increment (line_increment_q)
  );

  // only the start value's increment is read
  /* verilator lint_off PINCONNECTEMPTY */
  line_register #(
    .WIDTH(D1_P)
  ) u_line_delta1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (load_staged),
    .start          (D1_P'(start_delta1)),
    .increment      (D1_P'(increment_delta1)),
    .step           (line_step),
    .digit          (line_digit),
    .value          (line_delta1_q),
    .held_increment ()
  );

  line_register #(
    .WIDTH(D2_P)
  ) u_line_delta2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (load_staged),
    .start          (D2_P'(start_delta2)),
    .increment      (D2_P'(increment_delta2)),
    .step           (line_step),
    .digit          (line_digit),
    .value          (line_delta2_q),
    .held_increment ()
  );

  line_register #(
    .WIDTH(D3_P)
  ) u_line_delta3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (load_staged),
    .start          (D3_P'(start_delta3)),
    .increment      (D3_P'(increment_delta3)),
    .step           (line_step),
    .digit          (line_digit),
    .value          (line_delta3_q),
    .held_increment ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Start of each beam's next line to 1/32 pixel, valid while no line pair start runs: the line
  // registers already hold the next even line, and the odd one is an increment further. The
  // fraction bits below 1/32 are left out of the sum, so it can come out 1/32 low.
  assign next_start[0] = line_value_q[X_W-1:PIX_F-5];
  assign next_start[1] = line_value_q[X_W-1:PIX_F-5] + line_increment_q[X_W-1:PIX_F-5];

  // start values of a beam's line, rounded down to 44 fraction bits and sign-extended
  logic [X_W-1:0]  line_value;
  logic [X_W-1:0]  line_delta1;
  logic [X_W-1:0]  line_delta2;
  logic [D3_W-1:0] line_delta3;

  assign line_value = line_value_q[X_W-1:0];
  assign line_delta1 = {{(X_W - DX_W){line_delta1_q[DX_W-1]}}, line_delta1_q[DX_W-1:0]};
  assign line_delta2 = {{(X_W - D2X_W + D2X_F - PIX_F){line_delta2_q[D2X_W-1]}}, line_delta2_q[D2X_W-1:D2X_F-PIX_F]};
  assign line_delta3 = line_delta3_q[D3X_W-1:D3X_F-PIX_F];

  // pixel-rate registers of both beams
  logic [1:0][LOW-1:0]  value_low;
  logic [1:0][LOW-1:0]  delta1_low;
  logic [1:0][LOW-1:0]  delta2_low;
  logic [1:0][HIGH-1:0] value_high;
  logic [1:0][HIGH-1:0] delta1_high;
  logic [1:0][HIGH-1:0] delta2_high;
  logic [1:0][D3_W-1:0] delta3;

  // pixel step, low half of beam `phase`
  logic [LOW:0] value_sum;
  logic [LOW:0] delta1_sum;
  logic [LOW:0] delta2_sum;
  logic [2:0]   pixel_carry;

  assign value_sum = {1'b0, value_low[phase]} + {1'b0, delta1_low[phase]};
  assign delta1_sum = {1'b0, delta1_low[phase]} + {1'b0, delta2_low[phase]};
  assign delta2_sum = {1'b0, delta2_low[phase]} + {1'b0, delta3[phase][LOW-1:0]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pixel_carry <= '0;
    else
      pixel_carry <= {delta2_sum[LOW], delta1_sum[LOW], value_sum[LOW]};

  // pixel step, high half of the other beam with the carries of its low half
  logic            high_beam;
  logic [HIGH-1:0] value_step;
  logic [HIGH-1:0] delta1_step;
  logic [HIGH-1:0] delta2_step;

  assign high_beam = !phase;
  assign value_step = value_high[high_beam] + delta1_high[high_beam] + HIGH'(pixel_carry[0]);
  assign delta1_step = delta1_high[high_beam] + delta2_high[high_beam] + HIGH'(pixel_carry[1]);
  assign delta2_step = delta2_high[high_beam]
                     + {{(HIGH - D3_H){delta3[high_beam][D3_W-1]}}, delta3[high_beam][D3_W-1:LOW]}
                     + HIGH'(pixel_carry[2]);

  // both beams take their next values from one set of wires
  logic            loading;
  logic [LOW-1:0]  value_low_next;
  logic [LOW-1:0]  delta1_low_next;
  logic [LOW-1:0]  delta2_low_next;
  logic [HIGH-1:0] value_high_next;
  logic [HIGH-1:0] delta1_high_next;
  logic [HIGH-1:0] delta2_high_next;

  assign loading = |load_beam;
  assign value_low_next = loading ? line_value[LOW-1:0] : value_sum[LOW-1:0];
  assign delta1_low_next = loading ? line_delta1[LOW-1:0] : delta1_sum[LOW-1:0];
  assign delta2_low_next = loading ? line_delta2[LOW-1:0] : delta2_sum[LOW-1:0];
  assign value_high_next = loading ? line_value[X_W-1:LOW] : value_step;
  assign delta1_high_next = loading ? line_delta1[X_W-1:LOW] : delta1_step;
  assign delta2_high_next = loading ? line_delta2[X_W-1:LOW] : delta2_step;

  for (genvar b = 0; b < 2; b++) begin : g_beam
    logic            clock_low;
    logic            clock_high;
    logic            clock_third;
    logic [LOW-1:0]  value_low_q;
    logic [LOW-1:0]  delta1_low_q;
    logic [LOW-1:0]  delta2_low_q;
    logic [HIGH-1:0] value_high_q;
    logic [HIGH-1:0] delta1_high_q;
    logic [HIGH-1:0] delta2_high_q;
    logic [D3_W-1:0] delta3_q;

    clock_gate u_gate_low (
      .clk         (clk),
      .enable      (load_beam[b] || (step_low && phase == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (clock_low)
    );

    clock_gate u_gate_high (
      .clk         (clk),
      .enable      (load_beam[b] || (step_high && high_beam == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (clock_high)
    );

    clock_gate u_gate_third (
      .clk         (clk),
      .enable      (load_beam[b]),
      .test_enable (scan_en),
      .gated_clk   (clock_third)
    );

    always_ff @(posedge clock_low or negedge rst_n)
      if (!rst_n) begin
        value_low_q <= '0;
        delta1_low_q <= '0;
        delta2_low_q <= '0;
      end else begin
        value_low_q <= value_low_next;
        delta1_low_q <= delta1_low_next;
        delta2_low_q <= delta2_low_next;
      end

    always_ff @(posedge clock_high or negedge rst_n)
      if (!rst_n) begin
        value_high_q <= '0;
        delta1_high_q <= '0;
        delta2_high_q <= '0;
      end else begin
        value_high_q <= value_high_next;
        delta1_high_q <= delta1_high_next;
        delta2_high_q <= delta2_high_next;
      end

    always_ff @(posedge clock_third or negedge rst_n)
      if (!rst_n)
        delta3_q <= '0;
      else
        delta3_q <= line_delta3;

    assign value_low[b] = value_low_q;
    assign delta1_low[b] = delta1_low_q;
    assign delta2_low[b] = delta2_low_q;
    assign value_high[b] = value_high_q;
    assign delta1_high[b] = delta1_high_q;
    assign delta2_high[b] = delta2_high_q;
    assign delta3[b] = delta3_q;

    // Source position to 1/32 pixel, and the first difference to 1/2048. The slope saturates at 8
    // pixels a pixel, which is enough for the prefetches that it steers.
    logic slope_fits;

    assign slope_fits = &delta1_high_q[HIGH-1:PIX_F+3-LOW] || !(|delta1_high_q[HIGH-1:PIX_F+3-LOW]);
    assign position[b] = value_high_q[HIGH-1:PIX_F-5-LOW];
    assign slope[b] = slope_fits ? delta1_high_q[PIX_F+3-LOW:PIX_F-11-LOW]
                                 : {delta1_high_q[HIGH-1], {14{!delta1_high_q[HIGH-1]}}};
  end

endmodule
