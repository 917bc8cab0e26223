module soroti_chip (
  input  wire       CLK,
  input  wire       RST_N,
  input  wire       TEST_MODE,
  input  wire       SCAN_EN,
  output wire       IRQ,
  output wire       REQ_CLK,
  output wire [7:0] REQ_DATA,
  output wire       REQ_VALID,
  input  wire       REQ_READY,
  input  wire       TILE_CLK,
  input  wire [15:0] TILE_DATA,
  input  wire       TILE_VALID,
  output wire       TILE_AFULL,
  input  wire       BD_C,
  input  wire       BD_M,
  input  wire       BD_Y,
  input  wire       BD_K,
  output wire       PIX_CLK_C,
  output wire       PIX_CLK_M,
  output wire       PIX_CLK_Y,
  output wire       PIX_CLK_K,
  output wire [3:0] PIX_DATA_C,
  output wire [3:0] PIX_DATA_M,
  output wire [3:0] PIX_DATA_Y,
  output wire [3:0] PIX_DATA_K,
  input  wire       TCK,
  input  wire       TMS,
  input  wire       TDI,
  output wire       TDO,
  input  wire       TRST_N
);

  wire            clk;
  wire            rst_n;
  wire            test_mode;
  wire            scan_en;
  wire            irq;
  wire            req_clk;
  wire [7:0]      req_data;
  wire            req_valid;
  wire            req_ready;
  wire            tile_clk;
  wire [15:0]     tile_data;
  wire            tile_valid;
  wire            tile_afull;
  wire [3:0]      bd;
  wire [3:0]      pix_clk;
  wire [3:0][3:0] pix_data;
  wire [3:0]      pix_data_pad;
  wire [3:0]      scan_out;
  wire            tck;
  wire            tms;
  wire            tdi;
  wire            tdo;
  wire            trst_n;

  // north side, slot 1 at the west end
  sg13g2_IOPadIn pad_TRST_N (.pad(TRST_N), .p2c(trst_n));
  sg13g2_IOPadIn pad_TCK (.pad(TCK), .p2c(tck));
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n3 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_n4 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n5 ();
  sg13g2_IOPadIn pad_TMS (.pad(TMS), .p2c(tms));
  sg13g2_IOPadIn pad_TDI (.pad(TDI), .p2c(tdi));
  sg13g2_IOPadOut16mA pad_TDO (.pad(TDO), .c2p(tdo));
  sg13g2_IOPadIn pad_BD_C (.pad(BD_C), .p2c(bd[0]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_C_3 (.pad(PIX_DATA_C[3]), .c2p(pix_data[0][3]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_C_2 (.pad(PIX_DATA_C[2]), .c2p(pix_data[0][2]));
  (* keep *) sg13g2_IOPadVdd pad_vdd_n11 ();
  (* keep *) sg13g2_IOPadVss pad_vss_n12 ();
  sg13g2_IOPadOut16mA pad_PIX_CLK_C (.pad(PIX_CLK_C), .c2p(pix_clk[0]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_C_1 (.pad(PIX_DATA_C[1]), .c2p(pix_data[0][1]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_C_0 (.pad(PIX_DATA_C[0]), .c2p(pix_data_pad[0]));
  sg13g2_IOPadIn pad_BD_M (.pad(BD_M), .p2c(bd[1]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_M_3 (.pad(PIX_DATA_M[3]), .c2p(pix_data[1][3]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_M_2 (.pad(PIX_DATA_M[2]), .c2p(pix_data[1][2]));
  sg13g2_IOPadOut16mA pad_PIX_CLK_M (.pad(PIX_CLK_M), .c2p(pix_clk[1]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_M_1 (.pad(PIX_DATA_M[1]), .c2p(pix_data[1][1]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_M_0 (.pad(PIX_DATA_M[0]), .c2p(pix_data_pad[1]));

  // east side, slot 1 at the north end
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e2 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_e3 ();
  (* keep *) sg13g2_IOPadVss pad_vss_e4 ();
  sg13g2_IOPadIn pad_BD_Y (.pad(BD_Y), .p2c(bd[2]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_Y_3 (.pad(PIX_DATA_Y[3]), .c2p(pix_data[2][3]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_Y_2 (.pad(PIX_DATA_Y[2]), .c2p(pix_data[2][2]));
  sg13g2_IOPadOut16mA pad_PIX_CLK_Y (.pad(PIX_CLK_Y), .c2p(pix_clk[2]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_Y_1 (.pad(PIX_DATA_Y[1]), .c2p(pix_data[2][1]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_Y_0 (.pad(PIX_DATA_Y[0]), .c2p(pix_data_pad[2]));
  (* keep *) sg13g2_IOPadVdd pad_vdd_e11 ();
  (* keep *) sg13g2_IOPadVss pad_vss_e12 ();
  sg13g2_IOPadIn pad_BD_K (.pad(BD_K), .p2c(bd[3]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_K_3 (.pad(PIX_DATA_K[3]), .c2p(pix_data[3][3]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_K_2 (.pad(PIX_DATA_K[2]), .c2p(pix_data[3][2]));
  sg13g2_IOPadOut16mA pad_PIX_CLK_K (.pad(PIX_CLK_K), .c2p(pix_clk[3]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_K_1 (.pad(PIX_DATA_K[1]), .c2p(pix_data[3][1]));
  sg13g2_IOPadOut16mA pad_PIX_DATA_K_0 (.pad(PIX_DATA_K[0]), .c2p(pix_data_pad[3]));
  (* keep *) sg13g2_IOPadVdd pad_vdd_e19 ();
  (* keep *) sg13g2_IOPadVss pad_vss_e20 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e21 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e22 ();

  // south side, slot 1 at the west end
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s2 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s3 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s4 ();
  sg13g2_IOPadIn pad_TEST_MODE (.pad(TEST_MODE), .p2c(test_mode));
  sg13g2_IOPadIn pad_SCAN_EN (.pad(SCAN_EN), .p2c(scan_en));
  sg13g2_IOPadOut16mA pad_IRQ (.pad(IRQ), .c2p(irq));
  sg13g2_IOPadIn pad_RST_N (.pad(RST_N), .p2c(rst_n));
  sg13g2_IOPadIn pad_REQ_READY (.pad(REQ_READY), .p2c(req_ready));
  sg13g2_IOPadIn pad_CLK (.pad(CLK), .p2c(clk));
  (* keep *) sg13g2_IOPadVdd pad_vdd_s11 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s12 ();
  sg13g2_IOPadOut16mA pad_REQ_CLK (.pad(REQ_CLK), .c2p(req_clk));
  sg13g2_IOPadOut16mA pad_REQ_DATA_0 (.pad(REQ_DATA[0]), .c2p(req_data[0]));
  sg13g2_IOPadOut16mA pad_REQ_DATA_1 (.pad(REQ_DATA[1]), .c2p(req_data[1]));
  sg13g2_IOPadOut16mA pad_REQ_DATA_2 (.pad(REQ_DATA[2]), .c2p(req_data[2]));
  sg13g2_IOPadOut16mA pad_REQ_DATA_3 (.pad(REQ_DATA[3]), .c2p(req_data[3]));
  sg13g2_IOPadOut16mA pad_REQ_DATA_4 (.pad(REQ_DATA[4]), .c2p(req_data[4]));
  sg13g2_IOPadOut16mA pad_REQ_DATA_5 (.pad(REQ_DATA[5]), .c2p(req_data[5]));
  sg13g2_IOPadOut16mA pad_REQ_DATA_6 (.pad(REQ_DATA[6]), .c2p(req_data[6]));
  sg13g2_IOPadOut16mA pad_REQ_DATA_7 (.pad(REQ_DATA[7]), .c2p(req_data[7]));
  sg13g2_IOPadOut16mA pad_REQ_VALID (.pad(REQ_VALID), .c2p(req_valid));

  // west side, slot 1 at the north end
  sg13g2_IOPadOut16mA pad_TILE_AFULL (.pad(TILE_AFULL), .c2p(tile_afull));
  sg13g2_IOPadIn pad_TILE_DATA_15 (.pad(TILE_DATA[15]), .p2c(tile_data[15]));
  sg13g2_IOPadIn pad_TILE_DATA_14 (.pad(TILE_DATA[14]), .p2c(tile_data[14]));
  (* keep *) sg13g2_IOPadIOVss pad_iovss_w4 ();
  sg13g2_IOPadIn pad_TILE_DATA_13 (.pad(TILE_DATA[13]), .p2c(tile_data[13]));
  sg13g2_IOPadIn pad_TILE_DATA_12 (.pad(TILE_DATA[12]), .p2c(tile_data[12]));
  sg13g2_IOPadIn pad_TILE_DATA_11 (.pad(TILE_DATA[11]), .p2c(tile_data[11]));
  sg13g2_IOPadIn pad_TILE_DATA_10 (.pad(TILE_DATA[10]), .p2c(tile_data[10]));
  sg13g2_IOPadIn pad_TILE_DATA_9 (.pad(TILE_DATA[9]), .p2c(tile_data[9]));
  sg13g2_IOPadIn pad_TILE_DATA_8 (.pad(TILE_DATA[8]), .p2c(tile_data[8]));
  (* keep *) sg13g2_IOPadVdd pad_vdd_w11 ();
  (* keep *) sg13g2_IOPadVss pad_vss_w12 ();
  sg13g2_IOPadIn pad_TILE_CLK (.pad(TILE_CLK), .p2c(tile_clk));
  sg13g2_IOPadIn pad_TILE_VALID (.pad(TILE_VALID), .p2c(tile_valid));
  sg13g2_IOPadIn pad_TILE_DATA_7 (.pad(TILE_DATA[7]), .p2c(tile_data[7]));
  sg13g2_IOPadIn pad_TILE_DATA_6 (.pad(TILE_DATA[6]), .p2c(tile_data[6]));
  sg13g2_IOPadIn pad_TILE_DATA_5 (.pad(TILE_DATA[5]), .p2c(tile_data[5]));
  sg13g2_IOPadIn pad_TILE_DATA_4 (.pad(TILE_DATA[4]), .p2c(tile_data[4]));
  sg13g2_IOPadIn pad_TILE_DATA_3 (.pad(TILE_DATA[3]), .p2c(tile_data[3]));
  sg13g2_IOPadIn pad_TILE_DATA_2 (.pad(TILE_DATA[2]), .p2c(tile_data[2]));
  sg13g2_IOPadIn pad_TILE_DATA_1 (.pad(TILE_DATA[1]), .p2c(tile_data[1]));
  sg13g2_IOPadIn pad_TILE_DATA_0 (.pad(TILE_DATA[0]), .p2c(tile_data[0]));
  // chain k leaves on bit 0 of its station's laser port
  assign pix_data_pad[0] = test_mode ? scan_out[0] : pix_data[0][0];
  assign pix_data_pad[1] = test_mode ? scan_out[1] : pix_data[1][0];
  assign pix_data_pad[2] = test_mode ? scan_out[2] : pix_data[2][0];
  assign pix_data_pad[3] = test_mode ? scan_out[3] : pix_data[3][0];

  soroti_core u_core (
    .clk       (clk),
    .tile_clk  (tile_clk),
    .tck       (tck),
    .rst_n     (rst_n),
    .trst_n    (trst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (tile_data[3:0]),
    .scan_out  (scan_out),
    .tile_data (tile_data),
    .tile_valid(tile_valid),
    .tile_afull(tile_afull),
    .req_clk   (req_clk),
    .req_data  (req_data),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .irq       (irq),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .bd        (bd),
    .pix_clk   (pix_clk),
    .pix_data  (pix_data)
  );

endmodule
