package soroti_pkg;

  // station sizing
  parameter int BEAM_FIFO_DEPTH = 122;
  parameter int STATIONS = 4;
  parameter int STRIP_SLOTS = 8;

  // displacement register widths and fraction bits
  parameter int X_W = 58;
  parameter int X_F = 44;
  parameter int DX_W = 48;
  parameter int DX_F = 44;
  parameter int D2X_W = 49;
  parameter int D2X_F = 48;
  parameter int D3X_W = 57;
  parameter int D3X_F = 56;
  parameter int PIX_F = 44;

  // tile port
  parameter int TILE_FIFO_DEPTH = 32;
  parameter int TILE_AFULL_LEVEL = 20;
  parameter int FILL_WORDS = 65;

  // packet types, header bits [15:14]
  parameter logic [1:0] PACKET_INVALID = 2'b00;
  parameter logic [1:0] PACKET_FILL = 2'b01;
  parameter logic [1:0] PACKET_REGISTER = 2'b10;
  parameter logic [1:0] PACKET_SCREEN = 2'b11;

  // register write targets
  parameter logic [2:0] TARGET_GLOBAL = 3'd4;

  // global register addresses
  parameter logic [7:0] ADDRESS_IRQ_ENABLE = 8'h00;
  parameter logic [7:0] ADDRESS_IRQ_STATUS = 8'h01;

  // IRQ_STATUS bits
  parameter int IRQ_UNDERRUN = 0;
  parameter int IRQ_FILL_DROPPED = 1;
  parameter int IRQ_PARSE_ERROR = 2;
  parameter int IRQ_TILE_OVERFLOW = 3;
  parameter int IRQ_BIST_DONE = 4;
  parameter int IRQ_ENABLE_REFUSED = 5;

  // JTAG
  parameter logic [31:0] JTAG_IDCODE = 32'h150C_2001;
  parameter logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  parameter logic [3:0] INSTRUCTION_MBIST = 4'b1000;
  parameter logic [3:0] INSTRUCTION_STATUS = 4'b1001;
  parameter int MBIST_BITS = 16;
  parameter int STATION_STATUS_BITS = 44;
  parameter int STATUS_BITS = 1 + 8 + STATIONS * STATION_STATUS_BITS;

endpackage
