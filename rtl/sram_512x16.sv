module sram_512x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [15:0] din,
  output logic [15:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_din
);

  logic [15:0] macro_dout;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({16{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  ({16{1'b1}})
  );

  // the macro holds its output between reads, so the capture needs no enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_dout;
    end
  end

endmodule
