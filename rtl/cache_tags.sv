module cache_tags (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             allocate,
  input  logic [2:0]       allocate_slot,
  input  logic [11:0]      allocate_pair,
  input  logic [6:0]       allocate_block,
  input  logic             allocate_demand,

  input  logic             use_update,
  input  logic             use_beam,
  input  logic             use_clear,
  input  logic [7:0]       use_set,

  input  logic             fill_done,
  input  logic [2:0]       fill_slot,

  output logic [7:0]       valid,
  output logic [7:0]       pending,
  output logic [7:0][11:0] pair,
  output logic [7:0][6:0]  block,
  output logic [1:0][7:0]  in_use
);

  // in-use bits of the looking-up beam; the first lookup of its next pixel drops the old ones first
  logic [1:0][7:0] in_use_next;

  always_comb begin
    in_use_next = in_use;
    if (use_update)
      in_use_next[use_beam] = (use_clear ? 8'h00 : in_use[use_beam]) | use_set;
    if (allocate) begin
      in_use_next[0][allocate_slot] = allocate_demand && !use_beam;
      in_use_next[1][allocate_slot] = allocate_demand && use_beam;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      in_use <= '0;
    else if (clear)
      in_use <= '0;
    else
      in_use <= in_use_next;

  // state and strip of each slot
  for (genvar s = 0; s < 8; s++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        valid[s] <= 1'b0;
        pending[s] <= 1'b0;
      end else if (clear) begin
        valid[s] <= 1'b0;
        pending[s] <= 1'b0;
      end else if (allocate && allocate_slot == 3'(s)) begin
        valid[s] <= 1'b0;
        pending[s] <= 1'b1;
      end else if (fill_done && fill_slot == 3'(s)) begin
        valid[s] <= 1'b1;
        pending[s] <= 1'b0;
      end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pair[s] <= '0;
        block[s] <= '0;
      end else if (allocate && allocate_slot == 3'(s)) begin
        pair[s] <= allocate_pair;
        block[s] <= allocate_block;
      end
  end

  // a slot that waits for a fill is never taken
  assert property (@(posedge clk) !(allocate && pending[allocate_slot]))
    else $error("pending slot chosen as a victim");
  assert property (@(posedge clk) !(fill_done && !pending[fill_slot]))
    else $error("fill completed on a slot that was not waiting");

endmodule
