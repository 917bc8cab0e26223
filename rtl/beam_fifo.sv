module beam_fifo #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [COUNT_W-1:0]          count;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(DEPTH - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] entry;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        entry <= '0;
      else if (write && write_pointer == POINTER_W'(k))
        entry <= write_data;

    assign entries[k] = entry;
  end

  // pointers and count
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write)
        write_pointer <= advance(write_pointer);
      if (read)
        read_pointer <= advance(read_pointer);
      if (write && !read)
        count <= count + 1'b1;
      else if (read && !write)
        count <= count - 1'b1;
    end

  assign head = entries[read_pointer];
  assign empty = count == '0;
  assign full = count == COUNT_W'(DEPTH);

  // credits keep the writer within the depth
  assert property (@(posedge clk) clear || !(write && full && !read))
    else $error("beam fifo written while full");
  assert property (@(posedge clk) clear || !(read && empty))
    else $error("beam fifo read while empty");

endmodule
