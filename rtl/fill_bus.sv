module fill_bus (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        source_header,
  input  logic [1:0]  source_station,
  input  logic [2:0]  source_slot,
  input  logic [11:0] source_row_pair,
  input  logic [6:0]  source_col_block,
  input  logic        source_word_valid,
  input  logic [15:0] source_word,
  output logic        busy,
  output logic        fill_header,
  output logic [1:0]  fill_station,
  output logic [2:0]  fill_slot,
  output logic [11:0] fill_row_pair,
  output logic [6:0]  fill_col_block,
  output logic        fill_word_valid,
  output logic [15:0] fill_word
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_header <= 1'b0;
      fill_word_valid <= 1'b0;
    end else begin
      fill_header <= source_header;
      fill_word_valid <= source_word_valid;
    end
  end

  // fields move only with their strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_station <= '0;
      fill_slot <= '0;
      fill_row_pair <= '0;
      fill_col_block <= '0;
      fill_word <= '0;
    end else begin
      if (source_header) begin
        fill_station <= source_station;
        fill_slot <= source_slot;
        fill_row_pair <= source_row_pair;
        fill_col_block <= source_col_block;
      end
      if (source_word_valid) begin
        fill_word <= source_word;
      end
    end
  end

  assign busy = fill_header || fill_word_valid;

endmodule
