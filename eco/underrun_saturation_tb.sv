`timescale 1ns / 1ps

// The modulator's station event must follow every underrun of either beam, also once the
// counters have saturated at 65535.
module underrun_saturation_tb;

  localparam int DEPTH = 16;
  localparam int LINE_LAST = 4095;
  localparam int LINES = 18;
  localparam int PERIOD = 18 * (LINE_LAST + 1) + 200;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             active = 1'b0;
  logic             page_start = 1'b0;
  logic [7:0][15:0] staged_delay = {8{16'd8}};
  logic             commit_blocked;
  logic             beam_detect = 1'b0;
  logic             pixel_clock;
  logic [3:0]       pixel_data;
  logic [1:0]       underrun_event;
  logic             underrun_any;
  logic [15:0]      underrun_count0;
  logic [15:0]      underrun_count1;

  logic [1:0]       fifo_write = '0;
  logic [1:0][3:0]  fifo_write_data = '0;
  logic [1:0][3:0]  fifo_head;
  logic [1:0]       fifo_empty;
  logic [1:0]       fifo_full;
  logic [1:0]       fifo_read;
  logic [1:0]       fifo_release;

  int errors = 0;
  int events = 0;
  int events_saturated = 0;

  always #4.3475 clk = ~clk;

  for (genvar b = 0; b < 2; b++) begin : g_fifo
    beam_fifo #(
      .DEPTH(DEPTH),
      .WIDTH(4)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .clear(page_start),
      .write(fifo_write[b]),
      .write_data(fifo_write_data[b]),
      .read(fifo_read[b]),
      .head(fifo_head[b]),
      .empty(fifo_empty[b]),
      .full(fifo_full[b])
    );
  end

  facet_modulator u_modulator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .active(active),
    .page_start(page_start),
    .staged_line_last(13'(LINE_LAST)),
    .staged_facets(3'd0),
    .staged_holdoff(16'd0),
    .staged_delay(staged_delay),
    .commit_applied(1'b0),
    .commit_blocked(commit_blocked),
    .fifo_head(fifo_head),
    .fifo_empty(fifo_empty),
    .fifo_full(fifo_full),
    .fifo_read(fifo_read),
    .fifo_release(fifo_release),
    .beam_detect(beam_detect),
    .pixel_clock(pixel_clock),
    .pixel_data(pixel_data),
    .underrun_event(underrun_event),
    .underrun_any(underrun_any),
    .underrun_count0(underrun_count0),
    .underrun_count1(underrun_count1)
  );

  // the station event against the per-beam events, which register the same misses
  always @(negedge clk)
    if (rst_n) begin
      if (underrun_any !== (underrun_event[0] | underrun_event[1])) begin
        errors++;
        if (errors <= 5)
          $display("ERROR underrun_any %b with underrun_event %b, counts %0d and %0d", underrun_any, underrun_event,
                   underrun_count0, underrun_count1);
      end
      if (underrun_any === 1'b1) begin
        events++;
        if (underrun_count0 == 16'hffff && underrun_count1 == 16'hffff)
          events_saturated++;
      end
    end

  // inputs change on falling edges, away from the edges that sample them
  initial begin
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    active = 1'b1;
    page_start = 1'b1;
    @(negedge clk);
    page_start = 1'b0;

    // one line's worth of codes and nothing after it, so every later slot underruns
    for (int k = 0; k < DEPTH; k++) begin
      fifo_write = 2'b11;
      fifo_write_data = {2{k == 0 ? 4'b0101 : 4'b0010}};
      @(negedge clk);
    end
    fifo_write = 2'b00;
    repeat (10)
      @(negedge clk);

    for (int line = 0; line < LINES; line++) begin
      beam_detect = 1'b1;
      repeat (24)
        @(negedge clk);
      beam_detect = 1'b0;
      repeat (PERIOD - 24)
        @(negedge clk);
    end

    $display("%0d station events, %0d with both counters saturated, counts %0d and %0d", events, events_saturated,
             underrun_count0, underrun_count1);
    if (underrun_count0 != 16'hffff || underrun_count1 != 16'hffff)
      errors++;
    if (events_saturated < 1000)
      errors++;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
