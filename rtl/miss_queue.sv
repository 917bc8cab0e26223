module miss_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic       push,
  input  logic [2:0] push_slot,
  input  logic [7:0] push_ticket,
  input  logic       pop,

  output logic       request_valid,
  output logic [2:0] request_slot,
  output logic [7:0] request_ticket
);

  // one entry per slot at most, since only a slot without a fill pending is allocated
  logic [7:0][2:0] slots;
  logic [7:0][7:0] tickets;
  logic [2:0]      head;
  logic [2:0]      tail;
  logic [3:0]      count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slots <= '0;
    else if (push)
      slots[tail] <= push_slot;

  // the request port's ticket at the push, which orders the stations' requests by age
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      tickets <= '0;
    else if (push)
      tickets[tail] <= push_ticket;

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
  assign request_ticket = tickets[head];

  assert property (@(posedge clk) !(push && count == 4'd8 && !pop))
    else $error("miss queue overflow");
  assert property (@(posedge clk) !(pop && count == '0))
    else $error("request taken from an empty miss queue");

endmodule
