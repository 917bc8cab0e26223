module cache_victim (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      valid,
  input  logic [7:0]      pending,
  input  logic [1:0][7:0] in_use,
  input  logic [7:0]      hit,
  input  logic            entering,
  input  logic            entering_beam,
  input  logic [7:0][6:0] block,
  input  logic            trailing_valid,
  input  logic [6:0]      trailing_block,
  input  logic            allocate,

  output logic            found,
  output logic [2:0]      slot
);

  logic [2:0] pointer;
  logic [7:0] protect;
  logic [7:0] free;
  logic [7:0] empty;
  logic [7:0] behind;
  logic [7:0] spent;
  logic       empty_found;
  logic [2:0] empty_slot;
  logic       spent_found;
  logic [2:0] spent_slot;
  logic [2:0] free_slot;

  // never a slot waiting for a fill, in use by a beam's block, or hit by this lookup; the beam that
  // enters a new block gives up its in-use bits in the same cycle
  assign protect = pending
                 | (entering && !entering_beam ? 8'h00 : in_use[0])
                 | (entering && entering_beam ? 8'h00 : in_use[1])
                 | hit;
  assign free = ~protect;

  for (genvar s = 0; s < 8; s++) begin : g_behind
    assign behind[s] = trailing_valid && 7'(block[s] - trailing_block) >= 7'd64;
  end

  assign empty = free & ~valid;
  assign spent = free & behind;

  // Empty slots first, lowest number, then strips of blocks behind both beams, then any other, both
  // in turn from the pointer. A prefetch thus rarely evicts a strip of the blocks ahead that the
  // trailing beam has still to read.
  always_comb begin
    empty_found = 1'b0;
    empty_slot = '0;
    for (int i = 7; i >= 0; i--)
      if (empty[i]) begin
        empty_found = 1'b1;
        empty_slot = 3'(i);
      end
  end

  always_comb begin
    spent_found = 1'b0;
    spent_slot = '0;
    found = 1'b0;
    free_slot = '0;
    for (int i = 7; i >= 0; i--) begin
      if (spent[3'(pointer + 3'(i))]) begin
        spent_found = 1'b1;
        spent_slot = 3'(pointer + 3'(i));
      end
      if (free[3'(pointer + 3'(i))]) begin
        found = 1'b1;
        free_slot = 3'(pointer + 3'(i));
      end
    end
  end

  assign slot = empty_found ? empty_slot : spent_found ? spent_slot : free_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pointer <= '0;
    else if (allocate && !empty_found)
      pointer <= slot + 1'b1;

endmodule
