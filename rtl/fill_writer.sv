module fill_writer #(
  parameter int STATION = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             fill_header,
  input  logic [1:0]       fill_station,
  input  logic [2:0]       fill_slot,
  input  logic [11:0]      fill_row_pair,
  input  logic [6:0]       fill_col_block,
  input  logic             fill_word_valid,
  input  logic [15:0]      fill_word,

  input  logic [7:0]       tag_pending,
  input  logic [7:0][11:0] tag_pair,
  input  logic [7:0][6:0]  tag_block,

  output logic             bank_write,
  output logic [8:0]       bank_address,
  output logic [15:0]      bank0_data,
  output logic [15:0]      bank1_data,
  output logic             fill_done,
  output logic [2:0]       fill_slot_done,
  output logic             fill_dropped_event,
  output logic [7:0]       fill_dropped_count
);

  // station entry register of the fill bus
  logic        header_q;
  logic [1:0]  station_q;
  logic [2:0]  slot_q;
  logic [11:0] row_pair_q;
  logic [6:0]  col_block_q;
  logic        word_valid_q;
  logic [15:0] word_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      header_q <= 1'b0;
      station_q <= '0;
      slot_q <= '0;
      row_pair_q <= '0;
      col_block_q <= '0;
      word_valid_q <= 1'b0;
      word_q <= '0;
    end else begin
      header_q <= fill_header;
      station_q <= fill_station;
      slot_q <= fill_slot;
      row_pair_q <= fill_row_pair;
      col_block_q <= fill_col_block;
      word_valid_q <= fill_word_valid;
      word_q <= fill_word;
    end

  // acceptance: the named slot waits for exactly this strip
  logic own;
  logic match;
  logic dropped;

  assign own = header_q && station_q == 2'(STATION);
  assign match = tag_pending[slot_q] && tag_pair[slot_q] == row_pair_q && tag_block[slot_q] == col_block_q;
  assign dropped = own && !match;

  // data word k writes word k - 1 of the slot from pixels k - 1 and k of both rows
  logic        accepted;
  logic        started;
  logic [5:0]  word_index;
  logic [15:0] previous;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      accepted <= 1'b0;
      started <= 1'b0;
      word_index <= '0;
    end else if (header_q) begin
      accepted <= own && match;
      started <= 1'b0;
      word_index <= '0;
    end else if (accepted && word_valid_q) begin
      started <= 1'b1;
      if (started)
        word_index <= word_index + 1'b1;
      if (started && word_index == 6'd63)
        accepted <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      previous <= '0;
    else if (word_valid_q)
      previous <= word_q;

  assign bank_write = accepted && word_valid_q && started;
  assign bank_address = {slot_q, word_index};
  assign bank0_data = {word_q[7:0], previous[7:0]};
  assign bank1_data = {word_q[15:8], previous[15:8]};
  assign fill_done = bank_write && word_index == 6'd63;
  assign fill_slot_done = slot_q;

  // dropped fills
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill_dropped_event <= 1'b0;
      fill_dropped_count <= '0;
    end else begin
      fill_dropped_event <= dropped;
      if (dropped && fill_dropped_count != 8'hFF)
        fill_dropped_count <= fill_dropped_count + 1'b1;
    end

endmodule
