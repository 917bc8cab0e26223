module miss_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic       push,
  input  logic [2:0] push_slot,
  input  logic       push_demand,
  input  logic [8:0] push_ticket_demand,
  input  logic [8:0] push_ticket_prefetch,
  input  logic       pop,

  output logic       request_valid,
  output logic [2:0] request_slot,
  output logic [8:0] request_ticket
);

  // one entry per slot at most, since only a slot without a fill pending is allocated
  logic [7:0][2:0] slots;
  logic [7:0][8:0] tickets;
  logic [2:0]      head;
  logic [2:0]      tail;
  logic [3:0]      count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slots <= '0;
    else if (push)
      slots[tail] <= push_slot;

  // Each entry keeps the earliest deadline ticket of itself and of every request queued behind it, so
  // the head's ticket is the queue's earliest deadline: the queue goes in order, and a request that
  // is due soon brings forward the requests ahead of it. Tickets wrap and compare by their difference,
  // which is right while they lie within 256 steps of each other. Entries outside the queue take part
  // too; a push overwrites them.
  // The push's ticket is the demand miss's or the prefetch's. Both are compared with every entry, and
  // the allocation's choice picks the result, which keeps the lookup's late choice out of the
  // subtractions.
  logic [8:0] push_ticket;
  logic [7:0] push_earlier;

  assign push_ticket = push_demand ? push_ticket_demand : push_ticket_prefetch;

  for (genvar e = 0; e < 8; e++) begin : g_earlier
    logic [8:0] demand_difference;
    logic [8:0] prefetch_difference;

    assign demand_difference = push_ticket_demand - tickets[e];
    assign prefetch_difference = push_ticket_prefetch - tickets[e];
    assign push_earlier[e] = push_demand ? demand_difference[8] : prefetch_difference[8];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      tickets <= '0;
    else if (push)
      for (int e = 0; e < 8; e++)
        if (3'(e) == tail || push_earlier[e])
          tickets[e] <= push_ticket;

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
