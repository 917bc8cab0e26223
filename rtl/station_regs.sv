module station_regs
  import soroti_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               reg_write,
  input  logic [7:0]         reg_address,
  input  logic [15:0]        reg_data,
  input  logic               screen_write,
  input  logic [7:0]         screen_position,
  input  logic               bist_clear,

  input  logic               page_start_done,
  input  logic               commit_applied,
  input  logic               commit_blocked,

  output logic               enable,
  output logic               page_start,
  output logic               page_active,
  output logic               page_waiting,
  output logic               commit_request,
  output logic               commit_waiting,
  output logic               screen_accept,
  output logic               screen_loaded,
  output logic               enable_refused_event,
  output logic               screen_refused_event,

  output logic [12:0]        staged_line_last,
  output logic [2:0]         staged_facets,
  output logic [15:0]        staged_holdoff,
  output logic [7:0][15:0]   staged_delay,
  output logic [15:0][63:0]  staged_displacement
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h01;
  localparam logic [7:0] ADDRESS_LINE_LAST = 8'h02;
  localparam logic [7:0] ADDRESS_FACETS = 8'h03;
  localparam logic [7:0] ADDRESS_BD_HOLDOFF = 8'h04;
  localparam logic [7:0] ADDRESS_DISPLACEMENT = 8'h10;

  logic       ctrl_write;
  logic       enable_request;
  logic       delay_write;
  logic       displacement_write;
  logic [7:0] displacement_offset;
  logic       commit_pending;

  // address decode
  assign ctrl_write = reg_write && reg_address == ADDRESS_CTRL;
  assign enable_request = ctrl_write && reg_data[0] && !enable;
  assign commit_request = reg_write && reg_address == ADDRESS_COMMIT;
  assign delay_write = reg_write && reg_address[7:3] == 5'b00001;
  assign displacement_offset = reg_address - ADDRESS_DISPLACEMENT;
  assign displacement_write = reg_write && displacement_offset < 8'h40;

  // enable and page start
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enable <= 1'b0;
      page_start <= 1'b0;
      enable_refused_event <= 1'b0;
    end else begin
      page_start <= enable_request && screen_loaded;
      enable_refused_event <= enable_request && !screen_loaded;
      if (ctrl_write && !reg_data[0])
        enable <= 1'b0;
      else if (enable_request && screen_loaded)
        enable <= 1'b1;
    end

  // page state changes on the same edge as ENABLE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      page_active <= 1'b0;
      page_waiting <= 1'b0;
    end else if (ctrl_write && !reg_data[0]) begin
      page_active <= 1'b0;
      page_waiting <= 1'b0;
    end else if (enable_request && screen_loaded) begin
      page_waiting <= 1'b1;
    end else if (page_start_done && enable) begin
      page_active <= 1'b1;
      page_waiting <= 1'b0;
    end

  // A commit waits from its write until the modulator has taken the values. A page start loads the
  // staged values itself, so it ends the wait.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      commit_pending <= 1'b0;
    else if (commit_request)
      commit_pending <= 1'b1;
    else if (commit_applied || page_start_done)
      commit_pending <= 1'b0;

  assign commit_waiting = commit_pending || commit_blocked;

  // screen
  assign screen_accept = screen_write && !enable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      screen_loaded <= 1'b0;
      screen_refused_event <= 1'b0;
    end else begin
      screen_refused_event <= screen_write && enable;
      if (bist_clear)
        screen_loaded <= 1'b0;
      else if (screen_accept && screen_position == 8'hFF)
        screen_loaded <= 1'b1;
    end

  // Staged registers are written rarely, so every register word has its own clock gate in place of
  // a load multiplexer on each flip-flop. The gates also open while the reset is low, so that a
  // simulation whose reset never falls still clears these flip-flops.
  logic resetting;
  logic line_last_clock;
  logic facets_clock;
  logic holdoff_clock;

  assign resetting = !rst_n;

  clock_gate u_gate_line_last (
    .clk(clk),
    .enable(resetting || reg_write && reg_address == ADDRESS_LINE_LAST),
    .test_enable(scan_en),
    .gated_clk(line_last_clock)
  );

  clock_gate u_gate_facets (
    .clk(clk),
    .enable(resetting || reg_write && reg_address == ADDRESS_FACETS),
    .test_enable(scan_en),
    .gated_clk(facets_clock)
  );

  clock_gate u_gate_holdoff (
    .clk(clk),
    .enable(resetting || reg_write && reg_address == ADDRESS_BD_HOLDOFF),
    .test_enable(scan_en),
    .gated_clk(holdoff_clock)
  );

  always_ff @(posedge line_last_clock or negedge rst_n)
    if (!rst_n)
      staged_line_last <= '0;
    else
      staged_line_last <= reg_data[12:0];

  always_ff @(posedge facets_clock or negedge rst_n)
    if (!rst_n)
      staged_facets <= '0;
    else
      staged_facets <= reg_data[2:0];

  always_ff @(posedge holdoff_clock or negedge rst_n)
    if (!rst_n)
      staged_holdoff <= '0;
    else
      staged_holdoff <= reg_data;

  // facet delays
  for (genvar f = 0; f < 8; f++) begin : g_delay
    logic        delay_clock;
    logic [15:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(resetting || delay_write && reg_address[2:0] == 3'(f)),
      .test_enable(scan_en),
      .gated_clk(delay_clock)
    );

    always_ff @(posedge delay_clock or negedge rst_n)
      if (!rst_n)
        value <= 16'd8;
      else
        value <= reg_data;

    assign staged_delay[f] = value;
  end

  // displacement, only the low W bits of each register are kept
  for (genvar j = 0; j < 16; j++) begin : g_displacement
    localparam int WIDTH = j % 4 == 0 ? X_W : j % 4 == 1 ? DX_W : j % 4 == 2 ? D2X_W : D3X_W;

    logic [WIDTH-1:0] value;

    for (genvar w = 0; 16 * w < WIDTH; w++) begin : g_word
      localparam int BITS = WIDTH - 16 * w < 16 ? WIDTH - 16 * w : 16;

      logic            word_clock;
      logic [BITS-1:0] word;

      clock_gate u_gate (
        .clk(clk),
        .enable(resetting || displacement_write && displacement_offset[5:0] == 6'(4 * j + w)),
        .test_enable(scan_en),
        .gated_clk(word_clock)
      );

      always_ff @(posedge word_clock or negedge rst_n)
        if (!rst_n)
          word <= '0;
        else
          word <= reg_data[BITS-1:0];

      assign value[16 * w +: BITS] = word;
    end

    assign staged_displacement[j] = 64'(value);
  end

endmodule
