module handshake_sync #(
  parameter int WIDTH = 200
) (
  input  logic             request_clk,
  input  logic             request_rst_n,
  input  logic             request,
  input  logic             request_command,
  output logic             partner_ready,
  output logic             command_refused,
  output logic             response_valid,
  output logic [WIDTH-1:0] response_data,
  input  logic             respond_clk,
  input  logic             respond_rst_n,
  input  logic             respond_ready,
  output logic             command_valid,
  output logic             command,
  input  logic             response_load,
  input  logic [WIDTH-1:0] response_source
);

  logic handshake_request;
  logic request_data;
  logic queued;
  logic queued_command;
  logic pending;
  logic pending_command;
  logic launch;
  logic complete;
  logic acknowledge;
  logic acknowledge_synced;
  logic request_synced;
  logic request_seen;
  logic request_edge;
  logic request_low_seen;
  logic respond_released;
  logic request_sampled;

  // requesting side
  synchronizer u_ready_sync (
    .clk  (request_clk),
    .rst_n(request_rst_n),
    .d    (respond_ready),
    .q    (partner_ready)
  );

  synchronizer u_acknowledge_sync (
    .clk  (request_clk),
    .rst_n(request_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  assign pending = queued || request;
  assign pending_command = queued_command || (request && request_command);
  assign launch = !handshake_request && !acknowledge_synced && pending && partner_ready;
  assign complete = handshake_request && acknowledge_synced;

  always_ff @(posedge request_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      handshake_request <= 1'b0;
      queued <= 1'b0;
      queued_command <= 1'b0;
      command_refused <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (launch) begin
        handshake_request <= 1'b1;
        queued <= 1'b0;
        queued_command <= 1'b0;
      end else begin
        if (complete) begin
          handshake_request <= 1'b0;
        end
        if (request) begin
          queued <= 1'b1;
        end
        queued_command <= pending_command && partner_ready;
      end

      // a command is refused while the other domain is in reset
      if (pending_command && !partner_ready) begin
        command_refused <= 1'b1;
      end else if (launch && pending_command) begin
        command_refused <= 1'b0;
      end

      // the response is valid only for the latest request
      if (pending || !partner_ready) begin
        response_valid <= 1'b0;
      end else if (complete) begin
        response_valid <= 1'b1;
      end
    end
  end

  // The request's data crosses unsynchronized, so it changes only at a launch and has no reset.
  // TRST_N can clear the request while CLK takes the bit, which must then stay as it was.
  always_ff @(posedge request_clk) begin
    if (launch) begin
      request_data <= pending_command;
    end
  end

  assert property (@(posedge request_clk) disable iff (!request_rst_n)
    handshake_request && $past(handshake_request) |-> request_data == $past(request_data))
    else $error("handshake data changed during a request");

  // responding side
  synchronizer u_request_sync (
    .clk  (respond_clk),
    .rst_n(respond_rst_n),
    .d    (handshake_request),
    .q    (request_synced)
  );

  assign request_edge = request_synced && !request_seen;

  always_ff @(posedge respond_clk or negedge respond_rst_n) begin
    if (!respond_rst_n) begin
      request_seen <= 1'b0;
      request_low_seen <= 1'b0;
      respond_released <= 1'b0;
      request_sampled <= 1'b0;
      command_valid <= 1'b0;
      command <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_synced;

      // The synchronizer shows its reset value, not the request, for two edges after release. A low
      // level taken there would let a request held high across the reset start a run.
      respond_released <= 1'b1;
      request_sampled <= respond_released;
      request_low_seen <= request_low_seen || (request_sampled && !request_synced);
      command_valid <= request_edge;

      // a request already raised when this side left reset gets a snapshot, never a start
      if (request_edge) begin
        command <= request_data && request_low_seen;
      end
      acknowledge <= request_synced && (acknowledge || response_load);
    end
  end

  // held from the load until the next request, so the requesting side samples it unsynchronized
  always_ff @(posedge respond_clk) begin
    if (response_load && request_synced && !acknowledge) begin
      response_data <= response_source;
    end
  end

  // the response crosses unsynchronized, so it must hold while the acknowledge is raised
  assert property (@(posedge respond_clk) disable iff (!respond_rst_n)
    acknowledge && $past(acknowledge) |-> response_data == $past(response_data))
    else $error("handshake response changed during an acknowledge");

endmodule
