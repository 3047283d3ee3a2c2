// ----------------------------------------------------------------
// dbe_channel_ctrl.sv   Core-side channel configuration and control
// ----------------------------------------------------------------
module dbe_channel_ctrl #(
  parameter int ERR_TAPS = 3
) (
  input  logic                         clk,
  input  logic                         reset,

  // Configuration transfer
  input  logic                         config_request,
  input  logic [31+48*ERR_TAPS-1:0]    config_snapshot,
  input  logic                         config_load,
  input  logic                         config_generation,
  output logic                         config_acknowledge,
  input  logic                         channel_enable,

  // Adapted-tap transfer
  output logic                         readback_request,
  output logic [48*ERR_TAPS-1:0]       readback_taps,
  output logic                         readback_current,
  output logic                         readback_generation,
  input  logic                         readback_acknowledge,

  // Channel
  output logic                         channel_reset,
  output logic                         gate_enable,
  output logic                         running,
  output logic [6:0]                   qdelay,
  output logic [6:0]                   jdelay,
  output logic [9:0]                   odelay,
  output logic [5:0]                   pdelay,
  output logic                         adapt,
  output logic                         tap_load,
  output logic [48*ERR_TAPS-1:0]       tap_prog,
  input  logic [48*ERR_TAPS-1:0]       tap_work);

  localparam logic [3:0] START_CYCLES = 4'd8;
  localparam logic [3:0] QUIET_CYCLES = 4'd15;

  logic       request_seen;
  logic       accept;
  logic       delay_change;
  logic       enabled;
  logic       enabled_last;
  logic       start;
  logic       configured;
  logic       configured_next;
  logic [3:0] start_count;
  logic [3:0] start_count_next;
  logic       hold_reset_next;
  logic       load_pending;
  logic       tap_load_next;
  logic       generation;
  logic       applied_generation;
  logic       readback_ack_seen;
  logic       capture;
  logic [3:0] quiet_count;

  // ----------------------------------------------------------------
  // Configuration copy
  // ----------------------------------------------------------------
  dbe_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .data_in  (config_request),
    .data_out (request_seen));

  assign accept = request_seen && !config_acknowledge && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
    end
    else if (accept) begin
      config_acknowledge <= 1'b1;
    end
    else if (!request_seen) begin
      config_acknowledge <= 1'b0;
    end
  end

  assign delay_change = (config_snapshot[6:0] != qdelay)
                     || (config_snapshot[13:7] != jdelay)
                     || (config_snapshot[23:14] != odelay);

  always_ff @(posedge clk) begin
    if (reset) begin
      qdelay <= 7'd0;
      jdelay <= 7'd0;
      odelay <= 10'd0;
      pdelay <= 6'd16;
      adapt <= 1'b0;
      generation <= 1'b0;
    end
    else if (accept) begin
      qdelay <= config_snapshot[6:0];
      jdelay <= config_snapshot[13:7];
      odelay <= config_snapshot[23:14];
      pdelay <= config_snapshot[29:24];
      adapt <= config_snapshot[30];
      generation <= config_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tap_prog <= config_snapshot[31 +: 48*ERR_TAPS];
    end
  end

  // ----------------------------------------------------------------
  // Channel start, reset and tap load
  // ----------------------------------------------------------------
  dbe_sync #(.WIDTH(1)) u_enable_sync (
    .clk      (clk),
    .data_in  (channel_enable),
    .data_out (enabled));

  always_ff @(posedge clk) begin
    enabled_last <= enabled;
  end

  assign start = (accept && (!configured || delay_change)) || (enabled && !enabled_last);

  always_comb begin
    if (reset) begin
      start_count_next = 4'd0;
    end
    else if (start) begin
      start_count_next = START_CYCLES;
    end
    else if (start_count != 4'd0) begin
      start_count_next = start_count - 4'd1;
    end
    else begin
      start_count_next = 4'd0;
    end
  end

  assign configured_next = !reset && (configured || accept);
  assign hold_reset_next = reset || !configured_next || (start_count_next != 4'd0);

  // The load follows the start, so that it lands on an edge outside the channel reset
  assign tap_load_next = load_pending && !hold_reset_next;

  always_ff @(posedge clk) begin
    start_count <= start_count_next;
    configured <= configured_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= 1'b0;
    end
    else begin
      load_pending <= (accept && (config_load || !configured)) || (load_pending && !tap_load_next);
    end
  end

  // The gate opens together with the reset or load it must pass, one edge ahead of the channel
  always_ff @(posedge clk) begin
    channel_reset <= hold_reset_next;
    tap_load <= tap_load_next;
    gate_enable <= hold_reset_next || tap_load_next || enabled;
    running <= enabled && !hold_reset_next;
  end

  // ----------------------------------------------------------------
  // Adapted-tap copy
  // ----------------------------------------------------------------
  dbe_sync #(.WIDTH(1)) u_readback_sync (
    .clk      (clk),
    .data_in  (readback_acknowledge),
    .data_out (readback_ack_seen));

  assign capture = !readback_request && !readback_ack_seen && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      readback_request <= 1'b0;
    end
    else if (capture) begin
      readback_request <= 1'b1;
    end
    else if (readback_ack_seen) begin
      readback_request <= 1'b0;
    end
  end

  // A copy counts as current once the working taps have been still for a while: no adaptation,
  // no load waiting, and time for updates already in the channel's pipeline to land.
  always_ff @(posedge clk) begin
    if (reset || adapt || load_pending || tap_load || !configured) begin
      quiet_count <= QUIET_CYCLES;
    end
    else if (quiet_count != 4'd0) begin
      quiet_count <= quiet_count - 4'd1;
    end
  end

  // The generation of the last transfer whose tap load has reached the channel
  always_ff @(posedge clk) begin
    if (reset) begin
      applied_generation <= 1'b0;
    end
    else if (!load_pending && !tap_load) begin
      applied_generation <= generation;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      readback_taps <= tap_work;
      readback_current <= (quiet_count == 4'd0);
      readback_generation <= applied_generation;
    end
  end

endmodule
