module displacement_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PAIRS = 3301;
  localparam int LONG_LAST = 8191;
  localparam int SHORT_LAST = 15;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [15:0][63:0] staged;
  logic              load_staged = 1'b0;
  logic              start_pair = 1'b0;
  logic              pair_ready;
  logic              pair_busy;
  logic              phase;
  logic              step = 1'b0;
  logic [1:0][18:0]  x_position;
  logic [1:0][18:0]  y_position;
  logic [1:0][14:0]  x_slope;
  logic [1:0][14:0]  y_slope;
  logic [1:0][18:0]  x_next_start;
  logic [1:0][18:0]  y_next_start;

  int passed = 0;
  int failed = 0;

  always #4.3475 clk = !clk;

  displacement_engine dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .staged_displacement (staged),
    .load_staged         (load_staged),
    .start_pair          (start_pair),
    .pair_ready          (pair_ready),
    .pair_busy           (pair_busy),
    .phase               (phase),
    .step                (step),
    .x_position          (x_position),
    .y_position          (y_position),
    .x_slope             (x_slope),
    .y_slope             (y_slope),
    .x_next_start        (x_next_start),
    .y_next_start        (y_next_start)
  );

  // register widths and fraction bits, in the order of the register table
  int width [8] = '{58, 48, 49, 57, 58, 48, 49, 57};
  int fraction [8] = '{44, 44, 48, 56, 44, 44, 48, 56};

  real start_real [8];
  real increment_real [8];

  function automatic longint quantize(real value, int bits);
    return longint'($floor(value * (2.0 ** bits) + 0.5));
  endfunction

  function automatic real beam_x(int beam);
    longint raw;
    if (beam == 0)
      raw = longint'({dut.u_x.g_beam[0].value_high_q, dut.u_x.g_beam[0].value_low_q});
    else
      raw = longint'({dut.u_x.g_beam[1].value_high_q, dut.u_x.g_beam[1].value_low_q});
    raw = (raw << 6) >>> 6;
    return real'(raw) / (2.0 ** 44);
  endfunction

  function automatic real beam_y(int beam);
    longint raw;
    if (beam == 0)
      raw = longint'({dut.u_y.g_beam[0].value_high_q, dut.u_y.g_beam[0].value_low_q});
    else
      raw = longint'({dut.u_y.g_beam[1].value_high_q, dut.u_y.g_beam[1].value_low_q});
    raw = (raw << 6) >>> 6;
    return real'(raw) / (2.0 ** 44);
  endfunction

  // exact cubic of output line `line` at pixel `pixel`, first register of the axis at `base`
  function automatic real reference(int base, int line, int pixel);
    real v, d1, d2, d3, n;
    v = start_real[base] + line * increment_real[base];
    d1 = start_real[base + 1] + line * increment_real[base + 1];
    d2 = start_real[base + 2] + line * increment_real[base + 2];
    d3 = start_real[base + 3] + line * increment_real[base + 3];
    n = real'(pixel);
    return v + d1 * n + d2 * n * (n - 1.0) / 2.0 + d3 * n * (n - 1.0) * (n - 2.0) / 6.0;
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real wrapped(real difference);
    return difference - 16384.0 * $floor(difference / 16384.0 + 0.5);
  endfunction

  real worst_x;
  real worst_y;
  real worst_position;
  int  end_checks;

  task automatic check_pixel(int beam, int line, int pixel, bit full);
    real x_hw, y_hw, x_ref, y_ref, error_x, error_y, position_error;
    x_hw = beam_x(beam);
    y_hw = beam_y(beam);
    x_ref = reference(0, line, pixel);
    y_ref = reference(4, line, pixel);
    error_x = wrapped(x_hw - x_ref);
    error_y = wrapped(y_hw - y_ref);
    if (magnitude(error_x) > worst_x)
      worst_x = magnitude(error_x);
    if (magnitude(error_y) > worst_y)
      worst_y = magnitude(error_y);
    position_error = wrapped(real'(signed'(x_position[beam])) / 32.0 - x_ref);
    if (magnitude(position_error + 1.0 / 64.0) > worst_position)
      worst_position = magnitude(position_error + 1.0 / 64.0);
    if (full) begin
      end_checks++;
      if (magnitude(error_x) < 1.0 / 64.0 && magnitude(error_y) < 1.0 / 64.0)
        passed++;
      else begin
        failed++;
        $display("FAIL line %0d pixel %0d: x error %g, y error %g", line, pixel, error_x, error_y);
      end
    end
  endtask

  // The next line's start, taken once the line pair start is done and again just before the next
  // one, must stay put and equal pixel 0 of that line, or be 1/32 below it for the odd line.
  logic [1:0][18:0] early_x;
  logic [1:0][18:0] early_y;
  logic [1:0][18:0] late_x;
  logic [1:0][18:0] late_y;
  bit               early_taken;
  bit               late_taken;
  int               start_checks;
  int               start_errors;

  task automatic take_early();
    if (!early_taken && !pair_busy) begin
      early_x = x_next_start;
      early_y = y_next_start;
      early_taken = 1'b1;
    end
  endtask

  task automatic check_next_start(int beam, int line);
    logic [18:0] x_offset;
    logic [18:0] y_offset;
    if (!late_taken)
      return;
    start_checks++;
    x_offset = x_position[beam] - late_x[beam];
    y_offset = y_position[beam] - late_y[beam];
    if (early_x[beam] != late_x[beam] || early_y[beam] != late_y[beam]
        || x_offset > 19'(beam) || y_offset > 19'(beam)) begin
      start_errors++;
      if (start_errors <= 5)
        $display("FAIL line %0d: next start %0d %0d, then %0d %0d, pixel 0 at %0d %0d", line,
                 early_x[beam], early_y[beam], late_x[beam], late_y[beam], x_position[beam], y_position[beam]);
    end
  endtask

  // +full runs every line at full length; the line steps are the same either way
  bit full = $test$plusargs("full");

  task automatic run_page(string name);
    int  pixel [2];
    int  last;
    int  pair;
    for (int j = 0; j < 8; j++) begin
      staged[j] = 64'(quantize(start_real[j], fraction[j]));
      staged[j + 8] = 64'(quantize(increment_real[j], fraction[j]));
    end
    worst_x = 0.0;
    worst_y = 0.0;
    worst_position = 0.0;
    end_checks = 0;
    early_taken = 1'b0;
    late_taken = 1'b0;
    start_checks = 0;
    start_errors = 0;
    @(negedge clk);
    load_staged = 1'b1;
    start_pair = 1'b1;
    @(negedge clk);
    load_staged = 1'b0;
    start_pair = 1'b0;
    for (pair = 0; pair < PAIRS; pair++) begin
      last = (pair == 0 || pair == PAIRS - 1 || full) ? LONG_LAST : SHORT_LAST;
      while (!pair_ready)
        @(negedge clk);
      @(negedge clk);
      pixel = '{0, 0};
      while (pixel[0] <= last || pixel[1] <= last) begin
        take_early();
        if (pixel[phase] <= last) begin
          if (pixel[phase] == 0)
            check_next_start(phase, 2 * pair + phase);
          check_pixel(phase, 2 * pair + phase, pixel[phase], pixel[phase] == last || pixel[phase] == 0);
          pixel[phase]++;
          step = 1'b1;
        end else
          step = 1'b0;
        @(negedge clk);
      end
      step = 1'b0;
      if (pair < PAIRS - 1) begin
        while (pair_busy)
          @(negedge clk);
        take_early();
        late_x = x_next_start;
        late_y = y_next_start;
        late_taken = 1'b1;
        early_taken = 1'b0;
        start_pair = 1'b1;
        @(negedge clk);
        start_pair = 1'b0;
      end
    end
    $display("%s: %0d line ends checked, worst |x error| %.6f, worst |y error| %.6f pixel (limit %.6f), worst position offset %.6f (limit %.6f)",
             name, end_checks, worst_x, worst_y, 1.0 / 64.0, worst_position, 1.0 / 32.0);
    if (worst_position < 1.0 / 32.0 && worst_x < 1.0 / 64.0 && worst_y < 1.0 / 64.0)
      passed++;
    else begin
      failed++;
      $display("FAIL %s: a pixel of the page is off the reference", name);
    end
    $display("%s: %0d next line starts checked, %0d off", name, start_checks, start_errors);
    if (start_checks == 2 * (PAIRS - 1) && start_errors == 0)
      passed++;
    else begin
      failed++;
      $display("FAIL %s: next line start", name);
    end
  endtask

  initial begin
    staged = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // magnification, bow and the steepest skew, drifting down the page
    start_real = '{37.25, 1.0007, 2.0 * 2.1e-8 + 6.0 * -3.3e-12, 6.0 * -3.3e-12,
                   12.7, 1.0 / 32.0, 2.0 * 5.5e-8 + 6.0 * 4.0e-12, 6.0 * 4.0e-12};
    increment_real = '{0.0131, 3.1e-7, 1.3e-12, 2.0e-16,
                       0.99985, 1.0e-8, -3.0e-13, 1.1e-17};
    run_page("typical curve");

    // increments half an LSB off, so quantization errors add up over every line step
    start_real = '{-4001.5, 0.98, 1.0e-4 + 0.49 * 2.0 ** -48, 4.5e-11 + 0.9999 * 2.0 ** -44,
                   -20.0, -0.0625, -3.0e-6 - 0.49 * 2.0 ** -48, -4.5e-11 - 0.9999 * 2.0 ** -44};
    increment_real = '{0.25 + 0.4999 * 2.0 ** -44, 0.4999 * 2.0 ** -44, 0.4999 * 2.0 ** -48, 0.4999 * 2.0 ** -56,
                       1.0 + 0.4999 * 2.0 ** -44, -0.4999 * 2.0 ** -44, -0.4999 * 2.0 ** -48, -0.4999 * 2.0 ** -56};
    run_page("worst-case rounding");

    // dx and d2x carried far beyond their staged ranges along the line
    start_real = '{1000.25, 7.9, 0.05, 0.0, -3.5, -1.0, 0.0, -0.3};
    increment_real = '{0.5, 0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0};
    run_page("steep differences");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
