module tile_sender (
  input  logic        tile_clk,
  input  logic        rst_n,
  input  logic        tile_afull,
  output logic [15:0] tile_data,
  output logic        tile_valid
);
  import soroti_model_pkg::*;
  import soroti_tb_pkg::*;

  // sender's own synchronizer, modelled as two flops on TILE_CLK
  logic afull_captured;
  logic afull_meta;
  logic afull_seen;
  int seen_cycles;
  int gap_left;
  int reaction;
  bit in_packet;
  bit after_reset;
  int fill_station;
  int fill_slot;
  bit in_fill = 0;
  bit in_filler = 0;
  bit trace_fills = $test$plusargs("trace");

  initial begin
    tile_data = 16'h0000;
    tile_valid = 0;
    afull_captured = 1;
    afull_meta = 1;
    afull_seen = 1;
    seen_cycles = 0;
    gap_left = 0;
    reaction = sender_reaction;
    in_packet = 0;
    after_reset = 0;
  end

  // words are driven 1 ns after the edge, inside the 4.5 ns input budget
  always @(posedge tile_clk) begin
    #1;
    afull_seen = afull_meta;
    afull_meta = afull_captured;
    afull_captured = tile_afull;
    tile_valid = 0;

    if (!rst_n) begin
      // the board resets the sender too, which restarts at a packet boundary
      if (!after_reset)
        tile_queue.delete();
      in_packet = 0;
      in_fill = 0;
      in_filler = 0;
      gap_left = 0;
      seen_cycles = 0;
      after_reset = 1;
    end else if (sender_first_word && after_reset) begin
      // access in the first cycle that the port shows TILE_AFULL low after reset
      if (!tile_afull && tile_queue.size() > 0) begin
        send_word();
        sender_first_word = 0;
        sender_first_word_time = $realtime;
        after_reset = 0;
      end
    end else begin
      after_reset = 0;
      if (afull_seen)
        seen_cycles++;
      else begin
        seen_cycles = 0;
        reaction = sender_random_reaction ? $urandom_range(4, 0) : sender_reaction;
      end

      if (gap_left > 0)
        gap_left--;
      else if (sender_hold && !in_packet)
        ;
      else if (tile_queue.size() == 0 && !in_filler && !sender_filler)
        ;
      else if (!sender_ignores_afull && afull_seen && seen_cycles > reaction)
        ;
      else if (in_filler || (!in_packet && tile_queue.size() == 0))
        send_filler();
      else begin
        send_word();
        if (sender_gap > 0)
          gap_left = $urandom_range(sender_gap, 0);
      end
    end
  end

  // Register writes to an undefined global address keep the port busy whenever no packet waits.
  // Queued packets go first, at the next packet boundary.
  task automatic send_filler();
    tile_data = in_filler ? 16'($urandom()) : {2'b10, 3'(TARGET_GLOBAL), 3'b000, 8'h80};
    tile_valid = 1;
    filler_words_sent++;
    in_filler = !in_filler;
  endtask

  task automatic send_word();
    tile_word_t entry;
    entry = tile_queue.pop_front();
    if (!in_packet && entry.from_store) begin
      fill_station = int'(entry.word[13:12]);
      fill_slot = int'(entry.word[11:9]);
    end
    tile_data = entry.word;
    tile_valid = 1;
    tile_words_sent++;
    in_packet = !entry.last;
    in_fill = entry.from_store && !entry.last;
    if (entry.last) begin
      last_packet_sent = entry.packet;
      if (entry.from_store) begin
        if (trace_fills)
          note($sformatf("fill sent station %0d slot %0d", fill_station, fill_slot));
        store_packets_sent++;
        slot_waiting[fill_station][fill_slot] = 0;
      end
    end
  endtask

endmodule
