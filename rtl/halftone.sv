module halftone #(
  parameter int TAG_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             screen_write,
  input  logic [7:0]       screen_position,
  input  logic [23:0]      screen_data,

  input  logic             read_valid,
  input  logic [7:0]       read_position,

  input  logic             gray_valid,
  input  logic [TAG_W-1:0] gray_tag,
  input  logic [7:0]       gray,

  output logic             code_valid,
  output logic [TAG_W-1:0] code_tag,
  output logic [1:0]       code,

  input  logic             bist_enable,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic [31:0]      bist_din,
  output logic [31:0]      screen_read_data
);

  logic        load;
  logic [7:0]  load_position;
  logic [23:0] load_data;
  logic        memory_enable;
  logic [7:0]  memory_address;
  logic [7:0]  threshold0;
  logic [7:0]  threshold1;
  logic [7:0]  threshold2;

  // screen load, registered at entry
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      load <= 1'b0;
      load_position <= '0;
      load_data <= '0;
    end else begin
      load <= screen_write;
      load_position <= screen_position;
      load_data <= screen_data;
    end

  // Loads happen only while the station is disabled and reads only while it prints, so the two
  // never meet.
  assign memory_enable = load || read_valid;
  assign memory_address = load ? load_position : read_position;

  sram_256x32 u_screen (
    .clk(clk),
    .rst_n(rst_n),
    .men(memory_enable),
    .wen(load),
    .ren(read_valid && !load),
    .addr(memory_address),
    .din({8'h00, load_data}),
    .read_data(screen_read_data),
    .bist_enable(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  // stage 5: compare
  assign threshold0 = screen_read_data[7:0];
  assign threshold1 = screen_read_data[15:8];
  assign threshold2 = screen_read_data[23:16];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_tag <= '0;
      code <= '0;
    end else begin
      code_valid <= gray_valid && !flush;
      code_tag <= gray_tag;
      code <= 2'(gray > threshold0) + 2'(gray > threshold1) + 2'(gray > threshold2);
    end

endmodule
