module jtag_tap
  import soroti_pkg::*;
(
  input  logic                     tck,
  input  logic                     trst_n,
  input  logic                     tms,
  input  logic                     tdi,
  output logic                     tdo,
  output logic                     snapshot_request,
  output logic                     snapshot_start,
  input  logic                     partner_ready,
  input  logic                     command_refused,
  input  logic                     snapshot_valid,
  input  logic [MBIST_BITS+STATUS_BITS-2:0] snapshot
);

  localparam int SNAPSHOT_BITS = MBIST_BITS + STATUS_BITS - 1;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]             state;
  logic [3:0]             state_next;
  logic [3:0]             instruction_shift;
  logic [3:0]             instruction;
  logic                   select_idcode;
  logic                   select_mbist;
  logic                   select_status;
  logic                   shift_select_snapshot;
  logic [STATUS_BITS-1:0] data_shift;
  logic [STATUS_BITS-1:0] status_capture;
  logic [MBIST_BITS-1:0]  mbist_capture;

  // TAP controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= '0;
      instruction <= INSTRUCTION_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTRUCTION_IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_mbist = instruction == INSTRUCTION_MBIST;
  assign select_status = instruction == INSTRUCTION_STATUS;
  assign shift_select_snapshot = instruction_shift == INSTRUCTION_MBIST
                              || instruction_shift == INSTRUCTION_STATUS;

  // snapshots are taken at every update that selects or writes MBIST or STATUS
  assign snapshot_request = (state == UPDATE_DR && (select_mbist || select_status))
                         || (state == UPDATE_IR && shift_select_snapshot);
  assign snapshot_start = state == UPDATE_DR && select_mbist && data_shift[0];

  // capture values, sampled only while the snapshot is valid
  assign status_capture = {snapshot[SNAPSHOT_BITS-1:MBIST_BITS] & {(STATUS_BITS - 1){snapshot_valid}},
                           snapshot_valid};

  assign mbist_capture[0] = snapshot_valid ? snapshot[0] : partner_ready;
  assign mbist_capture[1] = snapshot_valid && snapshot[1];
  assign mbist_capture[2] = (snapshot_valid && snapshot[2]) || command_refused;
  assign mbist_capture[MBIST_BITS-1:3] = snapshot[MBIST_BITS-1:3] & {(MBIST_BITS - 3){snapshot_valid}};

  // one shift register serves every data register, entered at its length
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_status) begin
        data_shift <= status_capture;
      end else if (select_mbist) begin
        data_shift[MBIST_BITS-1:0] <= mbist_capture;
      end else if (select_idcode) begin
        data_shift[31:0] <= JTAG_IDCODE;
      end else begin
        data_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      data_shift <= {tdi, data_shift[STATUS_BITS-1:1]};
      if (select_mbist) begin
        data_shift[MBIST_BITS-1] <= tdi;
      end else if (select_idcode) begin
        data_shift[31] <= tdi;
      end else if (!select_status) begin
        data_shift[0] <= tdi;
      end
    end
  end

  // TDO changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
