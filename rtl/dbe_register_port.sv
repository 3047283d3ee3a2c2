// ----------------------------------------------------------------
// dbe_register_port.sv   Register port and configuration transfers
// ----------------------------------------------------------------
module dbe_register_port #(
  parameter int ERR_TAPS = 3
) (
  input  logic                                clk,
  input  logic                                reset,

  // Register port
  input  logic                                cfg_req,
  input  logic                                cfg_we,
  input  logic [7:0]                          cfg_addr,
  input  logic [31:0]                         cfg_wdata,
  output logic                                cfg_ack,
  output logic [31:0]                         cfg_rdata,

  // Clock mux
  output logic                                rate_select,
  input  logic                                rate_a_on,
  input  logic                                rate_b_on,

  // Core
  input  logic                                core_reset,
  output logic                                slip_toggle,
  output logic [3:0]                          channel_enable,
  output logic [3:0]                          config_request,
  output logic [3:0][31+48*ERR_TAPS-1:0]      config_snapshot,
  output logic [3:0]                          config_load,
  output logic [3:0]                          config_generation,
  input  logic [3:0]                          config_acknowledge,
  input  logic [3:0]                          readback_request,
  input  logic [3:0][48*ERR_TAPS-1:0]         readback_taps,
  input  logic [3:0]                          readback_current,
  input  logic [3:0]                          readback_generation,
  output logic [3:0]                          readback_acknowledge);

  localparam int CONFIG_WIDTH = 31 + 48 * ERR_TAPS;
  localparam int TAP_BITS = 48 * ERR_TAPS;
  localparam logic [2:0] HOLD_OFF_CYCLES = 3'd4;

  logic                            access;
  logic                            acknowledge;
  logic [31:0]                     read_data;
  logic [31:0]                     read_hold;
  logic [11:0]                     status;
  logic [3:0]                      load_command;
  logic [3:0]                      channel_written;
  logic [3:0][CONFIG_WIDTH-1:0]    channel_config;
  logic [3:0][TAP_BITS-1:0]        adapted_taps;
  logic [3:0]                      load_waiting;
  logic [3:0]                      busy;
  logic [3:0]                      copy_stale;
  logic [3:0]                      copy_valid;
  logic [3:0]                      current;
  logic [1:0]                      rate_on_seen;
  logic                            core_reset_seen;
  logic [2:0]                      hold_off_count;
  logic                            hold_off;

  // ----------------------------------------------------------------
  // Transfer protocol
  // ----------------------------------------------------------------
  assign access = cfg_req && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      read_hold <= 32'd0;
    end
    else begin
      acknowledge <= access;
      read_hold <= (access && !cfg_we) ? read_data : 32'd0;
    end
  end

  assign cfg_ack = acknowledge;
  assign cfg_rdata = read_hold;

  dbe_register_file #(.ERR_TAPS(ERR_TAPS)) u_register_file (
    .clk             (clk),
    .reset           (reset),
    .access          (access),
    .write           (cfg_we),
    .address         (cfg_addr),
    .write_data      (cfg_wdata[11:0]),
    .read_data       (read_data),
    .status          (status),
    .adapted_taps    (adapted_taps),
    .copy_valid      (copy_valid),
    .rate_select     (rate_select),
    .channel_enable  (channel_enable),
    .slip_toggle     (slip_toggle),
    .load_command    (load_command),
    .channel_written (channel_written),
    .channel_config  (channel_config));

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------
  dbe_sync #(.WIDTH(2)) u_rate_sync (
    .clk      (clk),
    .data_in  ({rate_b_on, rate_a_on}),
    .data_out (rate_on_seen));

  dbe_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_reset),
    .data_out (core_reset_seen));

  assign status[0] = rate_on_seen[1];
  assign status[1] = rate_select ? !rate_on_seen[1] : !rate_on_seen[0];
  assign status[2] = core_reset_seen;
  assign status[3] = 1'b0;
  assign status[7:4] = busy | copy_stale;
  assign status[11:8] = current;

  // ----------------------------------------------------------------
  // Start after a reset
  // ----------------------------------------------------------------
  // The core clock restarts only after the clock mux leaves reset. The first snapshot waits a
  // few cycles more, so that the core has seen a request that the reset cut off fall first.
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_off_count <= 3'd0;
    end
    else if (hold_off) begin
      hold_off_count <= hold_off_count + 3'd1;
    end
  end

  assign hold_off = (hold_off_count != HOLD_OFF_CYCLES);

  // ----------------------------------------------------------------
  // Channel transfers
  // ----------------------------------------------------------------
  for (genvar c = 0; c < 4; c++) begin : g_channel
    dbe_config_sender #(.ERR_TAPS(ERR_TAPS)) u_sender (
      .clk                (clk),
      .reset              (reset),
      .hold_off           (hold_off),
      .core_in_reset      (core_reset_seen),
      .registers          (channel_config[c]),
      .written            (channel_written[c]),
      .load_command       (load_command[c]),
      .config_acknowledge (config_acknowledge[c]),
      .config_request     (config_request[c]),
      .snapshot           (config_snapshot[c]),
      .snapshot_load      (config_load[c]),
      .generation         (config_generation[c]),
      .load_waiting       (load_waiting[c]),
      .busy               (busy[c]));

    dbe_tap_receiver #(.ERR_TAPS(ERR_TAPS)) u_receiver (
      .clk                  (clk),
      .reset                (reset),
      .readback_request     (readback_request[c]),
      .readback_taps        (readback_taps[c]),
      .readback_current     (readback_current[c]),
      .readback_generation  (readback_generation[c]),
      .generation           (config_generation[c]),
      .load_waiting         (load_waiting[c]),
      .readback_acknowledge (readback_acknowledge[c]),
      .adapted_taps         (adapted_taps[c]),
      .copy_valid           (copy_valid[c]),
      .copy_stale           (copy_stale[c]),
      .current              (current[c]));
  end

endmodule
