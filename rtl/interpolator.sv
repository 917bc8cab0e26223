module interpolator #(
  parameter int TAG_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [15:0]      bank0_word,
  input  logic [15:0]      bank1_word,
  input  logic             odd_row,
  input  logic [4:0]       fx,
  input  logic [4:0]       fy,

  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [7:0]       gray
);

  logic [5:0]         fx_left;
  logic [12:0]        bank0_sum;
  logic [12:0]        bank1_sum;

  logic               middle_valid;
  logic [TAG_W-1:0]   middle_tag;
  logic [12:0]        top;
  logic [12:0]        bottom;
  logic [4:0]         middle_fy;

  logic signed [19:0] vertical_step;
  logic [17:0]        vertical_sum;

  // stage 3: horizontal, a(32 - fx) + b fx. Both banks' words are weighted first and the row
  // parity only swaps the two sums, so the parity register's fan-out is off the multiply's path;
  // the two products of a sum share one adder tree. The sum is at most 255 * 32 = 8160.
  assign fx_left = 6'd32 - 6'(fx);
  assign bank0_sum = 13'(bank0_word[7:0]) * 13'(fx_left) + 13'(bank0_word[15:8]) * 13'(fx);
  assign bank1_sum = 13'(bank1_word[7:0]) * 13'(fx_left) + 13'(bank1_word[15:8]) * 13'(fx);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_tag <= '0;
      top <= '0;
      bottom <= '0;
      middle_fy <= '0;
    end else begin
      middle_valid <= in_valid && !flush;
      middle_tag <= in_tag;
      top <= odd_row ? bank1_sum : bank0_sum;
      bottom <= odd_row ? bank0_sum : bank1_sum;
      middle_fy <= fy;
    end

  // stage 4: vertical and rounding, gray = (v + 512) div 1024
  assign vertical_step = (20'($signed({1'b0, bottom})) - 20'($signed({1'b0, top})))
                         * 20'($signed({1'b0, middle_fy}));
  assign vertical_sum = 18'({top, 5'b00000} + vertical_step);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      gray <= '0;
    end else begin
      out_valid <= middle_valid && !flush;
      out_tag <= middle_tag;
      gray <= 8'((vertical_sum + 18'd512) >> 10);
    end

endmodule
