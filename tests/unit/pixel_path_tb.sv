`timescale 1ns / 1ps

module pixel_path_tb;

  localparam int PIXELS = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;

  logic        screen_write = 1'b0;
  logic [7:0]  screen_position = '0;
  logic [23:0] screen_data = '0;

  logic        in_valid = 1'b0;
  logic [2:0]  in_tag = '0;
  logic [15:0] bank0_word = '0;
  logic [15:0] bank1_word = '0;
  logic        odd_row = 1'b0;
  logic [4:0]  fx = '0;
  logic [4:0]  fy = '0;
  logic [3:0]  x_mod16 = '0;
  logic [3:0]  line_mod16 = '0;

  logic        gray_valid;
  logic [2:0]  gray_tag;
  logic [7:0]  gray;
  logic        code_valid;
  logic [2:0]  code_tag;
  logic [1:0]  code;
  logic [31:0] screen_read_data;

  int passed = 0;
  int failed = 0;

  always #4.3475 clk = ~clk;

  interpolator #(
    .TAG_W(3)
  ) u_interpolator (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .bank0_word(bank0_word),
    .bank1_word(bank1_word),
    .odd_row(odd_row),
    .fx(fx),
    .fy(fy),
    .out_valid(gray_valid),
    .out_tag(gray_tag),
    .gray(gray)
  );

  halftone #(
    .TAG_W(3)
  ) u_halftone (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .screen_write(screen_write),
    .screen_position(screen_position),
    .screen_data(screen_data),
    .read_valid(in_valid),
    .read_position({line_mod16, x_mod16}),
    .gray_valid(gray_valid),
    .gray_tag(gray_tag),
    .gray(gray),
    .code_valid(code_valid),
    .code_tag(code_tag),
    .code(code),
    .bist_enable(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(8'h00),
    .bist_din(32'h0),
    .screen_read_data(screen_read_data)
  );

  // screen and expected results
  logic [23:0] screen [256];
  logic [1:0]  expected_code [$];
  logic [2:0]  expected_tag [$];
  logic [7:0]  expected_gray [$];

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10)
        $display("FAIL: %s", what);
    end
  endtask

  // the specification's arithmetic, in integers
  function automatic int gray_of(int a, int b, int c, int d, int x, int y);
    int top;
    int bottom;
    int v;
    top = a * (32 - x) + b * x;
    bottom = c * (32 - x) + d * x;
    v = top * (32 - y) + bottom * y;
    return (v + 512) / 1024;
  endfunction

  task automatic launch(logic [15:0] word0, logic [15:0] word1, logic odd, int x, int y, int position,
                       logic [2:0] tag);
    logic [15:0] top_word;
    logic [15:0] bottom_word;
    int g;
    int c;
    logic [23:0] thresholds;
    in_valid = 1'b1;
    in_tag = tag;
    bank0_word = word0;
    bank1_word = word1;
    odd_row = odd;
    fx = 5'(x);
    fy = 5'(y);
    {line_mod16, x_mod16} = 8'(position);
    top_word = odd ? word1 : word0;
    bottom_word = odd ? word0 : word1;
    g = gray_of(top_word[7:0], top_word[15:8], bottom_word[7:0], bottom_word[15:8], x, y);
    thresholds = screen[position];
    c = int'(g > thresholds[7:0]) + int'(g > thresholds[15:8]) + int'(g > thresholds[23:16]);
    expected_gray.push_back(8'(g));
    expected_code.push_back(2'(c));
    expected_tag.push_back(tag);
  endtask

  // outputs in order
  int codes_seen = 0;
  int grays_seen = 0;
  logic [7:0] gray_queue [$];

  always @(posedge clk) begin
    if (gray_valid)
      gray_queue.push_back(gray);
    if (code_valid) begin
      logic [1:0] want_code;
      logic [2:0] want_tag;
      logic [7:0] want_gray;
      logic [7:0] got_gray;
      codes_seen++;
      if (expected_code.size() == 0) begin
        check(1'b0, "code with none expected");
      end else begin
        want_code = expected_code.pop_front();
        want_tag = expected_tag.pop_front();
        want_gray = expected_gray.pop_front();
        got_gray = gray_queue.pop_front();
        check(got_gray == want_gray, $sformatf("gray %0d, expected %0d", got_gray, want_gray));
        check(code == want_code && code_tag == want_tag,
              $sformatf("code %0d tag %0d, expected %0d tag %0d", code, code_tag, want_code, want_tag));
      end
    end
  end

  initial begin
    int position;
    logic [7:0] corner [4];

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // screen load, position 255 last
    for (int p = 0; p < 256; p++) begin
      screen[p] = {8'($urandom), 8'($urandom), 8'($urandom)};
      if (p % 16 == 3)
        screen[p] = 24'h000000;
      if (p % 16 == 4)
        screen[p] = 24'hFFFFFF;
      if (p % 16 == 5)
        screen[p] = 24'h7F807F;
      screen_write = 1'b1;
      screen_position = 8'(p);
      screen_data = screen[p];
      @(negedge clk);
    end
    screen_write = 1'b0;
    repeat (2) @(negedge clk);

    // corners of the arithmetic: extreme pixels and fractions, both row orders
    corner = '{8'd0, 8'd1, 8'd254, 8'd255};
    position = 0;
    for (int i = 0; i < 256; i++) begin
      for (int x = 0; x < 32; x += 31) begin
        for (int y = 0; y < 32; y += 31) begin
          launch({corner[i % 4], corner[(i / 4) % 4]}, {corner[(i / 16) % 4], corner[(i / 64) % 4]},
                1'(i / 128), x, y, position % 256, 3'(position % 8));
          position++;
          @(negedge clk);
        end
      end
    end

    // random pixels at one per clock with gaps, every position of the screen
    for (int i = 0; i < PIXELS; i++) begin
      if ($urandom_range(0, 3) == 0) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      launch(16'($urandom), 16'($urandom), 1'($urandom), $urandom_range(0, 31), $urandom_range(0, 31),
            $urandom_range(0, 255), 3'($urandom));
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (6) @(negedge clk);
    check(expected_code.size() == 0, "every pixel came out");

    // flush drops every pixel in flight
    for (int i = 0; i < 2; i++) begin
      launch(16'hFFFF, 16'hFFFF, 1'b0, 0, 0, 0, 3'd5);
      @(negedge clk);
    end
    in_valid = 1'b0;
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    repeat (6) @(negedge clk);
    check(codes_seen == 256 * 4 + PIXELS, $sformatf("%0d codes, flushed pixels dropped", codes_seen));
    expected_code.delete();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
