module cache_victim (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,

  input  logic            demand,
  input  logic [7:0]      valid,
  input  logic [7:0]      pending,
  input  logic [1:0][7:0] in_use,
  input  logic            lookup,
  input  logic            lookup_beam,
  input  logic [7:0]      lookup_strips,
  input  logic            release_use,
  input  logic            entering,
  input  logic [6:0]      entering_block,
  input  logic            entering_line,
  input  logic [7:0][6:0] block,
  input  logic            trailing_valid,
  input  logic [6:0]      trailing_block,
  input  logic            allocate,

  output logic            found,
  output logic [2:0]      slot
);

  logic [2:0]      pointer;
  logic [7:0]      held;
  logic [7:0]      hit;
  logic [1:0][7:0] kept;
  logic [1:0][7:0] fresh;
  logic [7:0]      reach;
  logic [7:0]      spared;
  logic [7:0]      free;
  logic [7:0]      empty;
  logic [7:0]      behind;
  logic [7:0]      spent;
  logic            empty_found;
  logic [2:0]      empty_slot;
  logic            spent_found;
  logic [2:0]      spent_slot;
  logic            free_found;
  logic [2:0]      free_slot;
  logic            spared_found;
  logic [2:0]      spared_slot;

  // Never a slot waiting for a fill, found by this lookup, or in use by a beam's pixel in stage 1.
  // The first lookup of a beam's next pixel gives up the bits of the pixel before in the same cycle.
  assign hit = lookup ? lookup_strips : 8'h00;
  assign held = pending
              | (lookup && release_use && !lookup_beam ? 8'h00 : in_use[0])
              | (lookup && release_use && lookup_beam ? 8'h00 : in_use[1])
              | hit;

  // A beam keeps the strips that its lookups find and every strip allocated, until it enters a block
  // that is neither the strip's block nor the one before. Its first lookup in a line also drops the
  // strips not allocated during its previous line: the prefetched first block of the line stays, and
  // strips of earlier lines that share its block numbers go.
  for (genvar s = 0; s < 8; s++) begin : g_reach
    assign reach[s] = block[s] == entering_block || block[s] == entering_block + 7'd1;
  end

  for (genvar b = 0; b < 2; b++) begin : g_kept
    logic [7:0] kept_next;
    logic [7:0] fresh_next;

    always_comb begin
      kept_next = kept[b];
      fresh_next = fresh[b];
      if (entering && lookup_beam == 1'(b)) begin
        kept_next = kept_next & reach & (entering_line ? fresh[b] : 8'hff);
        if (entering_line)
          fresh_next = 8'h00;
      end
      if (lookup && lookup_beam == 1'(b))
        kept_next = kept_next | lookup_strips;
      if (allocate) begin
        kept_next[slot] = 1'b1;
        fresh_next[slot] = 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        kept[b] <= '0;
        fresh[b] <= '0;
      end else if (clear) begin
        kept[b] <= '0;
        fresh[b] <= '0;
      end else begin
        kept[b] <= kept_next;
        fresh[b] <= fresh_next;
      end
  end

  // a prefetch takes only a free slot; a demand miss that finds none takes a kept strip
  assign spared = valid & (kept[0] | kept[1]) & ~held;
  assign free = ~held & ~spared;

  for (genvar s = 0; s < 8; s++) begin : g_behind
    assign behind[s] = trailing_valid && 7'(block[s] - trailing_block) >= 7'd64;
  end

  assign empty = free & ~valid;
  assign spent = free & behind;

  // Empty slots first, lowest number, then strips of blocks behind both beams, then any other, each
  // in turn from the pointer.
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
    free_found = 1'b0;
    free_slot = '0;
    spared_found = 1'b0;
    spared_slot = '0;
    for (int i = 7; i >= 0; i--) begin
      if (spent[3'(pointer + 3'(i))]) begin
        spent_found = 1'b1;
        spent_slot = 3'(pointer + 3'(i));
      end
      if (free[3'(pointer + 3'(i))]) begin
        free_found = 1'b1;
        free_slot = 3'(pointer + 3'(i));
      end
      if (spared[3'(pointer + 3'(i))]) begin
        spared_found = 1'b1;
        spared_slot = 3'(pointer + 3'(i));
      end
    end
  end

  assign found = free_found || (demand && spared_found);
  assign slot = empty_found ? empty_slot
              : spent_found ? spent_slot
              : free_found ? free_slot
              : spared_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pointer <= '0;
    else if (allocate && !empty_found)
      pointer <= slot + 1'b1;

endmodule
