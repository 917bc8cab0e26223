module request_receiver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req_clk,
  input  logic [7:0] req_data,
  input  logic       req_valid,
  output logic       req_ready
);
  import soroti_model_pkg::*;
  import soroti_tb_pkg::*;

  logic [7:0] beats[3];
  int beat_index;
  logic previous_valid;
  logic previous_taken;
  logic [7:0] previous_data;
  logic sampled_clock;
  logic [7:0] sampled_data;
  logic sampled_valid;
  bit clock_running;
  bit trace_requests = $test$plusargs("trace");
  bit backlog_hold = 0;

  initial begin
    req_ready = 1;
    beat_index = 0;
    previous_valid = 0;
    previous_taken = 0;
    previous_data = 0;
    sampled_clock = 0;
    sampled_data = 0;
    sampled_valid = 0;
    clock_running = 0;
  end

  // port timing, sampled between CLK edges
  always @(negedge clk) begin
    if (!rst_n) begin
      if (req_valid !== 1'b0 || req_clk !== 1'b0)
        fail($sformatf("REQ_VALID %b, REQ_CLK %b during reset", req_valid, req_clk));
      clock_running = 0;
    end else begin
      if (req_clk !== sampled_clock)
        clock_running = 1;
      else if (clock_running)
        fail("REQ_CLK missed a toggle");
      if ((req_data !== sampled_data || req_valid !== sampled_valid) && !(sampled_clock === 1'b1 && req_clk === 1'b0))
        fail($sformatf("REQ_DATA or REQ_VALID changed away from a falling REQ_CLK edge (%h %b)", req_data, req_valid));
    end
    sampled_clock = req_clk;
    sampled_data = req_data;
    sampled_valid = req_valid;
  end

  // beats move at REQ_CLK rising edges with REQ_VALID and REQ_READY high
  always @(posedge req_clk) begin
    logic taken;
    real change_delay;
    bit next_ready;
    if (rst_n) begin
      if (previous_valid && !previous_taken && (req_valid !== 1'b1 || req_data !== previous_data))
        fail($sformatf("request beat changed without being taken (%h to %h)", previous_data, req_data));
      if (beat_index > 0 && req_valid !== 1'b1)
        fail("REQ_VALID fell inside a request");
      if (req_valid === 1'b1 && (previous_taken || !previous_valid))
        beats_presented++;
      taken = (req_valid === 1'b1) && req_ready;
      if (taken) begin
        beats[beat_index] = req_data;
        beat_index++;
        beats_taken++;
        if (beat_index == 3) begin
          take_request();
          beat_index = 0;
        end
      end
      previous_valid = (req_valid === 1'b1);
      previous_taken = taken;
      previous_data = req_data;
    end

    // the next READY is valid at the pin within 2 CLK cycles less the 8 ns input budget
    next_ready = ($urandom_range(99, 0) < ready_percent) && !(receiver_hold_mid_request && beat_index > 0);
    // The interface lets the store hold READY low beyond twelve outstanding requests. A hold starts
    // at random while twelve or more are outstanding and lasts until fewer are.
    if (store_backlog() < 12)
      backlog_hold = 0;
    else if ($urandom_range(999, 0) < ready_low_backlog_permille)
      backlog_hold = 1;
    if (backlog_hold)
      next_ready = 0;
    if ($urandom_range(1, 0) == 1)
      change_delay = clk_period + 0.05 + (clk_period - 8.2) * real'($urandom_range(1000, 0)) / 1000.0;
    else
      change_delay = 0.5 + (clk_period - 0.6) * real'($urandom_range(1000, 0)) / 1000.0;
    // the previous change has landed by now, so an unchanged value needs no process
    if (next_ready != req_ready)
      fork
        begin
          #(change_delay);
          req_ready = next_ready;
        end
      join_none
  end

  always @(negedge rst_n) begin
    // a request cut short by reset is discarded
    beats_taken -= beat_index;
    beats_presented -= beat_index + (previous_valid && !previous_taken);
    beat_index = 0;
    previous_valid = 0;
    previous_taken = 0;
  end

  task automatic take_request();
    request_t request;
    request.station = int'(beats[0][7:6]);
    request.slot = int'(beats[0][5:3]);
    request.column_block = int'({beats[0][2:0], beats[1][7:4]});
    request.row_pair = int'({beats[1][3:0], beats[2]});
    request.epoch = image_epoch[request.station];
    request.at = $realtime;
    request.taken_cycle = cycle;
    request.store_idle = (store_backlog() == 0);
    if (trace_requests)
      note($sformatf("request station %0d slot %0d row pair %0d column block %0d%s", request.station, request.slot,
                     request.row_pair, request.column_block, request.store_idle ? ", store idle" : ""));
    if (slot_waiting[request.station][request.slot])
      fail($sformatf("station %0d requested slot %0d again before its fill", request.station, request.slot));
    slot_waiting[request.station][request.slot] = 1;
    requests_taken[request.station]++;
    store_requests.push_back(request);
    station_requests[request.station].push_back(request);

    // A page start empties every slot, and the lowest empty slot is taken before any other, so the
    // first eight requests of a page name slots 0 to 7 in order.
    if (fresh_page[request.station]) begin
      if (request.slot != $countones(page_slots[request.station]))
        fail($sformatf("station %0d took slot %0d while slots %b stayed empty", request.station, request.slot,
                       ~page_slots[request.station]));
      page_slots[request.station][request.slot] = 1;
      if (page_slots[request.station] == 8'hff)
        fresh_page[request.station] = 0;
    end
  endtask

endmodule
