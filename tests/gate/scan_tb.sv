`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 4;
  localparam int WINDOW = 512;
  localparam int LIMIT = 32768;

  logic       clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'b0000;
  wire  [3:0] scan_out;
  wire  [3:0] pix_data_c;
  wire  [3:0] pix_data_m;
  wire  [3:0] pix_data_y;
  wire  [3:0] pix_data_k;
  wire  [3:0] pix_clk;
  wire  [7:0] req_data;
  wire        irq;
  wire        req_clk;
  wire        req_valid;
  wire        tile_afull;
  wire        tdo;

  soroti_chip dut (
    .CLK       (clk),
    .RST_N     (1'b1),
    .TEST_MODE (test_mode),
    .SCAN_EN   (scan_en),
    .IRQ       (irq),
    .REQ_CLK   (req_clk),
    .REQ_DATA  (req_data),
    .REQ_VALID (req_valid),
    .REQ_READY (1'b0),
    .TILE_CLK  (1'b0),
    .TILE_DATA ({12'h000, scan_in}),
    .TILE_VALID(1'b0),
    .TILE_AFULL(tile_afull),
    .BD_C      (1'b0),
    .BD_M      (1'b0),
    .BD_Y      (1'b0),
    .BD_K      (1'b0),
    .PIX_CLK_C (pix_clk[0]),
    .PIX_CLK_M (pix_clk[1]),
    .PIX_CLK_Y (pix_clk[2]),
    .PIX_CLK_K (pix_clk[3]),
    .PIX_DATA_C(pix_data_c),
    .PIX_DATA_M(pix_data_m),
    .PIX_DATA_Y(pix_data_y),
    .PIX_DATA_K(pix_data_k),
    .TCK       (1'b0),
    .TMS       (1'b1),
    .TDI       (1'b0),
    .TDO       (tdo),
    .TRST_N    (1'b0)
  );

  assign scan_out = {pix_data_k[0], pix_data_y[0], pix_data_m[0], pix_data_c[0]};

  // shift clock, 25 MHz
  always #20.0 clk = ~clk;

  int   expected [CHAINS];
  logic sent [CHAINS][LIMIT];
  logic seen [CHAINS][LIMIT];

  // one maximal 16-bit LFSR per chain, seeded apart
  logic [15:0] lfsr [CHAINS];

  function automatic logic [15:0] step(logic [15:0] state);
    return state[0] ? (state >> 1) ^ 16'hB400 : state >> 1;
  endfunction

  // the shortest delay at which the scan-out stream repeats the scan-in stream, -1 if none
  function automatic int measure(int k, int cycles);
    for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
      bit matched = 1'b1;
      for (int t = delay; t < cycles && matched; t++)
        if (seen[k][t] !== sent[k][t - delay])
          matched = 1'b0;
      if (matched)
        return delay;
    end
    return -1;
  endfunction

  int cycles = 0;
  int failures = 0;
  int measured;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected[k])) begin
        $display("no expected length for chain %0d", k);
        $display("FAIL");
        $finish;
      end
      if (expected[k] > cycles)
        cycles = expected[k];
      lfsr[k] = 16'hACE1 ^ (16'h1357 * (k + 1));
    end
    cycles = 2 * cycles + WINDOW;
    if (cycles > LIMIT) begin
      $display("chains longer than the testbench holds (%0d cycles)", cycles);
      $display("FAIL");
      $finish;
    end

    test_mode = 1'b1;
    scan_en = 1'b1;

    // the stream at the scan inputs opens with alternating bits and a walking one
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        if (t < 16)
          sent[k][t] = t[0];
        else if (t < 32)
          sent[k][t] = t == 16 + 4 * k;
        else begin
          sent[k][t] = lfsr[k][0];
          lfsr[k] = step(lfsr[k]);
        end
      end
      scan_in = {sent[3][t], sent[2][t], sent[1][t], sent[0][t]};
    end

    for (int k = 0; k < CHAINS; k++) begin
      measured = measure(k, cycles);
      if (measured == expected[k])
        $display("chain %0d: %0d flops, as stitched", k, measured);
      else if (measured < 0) begin
        $display("chain %0d: scan-out never repeats the scan-in stream (stitched %0d)", k, expected[k]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, stitched %0d", k, measured, expected[k]);
        failures++;
      end
    end
    $display("%0d shift cycles", cycles);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
