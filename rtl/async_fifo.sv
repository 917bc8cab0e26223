module async_fifo #(
  parameter int WIDTH = 16,
  parameter int ADDRESS_BITS = 5
) (
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_full,
  output logic [ADDRESS_BITS:0] write_level,
  input  logic                  read_clk,
  input  logic                  read_rst_n,
  output logic                  read_valid,
  output logic [WIDTH-1:0]      read_data,
  input  logic                  read_ready
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_binary_synced;
  logic [POINTER_BITS-1:0] read_binary_seen;

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    empty;
  logic                    read_load;

  // pointer crossings
  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_sync
    synchronizer u_write_gray_sync (
      .clk  (read_clk),
      .rst_n(read_rst_n),
      .d    (write_gray[i]),
      .q    (write_gray_synced[i])
    );

    synchronizer u_read_gray_sync (
      .clk  (write_clk),
      .rst_n(write_rst_n),
      .d    (read_gray[i]),
      .q    (read_gray_synced[i])
    );
  end

  // write side
  assign write_binary_next = write_binary + 1'b1;
  assign write_full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                                     read_gray_synced[POINTER_BITS-3:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable && !write_full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable && !write_full) begin
      memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // level seen by the write side, one cycle behind the synchronized read pointer
  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_gray_to_binary
    assign read_binary_synced[i] = ^read_gray_synced[POINTER_BITS-1:i];
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_binary_seen <= '0;
    end else begin
      read_binary_seen <= read_binary_synced;
    end
  end

  assign write_level = write_binary - read_binary_seen;

  // each pointer moves one Gray step at a time, so its synchronizers see one changing bit
  assert property (@(posedge write_clk) disable iff (!write_rst_n) $onehot0(write_gray ^ $past(write_gray)))
    else $error("tile fifo write pointer changed more than one bit");
  assert property (@(posedge read_clk) disable iff (!read_rst_n) $onehot0(read_gray ^ $past(read_gray)))
    else $error("tile fifo read pointer changed more than one bit");

  // read side with an output register
  assign empty = read_gray == write_gray_synced;
  assign read_load = !empty && (!read_valid || read_ready);
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      if (read_load) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
      if (read_load) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else if (read_load) begin
      read_data <= memory[read_binary[ADDRESS_BITS-1:0]];
    end
  end

endmodule
