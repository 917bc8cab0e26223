module line_register #(
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             load,
  input  logic [WIDTH-1:0] start,
  input  logic [WIDTH-1:0] increment,
  input  logic             step,
  input  logic [3:0]       digit,

  output logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] held_increment
);

  // the line step adds the increment four bits a cycle while both registers rotate right
  localparam int DIGITS = WIDTH / 4;

  logic             active;
  logic             gated_clk;
  logic [WIDTH-1:0] increment_q;
  logic             carry;
  logic [4:0]       sum;

  assign active = step && digit < 4'(DIGITS);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load || active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign sum = {1'b0, value[3:0]} + {1'b0, increment_q[3:0]} + 5'(digit != '0 && carry);

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      value <= '0;
      increment_q <= '0;
      carry <= 1'b0;
    end else if (load) begin
      value <= start;
      increment_q <= increment;
      carry <= 1'b0;
    end else begin
      value <= {sum[3:0], value[WIDTH-1:4]};
      increment_q <= {increment_q[3:0], increment_q[WIDTH-1:4]};
      carry <= sum[4];
    end

  assign held_increment = increment_q;

endmodule
