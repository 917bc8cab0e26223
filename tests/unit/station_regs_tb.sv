`timescale 1ns / 1ps

module station_regs_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              reg_write = 1'b0;
  logic [7:0]        reg_address = '0;
  logic [15:0]       reg_data = '0;
  logic              screen_write = 1'b0;
  logic [7:0]        screen_position = '0;
  logic              bist_clear = 1'b0;
  logic              page_start_done = 1'b0;
  logic              commit_applied = 1'b0;
  logic              commit_blocked = 1'b0;

  logic              enable;
  logic              page_start;
  logic              page_active;
  logic              page_waiting;
  logic              commit_request;
  logic              commit_waiting;
  logic              screen_accept;
  logic              screen_loaded;
  logic              enable_refused_event;
  logic              screen_refused_event;
  logic [12:0]       staged_line_last;
  logic [2:0]        staged_facets;
  logic [15:0]       staged_holdoff;
  logic [7:0][15:0]  staged_delay;
  logic [15:0][63:0] staged_displacement;

  int passed = 0;
  int failed = 0;
  int page_starts = 0;
  int refusals = 0;
  int screen_refusals = 0;
  int commit_requests = 0;

  always #4.3475 clk = ~clk;

  station_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_data(reg_data),
    .screen_write(screen_write),
    .screen_position(screen_position),
    .bist_clear(bist_clear),
    .page_start_done(page_start_done),
    .commit_applied(commit_applied),
    .commit_blocked(commit_blocked),
    .enable(enable),
    .page_start(page_start),
    .page_active(page_active),
    .page_waiting(page_waiting),
    .commit_request(commit_request),
    .commit_waiting(commit_waiting),
    .screen_accept(screen_accept),
    .screen_loaded(screen_loaded),
    .enable_refused_event(enable_refused_event),
    .screen_refused_event(screen_refused_event),
    .staged_line_last(staged_line_last),
    .staged_facets(staged_facets),
    .staged_holdoff(staged_holdoff),
    .staged_delay(staged_delay),
    .staged_displacement(staged_displacement)
  );

  always @(posedge clk) begin
    page_starts += int'(page_start);
    refusals += int'(enable_refused_event);
    screen_refusals += int'(screen_refused_event);
    commit_requests += int'(commit_request);
  end

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  task automatic write(logic [7:0] address, logic [15:0] data);
    reg_write = 1'b1;
    reg_address = address;
    reg_data = data;
    @(negedge clk);
    reg_write = 1'b0;
    @(negedge clk);
  endtask

  task automatic load_screen(logic [7:0] position);
    screen_write = 1'b1;
    screen_position = position;
    #1;
    check(screen_accept == !enable, $sformatf("screen write at position %0d accepted only while disabled", position));
    @(negedge clk);
    screen_write = 1'b0;
    @(negedge clk);
  endtask

  localparam int WIDTH [4] = '{58, 48, 49, 57};

  initial begin
    logic [15:0] words [64];
    logic [63:0] expected;
    bit matched;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // reset values
    check(!enable && !screen_loaded && !page_active && !page_waiting && !commit_waiting, "reset state");
    check(staged_line_last == 0 && staged_facets == 0 && staged_holdoff == 0, "reset line, facets, holdoff");
    check(staged_delay == {8{16'd8}}, $sformatf("facet delays reset to 8 (%h)", staged_delay));
    check(staged_displacement == '0, "displacement resets to 0");

    // enable without a screen is refused
    write(8'h00, 16'h0001);
    check(!enable && refusals == 1 && page_starts == 0, "enable refused without a screen");

    // screen load, then enable starts one page
    load_screen(8'd17);
    check(!screen_loaded, "screen not loaded before position 255");
    load_screen(8'd255);
    check(screen_loaded, "position 255 loads the screen");
    reg_write = 1'b1;
    reg_address = 8'h00;
    reg_data = 16'h0001;
    @(negedge clk);
    reg_write = 1'b0;
    check(enable && page_waiting && !page_active, "enable and page wait on the same edge");
    @(negedge clk);
    check(enable && page_starts == 1 && page_waiting, "enable starts one page and waits");
    write(8'h00, 16'h0001);
    check(enable && page_starts == 1, "enable while enabled starts no page");
    page_start_done = 1'b1;
    @(negedge clk);
    page_start_done = 1'b0;
    check(page_active && !page_waiting, "page active after page start done");
    load_screen(8'd255);
    check(screen_refusals == 1, "screen write to an enabled station refused");

    // staged registers, masked to their widths, undefined addresses ignored
    for (int k = 0; k < 64; k++) begin
      words[k] = 16'($urandom);
      write(8'h10 + 8'(k), words[k]);
    end
    write(8'h02, 16'hFFFF);
    write(8'h03, 16'hFFFF);
    write(8'h04, 16'hBEEF);
    for (int f = 0; f < 8; f++)
      write(8'h08 + 8'(f), 16'(1000 * f + 3));
    write(8'h05, 16'h1234);
    write(8'h50, 16'h1234);
    write(8'h0F + 8'h80, 16'h1234);
    write(8'hFF, 16'h1234);
    matched = 1'b1;
    for (int j = 0; j < 16; j++) begin
      expected = {words[4 * j + 3], words[4 * j + 2], words[4 * j + 1], words[4 * j]};
      expected = expected & ((64'd1 << WIDTH[j % 4]) - 1);
      if (staged_displacement[j] !== expected) begin
        matched = 1'b0;
        $display("  displacement %0d: %h, expected %h", j, staged_displacement[j], expected);
      end
    end
    check(matched, "displacement registers hold their low W bits");
    check(staged_line_last == 13'h1FFF && staged_facets == 3'h7 && staged_holdoff == 16'hBEEF,
          "line, facets and holdoff");
    matched = 1'b1;
    for (int f = 0; f < 8; f++)
      matched &= staged_delay[f] == 16'(1000 * f + 3);
    check(matched, "facet delays");

    // commit waits until the modulator has taken the values
    write(8'h01, 16'h0000);
    check(commit_requests == 1 && commit_waiting, "commit write requests a commit");
    commit_applied = 1'b1;
    commit_blocked = 1'b1;
    @(negedge clk);
    commit_applied = 1'b0;
    check(commit_waiting, "commit waits at the modulator");
    commit_blocked = 1'b0;
    #1;
    check(!commit_waiting, "commit done");

    // disable at once, then BIST clears the screen flag
    reg_write = 1'b1;
    reg_address = 8'h00;
    reg_data = 16'h0000;
    @(negedge clk);
    reg_write = 1'b0;
    check(!enable && !page_active, "disable and page end on the same edge");
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    check(!screen_loaded, "BIST end clears the screen flag");
    write(8'h00, 16'h0001);
    check(!enable && refusals == 2, "enable after BIST refused");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
