`timescale 1ns / 1ps

module bist_tb;

  localparam [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam [3:0] INSTRUCTION_MBIST = 4'b1000;
  localparam [31:0] IDCODE = 32'h150C2001;
  localparam integer POLL_US = 10;
  localparam integer TIMEOUT_US = 400;

  reg        clk = 1'b0;
  reg        tile_clk = 1'b0;
  reg        tck = 1'b0;
  reg        rst_n = 1'b0;
  reg        trst_n = 1'b0;
  reg        tms = 1'b1;
  reg        tdi = 1'b0;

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
    .REQ_READY (1'b1),
    .TILE_CLK  (tile_clk),
    .TILE_DATA (16'h0000),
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
    .TCK       (tck),
    .TMS       (tms),
    .TDI       (tdi),
    .TDO       (tdo),
    .TRST_N    (trst_n)
  );

  always #4.3475 clk = ~clk;
  always #5.0 tile_clk = ~tile_clk;
  always #50.0 tck = ~tck;

  // TMS and TDI change on the falling edge of TCK, TDO is taken on the rising edge
  task step(input mode);
    begin
      @(negedge tck);
      tms = mode;
      @(posedge tck);
    end
  endtask

  task idle(input integer cycles);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1)
        step(1'b0);
    end
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task scan_ir(input [3:0] instruction, output [3:0] captured);
    integer i;
    begin
      step(1'b1);
      step(1'b1);
      step(1'b0);
      step(1'b0);
      for (i = 0; i < 4; i = i + 1) begin
        @(negedge tck);
        tdi = instruction[i];
        tms = i == 3;
        @(posedge tck);
        captured[i] = tdo;
      end
      step(1'b1);
      step(1'b0);
    end
  endtask

  task scan_dr(input integer length, input [31:0] data_in, output [31:0] data_out);
    integer i;
    begin
      data_out = 32'h0;
      step(1'b1);
      step(1'b0);
      step(1'b0);
      for (i = 0; i < length; i = i + 1) begin
        @(negedge tck);
        tdi = data_in[i];
        tms = i == length - 1;
        @(posedge tck);
        data_out[i] = tdo;
      end
      step(1'b1);
      step(1'b0);
    end
  endtask

  // the MBIST register reads the snapshot taken at the previous update
  task mbist_read(output [15:0] result);
    reg [31:0] data;
    begin
      scan_dr(16, 32'h0, data);
      idle(5);
      scan_dr(16, 32'h0, data);
      result = data[15:0];
    end
  endtask

  reg [8*24-1:0] sram_name [0:11];
  reg [3:0]      captured;
  reg [31:0]     data;
  reg [15:0]     result;
  integer        waited = 0;
  integer        failures = 0;
  integer        k;
  time           started;

  initial begin
    sram_name[0] = "station C bank 0";
    sram_name[1] = "station C bank 1";
    sram_name[2] = "station M bank 0";
    sram_name[3] = "station M bank 1";
    sram_name[4] = "station Y bank 0";
    sram_name[5] = "station Y bank 1";
    sram_name[6] = "station K bank 0";
    sram_name[7] = "station K bank 1";
    sram_name[8] = "station C screen";
    sram_name[9] = "station M screen";
    sram_name[10] = "station Y screen";
    sram_name[11] = "station K screen";

    // both resets, released apart
    repeat (3) @(posedge tck);
    #3.0;
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    idle(4);

    // the TAP answers before the run
    scan_dr(32, 32'h0, data);
    if (data !== IDCODE) begin
      $display("IDCODE %h, not %h", data, IDCODE);
      failures = failures + 1;
    end

    // start through the MBIST register
    scan_ir(INSTRUCTION_MBIST, captured);
    if (captured !== 4'b0001) begin
      $display("Capture-IR gave %b, not 0001", captured);
      failures = failures + 1;
    end
    idle(5);
    scan_dr(16, 32'h1, data);
    started = $time;
    idle(5);
    scan_dr(16, 32'h0, data);
    $display("MBIST after the start: %h", data[15:0]);
    if (data[2] !== 1'b0 || data[0] !== 1'b1) begin
      $display("start not accepted (RUNNING %b, REFUSED %b)", data[0], data[2]);
      failures = failures + 1;
    end

    // poll until DONE
    result = 16'h0000;
    while (result[1] !== 1'b1 && waited < TIMEOUT_US) begin
      #(POLL_US * 1000.0);
      waited = waited + POLL_US;
      mbist_read(result);
    end
    $display("MBIST %h after %0d us (%0d CLK cycles from the start)", result, waited, ($time - started) / 8.695);

    if (result[1] !== 1'b1) begin
      $display("memory BIST not done within %0d us", TIMEOUT_US);
      failures = failures + 1;
    end else begin
      for (k = 0; k < 12; k = k + 1) begin
        if (result[4 + k] === 1'b0)
          $display("SRAM %0d (%0s): pass", k, sram_name[k]);
        else begin
          $display("SRAM %0d (%0s): fail (%b)", k, sram_name[k], result[4 + k]);
          failures = failures + 1;
        end
      end
      if (result[3:0] !== 4'b1010) begin
        $display("RUNNING %b, DONE %b, REFUSED %b, PASS %b after the run", result[0], result[1], result[2], result[3]);
        failures = failures + 1;
      end
    end

    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL %0d", failures);
    $finish;
  end

endmodule
