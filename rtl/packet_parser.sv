module packet_parser
  import soroti_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [15:0] word,
  output logic        word_ready,
  input  logic        hold,
  output logic        between_packets,
  output logic [3:0]  station_reg_write,
  output logic        global_reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_data,
  output logic [3:0]  screen_write,
  output logic [7:0]  screen_position,
  output logic [23:0] screen_data,
  output logic        fill_header,
  output logic [1:0]  fill_station,
  output logic [2:0]  fill_slot,
  output logic [11:0] fill_row_pair,
  output logic [6:0]  fill_col_block,
  output logic        fill_word_valid,
  output logic [15:0] fill_word,
  output logic        parse_error_event
);

  typedef enum logic [2:0] {
    HEADER,
    FILL_ROW,
    FILL_DATA,
    REGISTER_DATA,
    SCREEN_LOW,
    SCREEN_HIGH
  } parser_state_t;

  parser_state_t state;
  logic          take;
  logic [6:0]    fill_count;
  logic          fill_last;
  logic [2:0]    target;
  logic [1:0]    screen_station;
  logic [15:0]   screen_thresholds;

  assign between_packets = state == HEADER;
  assign word_ready = state != HEADER || !hold;
  assign take = word_valid && word_ready;
  assign fill_last = fill_count == 7'(FILL_WORDS - 1);

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      fill_count <= '0;
    end else if (take) begin
      case (state)
        HEADER: begin
          case (word[15:14])
            PACKET_FILL: state <= FILL_ROW;
            PACKET_REGISTER: state <= REGISTER_DATA;
            PACKET_SCREEN: state <= SCREEN_LOW;
            default: state <= HEADER;
          endcase
        end
        FILL_ROW: begin
          state <= FILL_DATA;
          fill_count <= '0;
        end
        FILL_DATA: begin
          fill_count <= fill_count + 1'b1;
          if (fill_last) begin
            state <= HEADER;
          end
        end
        SCREEN_LOW: state <= SCREEN_HIGH;
        default: state <= HEADER;
      endcase
    end
  end

  // header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_station <= '0;
      fill_slot <= '0;
      fill_col_block <= '0;
      fill_row_pair <= '0;
      target <= '0;
      reg_address <= '0;
      screen_station <= '0;
      screen_position <= '0;
      screen_thresholds <= '0;
    end else if (take) begin
      if (state == HEADER && word[15:14] == PACKET_FILL) begin
        fill_station <= word[13:12];
        fill_slot <= word[11:9];
        fill_col_block <= word[8:2];
      end
      if (state == HEADER && word[15:14] == PACKET_REGISTER) begin
        target <= word[13:11];
        reg_address <= word[7:0];
      end
      if (state == HEADER && word[15:14] == PACKET_SCREEN) begin
        screen_station <= word[13:12];
        screen_position <= word[7:0];
      end
      if (state == FILL_ROW) begin
        fill_row_pair <= word[11:0];
      end
      if (state == SCREEN_LOW) begin
        screen_thresholds <= word;
      end
    end
  end

  // registered writes and fill words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_reg_write <= '0;
      global_reg_write <= 1'b0;
      reg_data <= '0;
      screen_write <= '0;
      screen_data <= '0;
      fill_header <= 1'b0;
      fill_word_valid <= 1'b0;
      fill_word <= '0;
      parse_error_event <= 1'b0;
    end else begin
      station_reg_write <= '0;
      global_reg_write <= 1'b0;
      screen_write <= '0;
      fill_header <= take && state == FILL_ROW;
      fill_word_valid <= take && state == FILL_DATA;
      parse_error_event <= 1'b0;
      if (take && state == HEADER && word[15:14] == PACKET_INVALID) begin
        parse_error_event <= 1'b1;
      end
      if (take && state == FILL_DATA) begin
        fill_word <= word;
      end
      if (take && state == REGISTER_DATA) begin
        reg_data <= word;
        if (target == TARGET_GLOBAL) begin
          global_reg_write <= 1'b1;
        end else if (target[2]) begin
          parse_error_event <= 1'b1;
        end else begin
          station_reg_write[target[1:0]] <= 1'b1;
        end
      end
      if (take && state == SCREEN_HIGH) begin
        screen_data <= {word[7:0], screen_thresholds};
        screen_write[screen_station] <= 1'b1;
      end
    end
  end

endmodule
