`timescale 1ns / 1ps

module reset_tb;

  localparam int CONTROLS = 9;
  localparam int SETTLE_CYCLES = 8;
  localparam int RESET_CYCLES = 40;
  localparam int AFTER_CYCLES = 400;

  reg        clk = 1'b0;
  reg        tile_clk = 1'b0;
  reg        tck = 1'b0;
  reg        rst_n = 1'b1;
  reg        trst_n = 1'b1;
  reg [15:0] tile_data = 16'h0000;
  reg        tile_valid = 1'b0;
  reg        req_ready = 1'b1;
  reg        tms = 1'b1;
  reg        tdi = 1'b0;
  reg [3:0]  bd = 4'b0000;

  wire       irq;
  wire       req_clk;
  wire [7:0] req_data;
  wire       req_valid;
  wire       tile_afull;
  wire [3:0] pix_clk;
  wire [3:0] pix_data_c;
  wire [3:0] pix_data_m;
  wire [3:0] pix_data_y;
  wire [3:0] pix_data_k;
  wire       tdo;

  soroti_chip dut (
    .CLK       (clk),
    .RST_N     (rst_n),
    .TEST_MODE (1'b0),
    .SCAN_EN   (1'b0),
    .IRQ       (irq),
    .REQ_CLK   (req_clk),
    .REQ_DATA  (req_data),
    .REQ_VALID (req_valid),
    .REQ_READY (req_ready),
    .TILE_CLK  (tile_clk),
    .TILE_DATA (tile_data),
    .TILE_VALID(tile_valid),
    .TILE_AFULL(tile_afull),
    .BD_C      (bd[0]),
    .BD_M      (bd[1]),
    .BD_Y      (bd[2]),
    .BD_K      (bd[3]),
    .PIX_CLK_C (pix_clk[0]),
    .PIX_CLK_M (pix_clk[1]),
    .PIX_CLK_Y (pix_clk[2]),
    .PIX_CLK_K (pix_clk[3]),
    .PIX_DATA_C(pix_data_c),
    .PIX_DATA_M(pix_data_m),
    .PIX_DATA_Y(pix_data_y),
    .PIX_DATA_K(pix_data_k),
    .TCK       (tck),
    .TMS       (tms),
    .TDI       (tdi),
    .TDO       (tdo),
    .TRST_N    (trst_n)
  );

  always #4.3475 clk = ~clk;
  always #5.0 tile_clk = ~tile_clk;
  always #50.0 tck = ~tck;

  // outputs that a receiver acts on without a qualifier
  wire [CONTROLS-1:0] control = {tdo, pix_clk, tile_afull, irq, req_valid, req_clk};
  reg  [8*12-1:0]     control_name [0:CONTROLS-1];

  // qualified by REQ_VALID or by the pixel clock, reported only
  wire [39:0] data = {req_data, pix_data_k, pix_data_y, pix_data_m, pix_data_c};

  integer unknown [0:CONTROLS-1];
  integer samples = 0;
  integer data_unknown = 0;
  integer failures = 0;
  integer unknown_before;
  integer i;
  reg     sampling = 1'b0;

  initial begin
    control_name[0] = "REQ_CLK";
    control_name[1] = "REQ_VALID";
    control_name[2] = "IRQ";
    control_name[3] = "TILE_AFULL";
    control_name[4] = "PIX_CLK_C";
    control_name[5] = "PIX_CLK_M";
    control_name[6] = "PIX_CLK_Y";
    control_name[7] = "PIX_CLK_K";
    control_name[8] = "TDO";
    for (i = 0; i < CONTROLS; i = i + 1)
      unknown[i] = 0;
  end

  // outputs sampled at every CLK falling edge
  always @(negedge clk) begin
    if (sampling) begin
      samples = samples + 1;
      for (i = 0; i < CONTROLS; i = i + 1)
        if (control[i] === 1'bx || control[i] === 1'bz)
          unknown[i] = unknown[i] + 1;
      if (^data === 1'bx)
        data_unknown = data_unknown + 1;
    end
  end

  initial begin
    // power-up state unknown, clocks running, then both resets asserted together
    repeat (SETTLE_CYCLES) @(posedge clk);
    #1.0;
    unknown_before = 0;
    for (i = 0; i < CONTROLS; i = i + 1)
      if (control[i] === 1'bx || control[i] === 1'bz)
        unknown_before = unknown_before + 1;
    $display("before reset %0d of %0d control outputs unknown", unknown_before, CONTROLS);
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    sampling = 1'b1;

    // release, TRST_N on a falling TCK edge
    repeat (2) @(posedge tck);
    repeat (RESET_CYCLES) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;

    repeat (AFTER_CYCLES) @(posedge clk);
    sampling = 1'b0;

    for (i = 0; i < CONTROLS; i = i + 1) begin
      $display("%0s unknown in %0d of %0d samples", control_name[i], unknown[i], samples);
      if (unknown[i] != 0)
        failures = failures + 1;
    end
    $display("data outputs (REQ_DATA, PIX_DATA_x) unknown in %0d of %0d samples, not checked", data_unknown, samples);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL %0d control outputs unknown after reset", failures);
    $finish;
  end

endmodule
