module mbist
  import soroti_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             command_valid,
  input  logic             command_start,
  output logic             command_done,
  input  logic [3:0]       station_enabled,
  input  logic [3:0]       station_fill_outstanding,
  input  logic             parser_idle,
  output logic             parser_hold,
  output logic             bist_enable,
  output logic             band_men,
  output logic             band_wen,
  output logic             band_ren,
  output logic [8:0]       band_addr,
  output logic [15:0]      band_din,
  output logic             screen_men,
  output logic             screen_wen,
  output logic             screen_ren,
  output logic [7:0]       screen_addr,
  output logic [31:0]      screen_din,
  input  logic [3:0][15:0] bank0_read_data,
  input  logic [3:0][15:0] bank1_read_data,
  input  logic [3:0][31:0] screen_read_data,
  output logic             bist_clear,
  output logic             done_event,
  output logic [15:0]      status
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    SETTLE,
    ENTER,
    BAND,
    SCREEN,
    LEAVE,
    EXIT,
    CLEAR
  } bist_state_t;

  bist_state_t state;
  logic [8:0]  address;
  logic [2:0]  element;
  logic        phase;
  logic        parser_was_idle;
  logic        start;
  logic        accept;
  logic        two_ops;
  logic        write_op;
  logic        descending;
  logic        last_address;
  logic        last_element;
  logic        pattern;
  logic        expected;
  logic        running;
  logic        done;
  logic        refused;
  logic [11:0] fail;
  logic [11:0] mismatch;
  logic        band_check1;
  logic        band_check2;
  logic        screen_check1;
  logic        screen_check2;
  logic        expected1;
  logic        expected2;

  assign start = state == IDLE && command_valid && command_start;

  // the parser is held from the cycle of the start request
  assign parser_hold = state != IDLE || (command_valid && command_start);

  assign accept = parser_was_idle && station_enabled == 4'b0000 && station_fill_outstanding == 4'b0000;

  // March C-: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign write_op = element == 3'd0 || (two_ops && phase);
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_element = element == 3'd5;
  assign pattern = element == 3'd1 || element == 3'd3;
  assign expected = element == 3'd2 || element == 3'd4;

  always_comb begin
    if (descending) begin
      last_address = address == 9'd0;
    end else if (state == SCREEN) begin
      last_address = address == 9'd255;
    end else begin
      last_address = address == 9'd511;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      address <= '0;
      element <= '0;
      phase <= 1'b0;
      parser_was_idle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CHECK;
            address <= '0;
            parser_was_idle <= parser_idle;
          end
        end

        // in-flight register writes reach the stations before the decision
        CHECK: begin
          address <= address + 1'b1;
          if (address[1:0] == 2'd3 && accept) begin
            state <= SETTLE;
            address <= '0;
          end else if (address[1:0] == 2'd3) begin
            state <= IDLE;
          end
        end

        // a station disabled just before the start drains its pipeline here
        SETTLE: begin
          address <= address + 1'b1;
          if (address[2:0] == 3'd7) begin
            state <= ENTER;
            address <= '0;
          end
        end

        ENTER: begin
          state <= BAND;
          element <= '0;
          phase <= 1'b0;
        end

        BAND, SCREEN: begin
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (!last_element) begin
              element <= element + 1'b1;
              if (element == 3'd2 || element == 3'd3) begin
                address <= state == SCREEN ? 9'd255 : 9'd511;
              end else begin
                address <= '0;
              end
            end else begin
              element <= '0;
              address <= '0;
              if (state == BAND) begin
                state <= SCREEN;
              end else begin
                state <= LEAVE;
              end
            end
          end
        end

        LEAVE: state <= EXIT;
        EXIT: state <= CLEAR;
        default: state <= IDLE;
      endcase
    end
  end

  // SRAM BIST ports
  assign bist_enable = state == ENTER || state == BAND || state == SCREEN || state == LEAVE;
  assign band_men = state == BAND;
  assign band_wen = write_op;
  assign band_ren = !write_op;
  assign band_addr = address;
  assign band_din = {16{pattern}};
  assign screen_men = state == SCREEN;
  assign screen_wen = write_op;
  assign screen_ren = !write_op;
  assign screen_addr = address[7:0];
  assign screen_din = {32{pattern}};
  assign bist_clear = state == CLEAR;

  // read data returns two cycles after the read: macro output, then the wrapper's capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_check1 <= 1'b0;
      band_check2 <= 1'b0;
      screen_check1 <= 1'b0;
      screen_check2 <= 1'b0;
      expected1 <= 1'b0;
      expected2 <= 1'b0;
    end else begin
      band_check1 <= band_men && !write_op;
      band_check2 <= band_check1;
      screen_check1 <= screen_men && !write_op;
      screen_check2 <= screen_check1;
      expected1 <= expected;
      expected2 <= expected1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_compare
    assign mismatch[2*s] = band_check2 && bank0_read_data[s] != {16{expected2}};
    assign mismatch[2*s+1] = band_check2 && bank1_read_data[s] != {16{expected2}};
    assign mismatch[8+s] = screen_check2 && screen_read_data[s] != {32{expected2}};
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      fail <= '0;
      command_done <= 1'b0;
      done_event <= 1'b0;
    end else begin
      command_done <= command_valid && !start;
      done_event <= 1'b0;
      if (state == CHECK && address[1:0] == 2'd3) begin
        command_done <= 1'b1;
        if (accept) begin
          running <= 1'b1;
          done <= 1'b0;
          refused <= 1'b0;
        end else begin
          refused <= 1'b1;
        end
      end
      if (state == CHECK && address[1:0] == 2'd3 && accept) begin
        fail <= '0;
      end else begin
        fail <= fail | mismatch;
      end
      if (state == CLEAR) begin
        running <= 1'b0;
        done <= 1'b1;
        done_event <= 1'b1;
      end
    end
  end

  assign status = {fail, done && fail == 12'h000, refused, done, running};

endmodule
