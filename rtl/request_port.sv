module request_port #(
  // requests sent and not yet answered by a fill header, at most
  parameter int OUTSTANDING = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]       request_valid,
  input  logic [3:0][2:0]  request_slot,
  input  logic [3:0][11:0] request_row_pair,
  input  logic [3:0][6:0]  request_col_block,
  output logic [3:0]       request_taken,
  input  logic [3:0][8:0]  request_ticket,
  output logic [8:0]       queue_ticket,
  input  logic            fill_header,
  output logic            req_clk,
  output logic [7:0]      req_data,
  output logic            req_valid,
  input  logic            req_ready
);

  logic        rising;
  logic        falling;
  logic        ready_sampled;
  logic        beat_moved;
  logic [1:0]  beat;
  logic [1:0]  last_station;
  logic [1:0]  winner;
  logic [13:0] stamp;
  logic [3:0]  head_valid;
  logic [8:0]  head_ticket [4];
  logic [3:0]  later [4];
  logic [3:0]  eligible;
  logic [2:0]  outstanding;
  logic        load;
  logic [3:0]  candidates;
  logic        loaded;
  logic [1:0]  loaded_station;
  logic [2:0]  loaded_slot;
  logic [11:0] loaded_row_pair;
  logic [6:0]  loaded_col_block;
  logic [7:0]  beat_data [3];

  // forwarded clock, CLK divided by two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_clk <= 1'b0;
    end else begin
      req_clk <= !req_clk;
    end
  end

  assign rising = !req_clk;
  assign falling = req_clk;

  // REQ_READY is sampled only as REQ_CLK rises, two CLK cycles after the rise it answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
    end else if (rising) begin
      ready_sampled <= req_ready;
    end
  end

  // The ticket is the time in steps of 32 CLK cycles, 9 bits wide, and each station gives each of its
  // requests a deadline ticket: the step at which the pixel that needs its strip is due. Each miss
  // queue shows the earliest deadline among its requests at its head. The port sends the heads whose
  // deadline is earliest, round robin after the last station served among equal ones. The heads'
  // tickets are registered where they arrive from the stations, and the choice of the earliest heads
  // is registered again, so it is two cycles old when the port loads a request. A load holds the port
  // for at least six cycles, so the choice has seen the heads left by the load before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 1'b1;
    end
  end

  assign queue_ticket = stamp[13:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      for (int s = 0; s < 4; s++) begin
        head_ticket[s] <= '0;
      end
    end else begin
      head_valid <= request_valid;
      for (int s = 0; s < 4; s++) begin
        head_ticket[s] <= request_ticket[s];
      end
    end
  end

  // later[s][t]: station t's head is due before station s's; tickets wrap and compare by their
  // difference, which is right while they lie within 256 steps (71 us) of each other
  for (genvar s = 0; s < 4; s++) begin : g_later
    for (genvar t = 0; t < 4; t++) begin : g_other
      logic [8:0] difference;

      assign difference = head_ticket[t] - head_ticket[s];
      assign later[s][t] = head_valid[t] && difference[8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        eligible[s] <= head_valid[s] && later[s] == 4'b0000;
      end
    end
  end

  // round robin after the last station served, over the earliest heads, else over all
  assign candidates = (request_valid & eligible) != 4'b0000 ? request_valid & eligible : request_valid;

  always_comb begin
    winner = last_station;
    for (int i = 3; i >= 0; i--) begin
      if (candidates[2'(last_station + 2'(i) + 2'd1)]) begin
        winner = 2'(last_station + 2'(i) + 2'd1);
      end
    end
  end

  assign beat_data[0] = {loaded_station, loaded_slot, loaded_col_block[6:4]};
  assign beat_data[1] = {loaded_col_block[3:0], loaded_row_pair[11:8]};
  assign beat_data[2] = loaded_row_pair[7:0];
  assign beat_moved = req_valid && ready_sampled;

  // The port keeps at most OUTSTANDING requests at the store, counted from their load to their fill's
  // header, so that a strip that is due soon waits at the store behind that many at most. The store
  // answers every request with a fill, in order, and sends queued strips back to back, so it stays
  // busy while the next request follows a fill header.
  assign load = !loaded && request_valid != 4'b0000 && outstanding < 3'(OUTSTANDING);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (load && !fill_header) begin
      outstanding <= outstanding + 1'b1;
    end else if (fill_header && !load && outstanding != '0) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // one whole request at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      loaded_station <= '0;
      loaded_slot <= '0;
      loaded_row_pair <= '0;
      loaded_col_block <= '0;
      last_station <= '0;
      request_taken <= '0;
    end else begin
      request_taken <= '0;
      if (load) begin
        loaded <= 1'b1;
        loaded_station <= winner;
        loaded_slot <= request_slot[winner];
        loaded_row_pair <= request_row_pair[winner];
        loaded_col_block <= request_col_block[winner];
        last_station <= winner;
        request_taken[winner] <= 1'b1;
      end else if (falling && beat_moved && beat == 2'd2) begin
        loaded <= 1'b0;
      end
    end
  end

  // beats change as REQ_CLK falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_data <= '0;
      beat <= '0;
    end else if (falling) begin
      if (beat_moved) begin
        if (beat == 2'd2) begin
          req_valid <= 1'b0;
          beat <= '0;
        end else begin
          req_data <= beat_data[beat + 1'b1];
          beat <= beat + 1'b1;
        end
      end else if (!req_valid && loaded) begin
        req_valid <= 1'b1;
        req_data <= beat_data[0];
        beat <= '0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 3'(OUTSTANDING))
    else $error("more requests outstanding than the port keeps");

endmodule
