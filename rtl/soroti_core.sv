module soroti_core
  import soroti_pkg::*;
(
  input  logic            clk,
  input  logic            tile_clk,
  input  logic            tck,
  input  logic            rst_n,
  input  logic            trst_n,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic [3:0]      scan_in,
  output logic [3:0]      scan_out,
  input  logic [15:0]     tile_data,
  input  logic            tile_valid,
  output logic            tile_afull,
  output logic            req_clk,
  output logic [7:0]      req_data,
  output logic            req_valid,
  input  logic            req_ready,
  output logic            irq,
  input  logic            tms,
  input  logic            tdi,
  output logic            tdo,
  input  logic [3:0]      bd,
  output logic [3:0]      pix_clk,
  output logic [3:0][3:0] pix_data
);

  // clocks and resets
  logic tile_clk_tree;
  logic rst_n_clk;
  logic rst_n_tile;

  // tile port to parser
  logic        clk_ready;
  logic        tile_word_valid;
  logic [15:0] tile_word;
  logic        tile_word_ready;
  logic        tile_overflow_event;

  // parser outputs
  logic        parser_between_packets;
  logic        parser_hold;
  logic [3:0]  station_reg_write;
  logic        global_reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_data;
  logic [3:0]  screen_write;
  logic [7:0]  screen_position;
  logic [23:0] screen_data;
  logic        parse_error_event;
  logic        parser_fill_header;
  logic [1:0]  parser_fill_station;
  logic [2:0]  parser_fill_slot;
  logic [11:0] parser_fill_row_pair;
  logic [6:0]  parser_fill_col_block;
  logic        parser_fill_word_valid;
  logic [15:0] parser_fill_word;

  // fill bus
  logic        fill_bus_busy;
  logic        fill_header;
  logic [1:0]  fill_station;
  logic [2:0]  fill_slot;
  logic [11:0] fill_row_pair;
  logic [6:0]  fill_col_block;
  logic        fill_word_valid;
  logic [15:0] fill_word;

  // requests
  logic [3:0]       request_valid;
  logic [3:0][2:0]  request_slot;
  logic [3:0][11:0] request_row_pair;
  logic [3:0][6:0]  request_col_block;
  logic [3:0]       request_taken;
  logic [3:0][8:0]  request_ticket;
  logic [8:0]       queue_ticket;

  // memory BIST
  logic                 bist_enable;
  logic                 bist_band_men;
  logic                 bist_band_wen;
  logic                 bist_band_ren;
  logic [8:0]           bist_band_addr;
  logic [15:0]          bist_band_din;
  logic                 bist_screen_men;
  logic                 bist_screen_wen;
  logic                 bist_screen_ren;
  logic [7:0]           bist_screen_addr;
  logic [31:0]          bist_screen_din;
  logic [3:0][15:0]     bank0_read_data;
  logic [3:0][15:0]     bank1_read_data;
  logic [3:0][31:0]     screen_read_data;
  logic                 bist_clear;
  logic                 bist_done_event;
  logic [MBIST_BITS-1:0] mbist_status;

  // station status
  logic [3:0]       station_enabled;
  logic [3:0]       fill_outstanding;
  logic [3:0]       fill_dropped_event;
  logic [3:0]       enable_refused_event;
  logic [3:0]       screen_refused_event;
  logic [3:0][15:0] underrun_count0;
  logic [3:0][15:0] underrun_count1;
  logic [3:0][7:0]  fill_dropped_count;
  logic [3:0][3:0]  station_state;
  logic [7:0]       irq_status;

  // JTAG to CLK crossing
  localparam int SNAPSHOT_BITS = MBIST_BITS + STATUS_BITS - 1;

  logic                     snapshot_request;
  logic                     snapshot_start;
  logic                     partner_ready;
  logic                     command_refused;
  logic                     snapshot_valid;
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic [SNAPSHOT_BITS-1:0] snapshot_source;
  logic                     command_valid;
  logic                     command_start;
  logic                     command_done;

  // chains are stitched after synthesis
  assign scan_out = 4'b0000;

  clock_mux u_tile_clock_mux (
    .clk0   (tile_clk),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(tile_clk_tree)
  );

  reset_synchronizer u_reset_sync_clk (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_clk)
  );

  reset_synchronizer u_reset_sync_tile (
    .clk      (tile_clk_tree),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_tile)
  );

  tile_port u_tile_port (
    .tile_clk      (tile_clk_tree),
    .tile_rst_n    (rst_n_tile),
    .tile_data     (tile_data),
    .tile_valid    (tile_valid),
    .tile_afull    (tile_afull),
    .clk           (clk),
    .rst_n         (rst_n_clk),
    .clk_ready     (clk_ready),
    .word_valid    (tile_word_valid),
    .word          (tile_word),
    .word_ready    (tile_word_ready),
    .overflow_event(tile_overflow_event)
  );

  packet_parser u_packet_parser (
    .clk              (clk),
    .rst_n            (rst_n_clk),
    .word_valid       (tile_word_valid),
    .word             (tile_word),
    .word_ready       (tile_word_ready),
    .hold             (parser_hold),
    .between_packets  (parser_between_packets),
    .station_reg_write(station_reg_write),
    .global_reg_write (global_reg_write),
    .reg_address      (reg_address),
    .reg_data         (reg_data),
    .screen_write     (screen_write),
    .screen_position  (screen_position),
    .screen_data      (screen_data),
    .fill_header      (parser_fill_header),
    .fill_station     (parser_fill_station),
    .fill_slot        (parser_fill_slot),
    .fill_row_pair    (parser_fill_row_pair),
    .fill_col_block   (parser_fill_col_block),
    .fill_word_valid  (parser_fill_word_valid),
    .fill_word        (parser_fill_word),
    .parse_error_event(parse_error_event)
  );

  fill_bus u_fill_bus (
    .clk              (clk),
    .rst_n            (rst_n_clk),
    .source_header    (parser_fill_header),
    .source_station   (parser_fill_station),
    .source_slot      (parser_fill_slot),
    .source_row_pair  (parser_fill_row_pair),
    .source_col_block (parser_fill_col_block),
    .source_word_valid(parser_fill_word_valid),
    .source_word      (parser_fill_word),
    .busy             (fill_bus_busy),
    .fill_header      (fill_header),
    .fill_station     (fill_station),
    .fill_slot        (fill_slot),
    .fill_row_pair    (fill_row_pair),
    .fill_col_block   (fill_col_block),
    .fill_word_valid  (fill_word_valid),
    .fill_word        (fill_word)
  );

  request_port u_request_port (
    .clk              (clk),
    .rst_n            (rst_n_clk),
    .request_valid    (request_valid),
    .request_slot     (request_slot),
    .request_row_pair (request_row_pair),
    .request_col_block(request_col_block),
    .request_taken    (request_taken),
    .request_ticket   (request_ticket),
    .queue_ticket     (queue_ticket),
    .fill_header      (fill_header),
    .req_clk          (req_clk),
    .req_data         (req_data),
    .req_valid        (req_valid),
    .req_ready        (req_ready)
  );

  global_regs u_global_regs (
    .clk                 (clk),
    .rst_n               (rst_n_clk),
    .reg_write           (global_reg_write),
    .reg_address         (reg_address),
    .reg_data            (reg_data[7:0]),
    .fill_dropped_event  (fill_dropped_event),
    .parse_error_event   (parse_error_event),
    .screen_refused_event(screen_refused_event),
    .tile_overflow_event (tile_overflow_event),
    .bist_done_event     (bist_done_event),
    .enable_refused_event(enable_refused_event),
    .irq_status          (irq_status),
    .irq                 (irq)
  );

  mbist u_mbist (
    .clk                     (clk),
    .rst_n                   (rst_n_clk),
    .command_valid           (command_valid),
    .command_start           (command_start),
    .command_done            (command_done),
    .station_enabled         (station_enabled),
    .station_fill_outstanding(fill_outstanding),
    .parser_idle             (parser_between_packets & ~fill_bus_busy),
    .parser_hold             (parser_hold),
    .bist_enable             (bist_enable),
    .band_men                (bist_band_men),
    .band_wen                (bist_band_wen),
    .band_ren                (bist_band_ren),
    .band_addr               (bist_band_addr),
    .band_din                (bist_band_din),
    .screen_men              (bist_screen_men),
    .screen_wen              (bist_screen_wen),
    .screen_ren              (bist_screen_ren),
    .screen_addr             (bist_screen_addr),
    .screen_din              (bist_screen_din),
    .bank0_read_data         (bank0_read_data),
    .bank1_read_data         (bank1_read_data),
    .screen_read_data        (screen_read_data),
    .bist_clear              (bist_clear),
    .done_event              (bist_done_event),
    .status                  (mbist_status)
  );

  // status snapshot, as the STATUS register orders it above bit 0
  assign snapshot_source[MBIST_BITS-1:0] = mbist_status;
  assign snapshot_source[MBIST_BITS+:8] = irq_status;
  for (genvar s = 0; s < STATIONS; s++) begin : gen_station_status
    localparam int BASE = MBIST_BITS + 8 + s * STATION_STATUS_BITS;
    assign snapshot_source[BASE+:STATION_STATUS_BITS] = {
      station_state[s],
      fill_dropped_count[s],
      underrun_count1[s],
      underrun_count0[s]
    };
  end

  handshake_sync #(
    .WIDTH(SNAPSHOT_BITS)
  ) u_handshake_sync (
    .request_clk    (tck),
    .request_rst_n  (trst_n),
    .request        (snapshot_request),
    .request_command(snapshot_start),
    .partner_ready  (partner_ready),
    .command_refused(command_refused),
    .response_valid (snapshot_valid),
    .response_data  (snapshot),
    .respond_clk    (clk),
    .respond_rst_n  (rst_n_clk),
    .respond_ready  (clk_ready),
    .command_valid  (command_valid),
    .command        (command_start),
    .response_load  (command_done),
    .response_source(snapshot_source)
  );

  jtag_tap u_jtag_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .snapshot_request(snapshot_request),
    .snapshot_start  (snapshot_start),
    .partner_ready   (partner_ready),
    .command_refused (command_refused),
    .snapshot_valid  (snapshot_valid),
    .snapshot        (snapshot)
  );

  station #(
    .STATION(0)
  ) u_station_c (
    .clk                 (clk),
    .rst_n               (rst_n_clk),
    .scan_en             (scan_en),
    .reg_write           (station_reg_write[0]),
    .reg_address         (reg_address),
    .reg_data            (reg_data),
    .screen_write        (screen_write[0]),
    .screen_position     (screen_position),
    .screen_data         (screen_data),
    .fill_header         (fill_header),
    .fill_station        (fill_station),
    .fill_slot           (fill_slot),
    .fill_row_pair       (fill_row_pair),
    .fill_col_block      (fill_col_block),
    .fill_word_valid     (fill_word_valid),
    .fill_word           (fill_word),
    .request_valid       (request_valid[0]),
    .request_slot        (request_slot[0]),
    .request_row_pair    (request_row_pair[0]),
    .request_col_block   (request_col_block[0]),
    .request_taken       (request_taken[0]),
    .queue_ticket        (queue_ticket),
    .request_ticket      (request_ticket[0]),
    .bist_enable         (bist_enable),
    .bist_band_men       (bist_band_men),
    .bist_band_wen       (bist_band_wen),
    .bist_band_ren       (bist_band_ren),
    .bist_band_addr      (bist_band_addr),
    .bist_band_din       (bist_band_din),
    .bist_screen_men     (bist_screen_men),
    .bist_screen_wen     (bist_screen_wen),
    .bist_screen_ren     (bist_screen_ren),
    .bist_screen_addr    (bist_screen_addr),
    .bist_screen_din     (bist_screen_din),
    .bank0_read_data     (bank0_read_data[0]),
    .bank1_read_data     (bank1_read_data[0]),
    .screen_read_data    (screen_read_data[0]),
    .bist_clear          (bist_clear),
    .enabled             (station_enabled[0]),
    .fill_outstanding    (fill_outstanding[0]),
    .fill_dropped_event  (fill_dropped_event[0]),
    .enable_refused_event(enable_refused_event[0]),
    .screen_refused_event(screen_refused_event[0]),
    .underrun_event      (),
    .underrun_count0     (underrun_count0[0]),
    .underrun_count1     (underrun_count1[0]),
    .fill_dropped_count  (fill_dropped_count[0]),
    .state               (station_state[0]),
    .beam_detect         (bd[0]),
    .pixel_clock         (pix_clk[0]),
    .pixel_data          (pix_data[0])
  );

  station #(
    .STATION(1)
  ) u_station_m (
    .clk                 (clk),
    .rst_n               (rst_n_clk),
    .scan_en             (scan_en),
    .reg_write           (station_reg_write[1]),
    .reg_address         (reg_address),
    .reg_data            (reg_data),
    .screen_write        (screen_write[1]),
    .screen_position     (screen_position),
    .screen_data         (screen_data),
    .fill_header         (fill_header),
    .fill_station        (fill_station),
    .fill_slot           (fill_slot),
    .fill_row_pair       (fill_row_pair),
    .fill_col_block      (fill_col_block),
    .fill_word_valid     (fill_word_valid),
    .fill_word           (fill_word),
    .request_valid       (request_valid[1]),
    .request_slot        (request_slot[1]),
    .request_row_pair    (request_row_pair[1]),
    .request_col_block   (request_col_block[1]),
    .request_taken       (request_taken[1]),
    .queue_ticket        (queue_ticket),
    .request_ticket      (request_ticket[1]),
    .bist_enable         (bist_enable),
    .bist_band_men       (bist_band_men),
    .bist_band_wen       (bist_band_wen),
    .bist_band_ren       (bist_band_ren),
    .bist_band_addr      (bist_band_addr),
    .bist_band_din       (bist_band_din),
    .bist_screen_men     (bist_screen_men),
    .bist_screen_wen     (bist_screen_wen),
    .bist_screen_ren     (bist_screen_ren),
    .bist_screen_addr    (bist_screen_addr),
    .bist_screen_din     (bist_screen_din),
    .bank0_read_data     (bank0_read_data[1]),
    .bank1_read_data     (bank1_read_data[1]),
    .screen_read_data    (screen_read_data[1]),
    .bist_clear          (bist_clear),
    .enabled             (station_enabled[1]),
    .fill_outstanding    (fill_outstanding[1]),
    .fill_dropped_event  (fill_dropped_event[1]),
    .enable_refused_event(enable_refused_event[1]),
    .screen_refused_event(screen_refused_event[1]),
    .underrun_event      (),
    .underrun_count0     (underrun_count0[1]),
    .underrun_count1     (underrun_count1[1]),
    .fill_dropped_count  (fill_dropped_count[1]),
    .state               (station_state[1]),
    .beam_detect         (bd[1]),
    .pixel_clock         (pix_clk[1]),
    .pixel_data          (pix_data[1])
  );

  station #(
    .STATION(2)
  ) u_station_y (
    .clk                 (clk),
    .rst_n               (rst_n_clk),
    .scan_en             (scan_en),
    .reg_write           (station_reg_write[2]),
    .reg_address         (reg_address),
    .reg_data            (reg_data),
    .screen_write        (screen_write[2]),
    .screen_position     (screen_position),
    .screen_data         (screen_data),
    .fill_header         (fill_header),
    .fill_station        (fill_station),
    .fill_slot           (fill_slot),
    .fill_row_pair       (fill_row_pair),
    .fill_col_block      (fill_col_block),
    .fill_word_valid     (fill_word_valid),
    .fill_word           (fill_word),
    .request_valid       (request_valid[2]),
    .request_slot        (request_slot[2]),
    .request_row_pair    (request_row_pair[2]),
    .request_col_block   (request_col_block[2]),
    .request_taken       (request_taken[2]),
    .queue_ticket        (queue_ticket),
    .request_ticket      (request_ticket[2]),
    .bist_enable         (bist_enable),
    .bist_band_men       (bist_band_men),
    .bist_band_wen       (bist_band_wen),
    .bist_band_ren       (bist_band_ren),
    .bist_band_addr      (bist_band_addr),
    .bist_band_din       (bist_band_din),
    .bist_screen_men     (bist_screen_men),
    .bist_screen_wen     (bist_screen_wen),
    .bist_screen_ren     (bist_screen_ren),
    .bist_screen_addr    (bist_screen_addr),
    .bist_screen_din     (bist_screen_din),
    .bank0_read_data     (bank0_read_data[2]),
    .bank1_read_data     (bank1_read_data[2]),
    .screen_read_data    (screen_read_data[2]),
    .bist_clear          (bist_clear),
    .enabled             (station_enabled[2]),
    .fill_outstanding    (fill_outstanding[2]),
    .fill_dropped_event  (fill_dropped_event[2]),
    .enable_refused_event(enable_refused_event[2]),
    .screen_refused_event(screen_refused_event[2]),
    .underrun_event      (),
    .underrun_count0     (underrun_count0[2]),
    .underrun_count1     (underrun_count1[2]),
    .fill_dropped_count  (fill_dropped_count[2]),
    .state               (station_state[2]),
    .beam_detect         (bd[2]),
    .pixel_clock         (pix_clk[2]),
    .pixel_data          (pix_data[2])
  );

  station #(
    .STATION(3)
  ) u_station_k (
    .clk                 (clk),
    .rst_n               (rst_n_clk),
    .scan_en             (scan_en),
    .reg_write           (station_reg_write[3]),
    .reg_address         (reg_address),
    .reg_data            (reg_data),
    .screen_write        (screen_write[3]),
    .screen_position     (screen_position),
    .screen_data         (screen_data),
    .fill_header         (fill_header),
    .fill_station        (fill_station),
    .fill_slot           (fill_slot),
    .fill_row_pair       (fill_row_pair),
    .fill_col_block      (fill_col_block),
    .fill_word_valid     (fill_word_valid),
    .fill_word           (fill_word),
    .request_valid       (request_valid[3]),
    .request_slot        (request_slot[3]),
    .request_row_pair    (request_row_pair[3]),
    .request_col_block   (request_col_block[3]),
    .request_taken       (request_taken[3]),
    .queue_ticket        (queue_ticket),
    .request_ticket      (request_ticket[3]),
    .bist_enable         (bist_enable),
    .bist_band_men       (bist_band_men),
    .bist_band_wen       (bist_band_wen),
    .bist_band_ren       (bist_band_ren),
    .bist_band_addr      (bist_band_addr),
    .bist_band_din       (bist_band_din),
    .bist_screen_men     (bist_screen_men),
    .bist_screen_wen     (bist_screen_wen),
    .bist_screen_ren     (bist_screen_ren),
    .bist_screen_addr    (bist_screen_addr),
    .bist_screen_din     (bist_screen_din),
    .bank0_read_data     (bank0_read_data[3]),
    .bank1_read_data     (bank1_read_data[3]),
    .screen_read_data    (screen_read_data[3]),
    .bist_clear          (bist_clear),
    .enabled             (station_enabled[3]),
    .fill_outstanding    (fill_outstanding[3]),
    .fill_dropped_event  (fill_dropped_event[3]),
    .enable_refused_event(enable_refused_event[3]),
    .screen_refused_event(screen_refused_event[3]),
    .underrun_event      (),
    .underrun_count0     (underrun_count0[3]),
    .underrun_count1     (underrun_count1[3]),
    .fill_dropped_count  (fill_dropped_count[3]),
    .state               (station_state[3]),
    .beam_detect         (bd[3]),
    .pixel_clock         (pix_clk[3]),
    .pixel_data          (pix_data[3])
  );
endmodule
