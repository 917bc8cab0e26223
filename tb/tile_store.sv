module tile_store (
  input logic rst_n
);
  import soroti_model_pkg::*;
  import soroti_tb_pkg::*;

  int strips_served[4] = '{0, 0, 0, 0};

  // answer requests in order; an idle store takes the full latency, queued strips follow back to back
  initial begin
    forever begin
      request_t request;
      word_t words[$];
      wait (store_requests.size() > 0 && rst_n);
      request = store_requests[0];

      // The promise holds for the first word taken at the port. Up to three TILE_CLK cycles pass
      // from the push to that edge: one to the sender's next edge, one to finish a filler word and
      // one to the edge that samples the word.
      if (request.store_idle && $realtime < request.at + store_latency_ns - 30.0)
        #(request.at + store_latency_ns - 30.0 - $realtime);
      if (!rst_n || store_requests.size() == 0 || store_requests[0].at != request.at)
        continue;
      void'(store_requests.pop_front());
      words.delete();
      words.push_back(fill_header(request.station, request.slot, request.column_block));
      words.push_back(word_t'(request.row_pair));
      for (int k = 0; k < 65; k++)
        words.push_back(fill_data(request.station, request.epoch, request.row_pair, request.column_block, k));
      if ($test$plusargs("trace"))
        note($sformatf("store answers station %0d slot %0d row pair %0d block %0d header %h", request.station, request.slot, request.row_pair, request.column_block, words[0]));
      push_packet(words, 1);
      strips_served[request.station]++;
    end
  end

  // the board resets the store with the chip
  always @(negedge rst_n)
    reset_traffic();

endmodule
