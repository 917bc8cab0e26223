module global_regs
  import soroti_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [7:0]  reg_data,
  input  logic [3:0]  fill_dropped_event,
  input  logic        parse_error_event,
  input  logic [3:0]  screen_refused_event,
  input  logic        tile_overflow_event,
  input  logic        bist_done_event,
  input  logic [3:0]  enable_refused_event,
  output logic [7:0]  irq_status,
  output logic        irq
);

  logic [7:0] irq_enable;
  logic [7:0] events;
  logic [7:0] clear;

  // bit 0 stays reserved for the underrun flag
  assign events[IRQ_UNDERRUN] = 1'b0;
  assign events[IRQ_FILL_DROPPED] = fill_dropped_event != 4'b0000;
  assign events[IRQ_PARSE_ERROR] = parse_error_event || screen_refused_event != 4'b0000;
  assign events[IRQ_TILE_OVERFLOW] = tile_overflow_event;
  assign events[IRQ_BIST_DONE] = bist_done_event;
  assign events[IRQ_ENABLE_REFUSED] = enable_refused_event != 4'b0000;
  assign events[7:6] = 2'b00;

  assign clear = reg_write && reg_address == ADDRESS_IRQ_STATUS ? reg_data[7:0] : 8'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (reg_write && reg_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= reg_data[7:0];
      end
      irq_status <= (irq_status & ~clear) | events;
      irq <= (irq_status & irq_enable) != 8'h00;
    end
  end

endmodule
