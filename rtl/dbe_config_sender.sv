// ----------------------------------------------------------------
// dbe_config_sender.sv   Channel configuration snapshot and handshake
// ----------------------------------------------------------------
module dbe_config_sender #(
  parameter int ERR_TAPS = 3
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         hold_off,
  input  logic                         core_in_reset,
  input  logic [31+48*ERR_TAPS-1:0]    registers,
  input  logic                         written,
  input  logic                         load_command,
  input  logic                         config_acknowledge,
  output logic                         config_request,
  output logic [31+48*ERR_TAPS-1:0]    snapshot,
  output logic                         snapshot_load,
  output logic                         generation,
  output logic                         load_waiting,
  output logic                         busy);

  localparam int ADAPT_BIT = 30;

  logic acknowledge_seen;
  logic pending;
  logic launch;
  logic sent_adapt;
  logic taps_may_move;

  dbe_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .data_in  (config_acknowledge),
    .data_out (acknowledge_seen));

  // A new snapshot only once the core has seen the previous request fall
  assign launch = pending && !config_request && !acknowledge_seen && !hold_off && !core_in_reset;

  // Every write or load marks the channel; writes during a transfer are sent after it. Both
  // resets mark it too, so that the whole configuration is sent again once they end.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b1;
      load_waiting <= 1'b0;
    end
    else begin
      pending <= written || load_command || core_in_reset || (pending && !launch);
      load_waiting <= load_command || (load_waiting && !launch);
    end
  end

  // Four-phase request. A request is withdrawn while the core is in reset, so that the first
  // snapshot that the core takes after its reset holds the registers as they are then.
  always_ff @(posedge clk) begin
    if (reset || core_in_reset) begin
      config_request <= 1'b0;
    end
    else if (launch) begin
      config_request <= 1'b1;
    end
    else if (acknowledge_seen) begin
      config_request <= 1'b0;
    end
  end

  // Held snapshot, stable while the request is high
  always_ff @(posedge clk) begin
    if (launch) begin
      snapshot <= registers;
      snapshot_load <= load_waiting;
    end
  end

  // The generation changes with each transfer that can move the working taps, so that an
  // adapted-tap copy taken before it is not reported as current.
  assign taps_may_move = load_waiting || (registers[ADAPT_BIT] != sent_adapt);

  always_ff @(posedge clk) begin
    if (reset) begin
      generation <= 1'b0;
      sent_adapt <= 1'b0;
    end
    else if (launch) begin
      generation <= generation ^ taps_may_move;
      sent_adapt <= registers[ADAPT_BIT];
    end
  end

  assign busy = pending || config_request || acknowledge_seen;

endmodule
