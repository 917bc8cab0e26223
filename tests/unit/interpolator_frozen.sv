// Stage 3 and 4 of the interpolator as frozen at synth-4, kept as the reference for
// interpolator_change_tb.sv, which compares the current module with it.
module interpolator_frozen #(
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

  logic [15:0]        top_word;
  logic [15:0]        bottom_word;
  logic signed [15:0] top_step;
  logic signed [15:0] bottom_step;
  logic [12:0]        top_sum;
  logic [12:0]        bottom_sum;

  logic               middle_valid;
  logic [TAG_W-1:0]   middle_tag;
  logic [12:0]        top;
  logic [12:0]        bottom;
  logic [4:0]         middle_fy;

  logic signed [19:0] vertical_step;
  logic [17:0]        vertical_sum;

  // stage 3: horizontal, a(32 - fx) + b fx written as 32a + (b - a) fx with one multiplier
  assign top_word = odd_row ? bank1_word : bank0_word;
  assign bottom_word = odd_row ? bank0_word : bank1_word;
  assign top_step = (16'($signed({1'b0, top_word[15:8]})) - 16'($signed({1'b0, top_word[7:0]})))
                    * 16'($signed({1'b0, fx}));
  assign bottom_step = (16'($signed({1'b0, bottom_word[15:8]})) - 16'($signed({1'b0, bottom_word[7:0]})))
                       * 16'($signed({1'b0, fx}));
  assign top_sum = 13'({top_word[7:0], 5'b00000} + top_step);
  assign bottom_sum = 13'({bottom_word[7:0], 5'b00000} + bottom_step);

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
      top <= top_sum;
      bottom <= bottom_sum;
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
