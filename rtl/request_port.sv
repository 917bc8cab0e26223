module request_port #(
  // requests queued within this many ticket steps of the oldest go round robin
  parameter int TOLERANCE = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]       request_valid,
  input  logic [3:0][2:0]  request_slot,
  input  logic [3:0][11:0] request_row_pair,
  input  logic [3:0][6:0]  request_col_block,
  output logic [3:0]       request_taken,
  input  logic [3:0][7:0]  request_ticket,
  output logic [7:0]       queue_ticket,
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
  logic [12:0] stamp;
  logic [3:0]  head_valid;
  logic [7:0]  head_ticket [4];
  logic [7:0]  age [4];
  logic [7:0]  oldest;
  logic [3:0]  eligible;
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

  // The ticket is the time in steps of 32 CLK cycles, and each miss queue keeps the ticket of each
  // of its requests. Requests queued within TOLERANCE steps of the oldest head request go round
  // robin after the last station served; a request queued later waits for them. The heads' tickets
  // are registered where they arrive from the stations, and the choice of the eligible heads is
  // registered again, so it is two cycles old when the port loads a request. A load holds the port
  // for at least six cycles, so the choice has seen the heads left by the load before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 1'b1;
    end
  end

  assign queue_ticket = stamp[12:5];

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

  for (genvar s = 0; s < 4; s++) begin : g_age
    assign age[s] = queue_ticket - head_ticket[s];
  end

  always_comb begin
    oldest = '0;
    for (int s = 0; s < 4; s++) begin
      if (head_valid[s] && age[s] > oldest) begin
        oldest = age[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        eligible[s] <= head_valid[s] && 8'(oldest - age[s]) <= 8'(TOLERANCE);
      end
    end
  end

  // round robin after the last station served, over the eligible heads, else over all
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
      if (!loaded && request_valid != 4'b0000) begin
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

endmodule
