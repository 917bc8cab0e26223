module tile_port
  import soroti_pkg::*;
(
  input  logic        tile_clk,
  input  logic        tile_rst_n,
  input  logic [15:0] tile_data,
  input  logic        tile_valid,
  output logic        tile_afull,
  input  logic        clk,
  input  logic        rst_n,
  output logic        clk_ready,
  output logic        word_valid,
  output logic [15:0] word,
  input  logic        word_ready,
  output logic        overflow_event
);

  localparam int ADDRESS_BITS = $clog2(TILE_FIFO_DEPTH);

  logic [15:0]           input_data;
  logic                  input_valid;
  logic                  clk_ready_synced;
  logic                  fifo_full;
  logic [ADDRESS_BITS:0] fifo_level;
  logic                  overflow_toggle;
  logic                  overflow_toggle_synced;
  logic                  overflow_toggle_seen;

  // CLK domain out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_ready <= 1'b0;
    end else begin
      clk_ready <= 1'b1;
    end
  end

  synchronizer u_clk_ready_sync (
    .clk  (tile_clk),
    .rst_n(tile_rst_n),
    .d    (clk_ready),
    .q    (clk_ready_synced)
  );

  // input registers
  always_ff @(posedge tile_clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      input_data <= '0;
      input_valid <= 1'b0;
    end else begin
      input_data <= tile_data;
      input_valid <= tile_valid;
    end
  end

  async_fifo #(
    .WIDTH       (16),
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_fifo (
    .write_clk   (tile_clk),
    .write_rst_n (tile_rst_n),
    .write_enable(input_valid && clk_ready_synced),
    .write_data  (input_data),
    .write_full  (fifo_full),
    .write_level (fifo_level),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_valid  (word_valid),
    .read_data   (word),
    .read_ready  (word_ready)
  );

  // almost full, and held while either side is in reset
  always_ff @(posedge tile_clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      tile_afull <= 1'b1;
    end else begin
      tile_afull <= !clk_ready_synced || fifo_level >= (ADDRESS_BITS + 1)'(TILE_AFULL_LEVEL);
    end
  end

  // overflow events cross as a toggle
  always_ff @(posedge tile_clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (input_valid && clk_ready_synced && fifo_full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  synchronizer u_overflow_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (overflow_toggle),
    .q    (overflow_toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_toggle_seen <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_synced;
      overflow_event <= overflow_toggle_synced != overflow_toggle_seen;
    end
  end

endmodule
