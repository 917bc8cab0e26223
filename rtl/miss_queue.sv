module miss_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic       push,
  input  logic [2:0] push_slot,
  input  logic       pop,

  output logic       request_valid,
  output logic [2:0] request_slot
);

  // one entry per slot at most, since only a slot without a fill pending is allocated
  logic [7:0][2:0] slots;
  logic [2:0]      head;
  logic [2:0]      tail;
  logic [3:0]      count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slots <= '0;
    else if (push)
      slots[tail] <= push_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else if (clear) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= tail + 1'b1;
      if (pop)
        head <= head + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end

  assign request_valid = count != '0;
  assign request_slot = slots[head];

  assert property (@(posedge clk) !(push && count == 4'd8 && !pop))
    else $error("miss queue overflow");
  assert property (@(posedge clk) !(pop && count == '0))
    else $error("request taken from an empty miss queue");

endmodule
