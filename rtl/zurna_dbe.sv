// ----------------------------------------------------------------
// zurna_dbe.sv   Four-channel jitter-corrected receive back end
// ----------------------------------------------------------------
module zurna_dbe #(
  parameter int ERR_TAPS = 3
) (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         clk_tx,
  input  logic         clk_cfg,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_tx_n,
  input  logic         rst_cfg_n,
  input  logic [63:0]  mod_q,
  input  logic [95:0]  mod_j,
  output logic [63:0]  smp_data,
  output logic [3:0]   smp_valid,
  input  logic [255:0] tx_in_data,
  input  logic         tx_in_valid,
  output logic [255:0] tx_out_data,
  output logic         tx_out_valid,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out);

  localparam int CONFIG_WIDTH = 31 + 48 * ERR_TAPS;
  localparam int TAP_BITS = 48 * ERR_TAPS;

  // Clocks and resets
  logic clk_core;
  logic clk_tx_tree;
  logic clk_cfg_tree;
  logic core_reset;
  logic cfg_reset;
  logic tx_reset;
  logic rate_select;
  logic rate_a_on;
  logic rate_b_on;
  logic drain_a;
  logic drain_b;
  logic drain_a_seen;
  logic drain_b_seen;
  logic core_drain;

  // Register port to core
  logic                            slip_toggle;
  logic [3:0]                      channel_enable;
  logic [3:0]                      config_request;
  logic [3:0][CONFIG_WIDTH-1:0]    config_snapshot;
  logic [3:0]                      config_load;
  logic [3:0]                      config_generation;
  logic [3:0]                      config_acknowledge;
  logic [3:0]                      readback_request;
  logic [3:0][TAP_BITS-1:0]        readback_taps;
  logic [3:0]                      readback_current;
  logic [3:0]                      readback_generation;
  logic [3:0]                      readback_acknowledge;

  // Core pipeline
  logic [63:0]                     q_capture;
  logic [95:0]                     j_capture;
  logic [63:0]                     q_transport;
  logic [95:0]                     j_transport;
  logic                            slip_seen;
  logic                            slip_last;
  logic                            slip_pending;
  logic                            out_phase;
  logic [3:0]                      channel_clk;
  logic [3:0]                      channel_reset;
  logic [3:0]                      gate_enable;
  logic [3:0]                      running;
  logic [3:0][6:0]                 qdelay;
  logic [3:0][6:0]                 jdelay;
  logic [3:0][9:0]                 odelay;
  logic [3:0][5:0]                 pdelay;
  logic [3:0]                      adapt;
  logic [3:0]                      tap_load;
  logic [3:0][TAP_BITS-1:0]        tap_prog;
  logic [3:0][TAP_BITS-1:0]        tap_work;
  logic [3:0][15:0]                sample;
  logic [3:0]                      sample_valid;
  logic [63:0]                     east_data;
  logic [3:0]                      east_valid;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  dbe_clock_mux u_clock_mux (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .clk_scan      (clk_scan),
    .test_mode     (test_mode),
    .reset_n_async (rst_cfg_n),
    .rate_select   (rate_select),
    .clk_core      (clk_core),
    .rate_a_on     (rate_a_on),
    .rate_b_on     (rate_b_on),
    .drain_a       (drain_a),
    .drain_b       (drain_b));

  // Each drain flag crosses through its own synchronizer. An OR ahead of them would put two
  // foreign signals into one first stage.
  dbe_sync #(.WIDTH(1)) u_drain_sync_a (
    .clk      (clk_core),
    .data_in  (drain_a),
    .data_out (drain_a_seen));

  dbe_sync #(.WIDTH(1)) u_drain_sync_b (
    .clk      (clk_core),
    .data_in  (drain_b),
    .data_out (drain_b_seen));

  assign core_drain = drain_a_seen | drain_b_seen;

  dbe_test_mux u_tx_test_mux (
    .clk_function (clk_tx),
    .clk_scan     (clk_scan),
    .test_mode    (test_mode),
    .clk_out      (clk_tx_tree));

  dbe_test_mux u_cfg_test_mux (
    .clk_function (clk_cfg),
    .clk_scan     (clk_scan),
    .test_mode    (test_mode),
    .clk_out      (clk_cfg_tree));

  // ----------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------
  dbe_reset_sync u_reset_core (
    .clk           (clk_core),
    .reset_n_async (rst_core_n),
    .test_mode     (test_mode),
    .reset         (core_reset));

  dbe_reset_sync u_reset_cfg (
    .clk           (clk_cfg_tree),
    .reset_n_async (rst_cfg_n),
    .test_mode     (test_mode),
    .reset         (cfg_reset));

  dbe_reset_sync u_reset_tx (
    .clk           (clk_tx_tree),
    .reset_n_async (rst_tx_n),
    .test_mode     (test_mode),
    .reset         (tx_reset));

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------
  dbe_register_port #(.ERR_TAPS(ERR_TAPS)) u_regs (
    .clk                  (clk_cfg_tree),
    .reset                (cfg_reset),
    .cfg_req              (cfg_req),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .rate_select          (rate_select),
    .rate_a_on            (rate_a_on),
    .rate_b_on            (rate_b_on),
    .core_reset           (core_reset),
    .slip_toggle          (slip_toggle),
    .channel_enable       (channel_enable),
    .config_request       (config_request),
    .config_snapshot      (config_snapshot),
    .config_load          (config_load),
    .config_generation    (config_generation),
    .config_acknowledge   (config_acknowledge),
    .readback_request     (readback_request),
    .readback_taps        (readback_taps),
    .readback_current     (readback_current),
    .readback_generation  (readback_generation),
    .readback_acknowledge (readback_acknowledge));

  // ----------------------------------------------------------------
  // West capture and transport
  // ----------------------------------------------------------------
  dbe_west_band u_west (
    .clk       (clk_core),
    .mod_q     (mod_q),
    .mod_j     (mod_j),
    .q_capture (q_capture),
    .j_capture (j_capture));

  always_ff @(posedge clk_core) begin
    q_transport <= q_capture;
    j_transport <= j_capture;
  end

  // ----------------------------------------------------------------
  // Decimation phase
  // ----------------------------------------------------------------
  dbe_sync #(.WIDTH(1)) u_slip_sync (
    .clk      (clk_core),
    .data_in  (slip_toggle),
    .data_out (slip_seen));

  always_ff @(posedge clk_core) begin
    slip_last <= slip_seen;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      slip_pending <= 1'b0;
    end
    else if (slip_seen != slip_last) begin
      slip_pending <= 1'b1;
    end
    else if (!out_phase) begin
      slip_pending <= 1'b0;
    end
  end

  // A slip holds the phase low for one more cycle, so that the next output cycle comes one cycle
  // later. Holding it high instead would give two samples in consecutive cycles.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      out_phase <= 1'b0;
    end
    else if (slip_pending && !out_phase) begin
      out_phase <= 1'b0;
    end
    else begin
      out_phase <= ~out_phase;
    end
  end

  // ----------------------------------------------------------------
  // Channels
  // ----------------------------------------------------------------
  // Channel 0
  dbe_channel_ctrl #(.ERR_TAPS(ERR_TAPS)) u_ctrl0 (
    .clk                  (clk_core),
    .reset                (core_reset),
    .config_request       (config_request[0]),
    .config_snapshot      (config_snapshot[0]),
    .config_load          (config_load[0]),
    .config_generation    (config_generation[0]),
    .config_acknowledge   (config_acknowledge[0]),
    .channel_enable       (channel_enable[0]),
    .readback_request     (readback_request[0]),
    .readback_taps        (readback_taps[0]),
    .readback_current     (readback_current[0]),
    .readback_generation  (readback_generation[0]),
    .readback_acknowledge (readback_acknowledge[0]),
    .channel_reset        (channel_reset[0]),
    .gate_enable          (gate_enable[0]),
    .running              (running[0]),
    .qdelay               (qdelay[0]),
    .jdelay               (jdelay[0]),
    .odelay               (odelay[0]),
    .pdelay               (pdelay[0]),
    .adapt                (adapt[0]),
    .tap_load             (tap_load[0]),
    .tap_prog             (tap_prog[0]),
    .tap_work             (tap_work[0]));

  dbe_clock_gate u_gate0 (
    .clk       (clk_core),
    .enable    (gate_enable[0]),
    .test_mode (test_mode),
    .gated_clk (channel_clk[0]));

  dbe_channel #(.ERR_TAPS(ERR_TAPS)) u_ch0 (
    .clk       (channel_clk[0]),
    .rst       (channel_reset[0]),
    .q_codes   (q_transport[15:0]),
    .j_codes   (j_transport[23:0]),
    .out_phase (out_phase),
    .qdelay    (qdelay[0]),
    .jdelay    (jdelay[0]),
    .odelay    (odelay[0]),
    .pdelay    (pdelay[0]),
    .adapt     (adapt[0]),
    .tap_load  (tap_load[0]),
    .tap_prog  (tap_prog[0]),
    .tap_work  (tap_work[0]),
    .smp       (sample[0]),
    .smp_valid (sample_valid[0]));

  // Channel 1
  dbe_channel_ctrl #(.ERR_TAPS(ERR_TAPS)) u_ctrl1 (
    .clk                  (clk_core),
    .reset                (core_reset),
    .config_request       (config_request[1]),
    .config_snapshot      (config_snapshot[1]),
    .config_load          (config_load[1]),
    .config_generation    (config_generation[1]),
    .config_acknowledge   (config_acknowledge[1]),
    .channel_enable       (channel_enable[1]),
    .readback_request     (readback_request[1]),
    .readback_taps        (readback_taps[1]),
    .readback_current     (readback_current[1]),
    .readback_generation  (readback_generation[1]),
    .readback_acknowledge (readback_acknowledge[1]),
    .channel_reset        (channel_reset[1]),
    .gate_enable          (gate_enable[1]),
    .running              (running[1]),
    .qdelay               (qdelay[1]),
    .jdelay               (jdelay[1]),
    .odelay               (odelay[1]),
    .pdelay               (pdelay[1]),
    .adapt                (adapt[1]),
    .tap_load             (tap_load[1]),
    .tap_prog             (tap_prog[1]),
    .tap_work             (tap_work[1]));

  dbe_clock_gate u_gate1 (
    .clk       (clk_core),
    .enable    (gate_enable[1]),
    .test_mode (test_mode),
    .gated_clk (channel_clk[1]));

  dbe_channel #(.ERR_TAPS(ERR_TAPS)) u_ch1 (
    .clk       (channel_clk[1]),
    .rst       (channel_reset[1]),
    .q_codes   (q_transport[31:16]),
    .j_codes   (j_transport[47:24]),
    .out_phase (out_phase),
    .qdelay    (qdelay[1]),
    .jdelay    (jdelay[1]),
    .odelay    (odelay[1]),
    .pdelay    (pdelay[1]),
    .adapt     (adapt[1]),
    .tap_load  (tap_load[1]),
    .tap_prog  (tap_prog[1]),
    .tap_work  (tap_work[1]),
    .smp       (sample[1]),
    .smp_valid (sample_valid[1]));

  // Channel 2
  dbe_channel_ctrl #(.ERR_TAPS(ERR_TAPS)) u_ctrl2 (
    .clk                  (clk_core),
    .reset                (core_reset),
    .config_request       (config_request[2]),
    .config_snapshot      (config_snapshot[2]),
    .config_load          (config_load[2]),
    .config_generation    (config_generation[2]),
    .config_acknowledge   (config_acknowledge[2]),
    .channel_enable       (channel_enable[2]),
    .readback_request     (readback_request[2]),
    .readback_taps        (readback_taps[2]),
    .readback_current     (readback_current[2]),
    .readback_generation  (readback_generation[2]),
    .readback_acknowledge (readback_acknowledge[2]),
    .channel_reset        (channel_reset[2]),
    .gate_enable          (gate_enable[2]),
    .running              (running[2]),
    .qdelay               (qdelay[2]),
    .jdelay               (jdelay[2]),
    .odelay               (odelay[2]),
    .pdelay               (pdelay[2]),
    .adapt                (adapt[2]),
    .tap_load             (tap_load[2]),
    .tap_prog             (tap_prog[2]),
    .tap_work             (tap_work[2]));

  dbe_clock_gate u_gate2 (
    .clk       (clk_core),
    .enable    (gate_enable[2]),
    .test_mode (test_mode),
    .gated_clk (channel_clk[2]));

  dbe_channel #(.ERR_TAPS(ERR_TAPS)) u_ch2 (
    .clk       (channel_clk[2]),
    .rst       (channel_reset[2]),
    .q_codes   (q_transport[47:32]),
    .j_codes   (j_transport[71:48]),
    .out_phase (out_phase),
    .qdelay    (qdelay[2]),
    .jdelay    (jdelay[2]),
    .odelay    (odelay[2]),
    .pdelay    (pdelay[2]),
    .adapt     (adapt[2]),
    .tap_load  (tap_load[2]),
    .tap_prog  (tap_prog[2]),
    .tap_work  (tap_work[2]),
    .smp       (sample[2]),
    .smp_valid (sample_valid[2]));

  // Channel 3
  dbe_channel_ctrl #(.ERR_TAPS(ERR_TAPS)) u_ctrl3 (
    .clk                  (clk_core),
    .reset                (core_reset),
    .config_request       (config_request[3]),
    .config_snapshot      (config_snapshot[3]),
    .config_load          (config_load[3]),
    .config_generation    (config_generation[3]),
    .config_acknowledge   (config_acknowledge[3]),
    .channel_enable       (channel_enable[3]),
    .readback_request     (readback_request[3]),
    .readback_taps        (readback_taps[3]),
    .readback_current     (readback_current[3]),
    .readback_generation  (readback_generation[3]),
    .readback_acknowledge (readback_acknowledge[3]),
    .channel_reset        (channel_reset[3]),
    .gate_enable          (gate_enable[3]),
    .running              (running[3]),
    .qdelay               (qdelay[3]),
    .jdelay               (jdelay[3]),
    .odelay               (odelay[3]),
    .pdelay               (pdelay[3]),
    .adapt                (adapt[3]),
    .tap_load             (tap_load[3]),
    .tap_prog             (tap_prog[3]),
    .tap_work             (tap_work[3]));

  dbe_clock_gate u_gate3 (
    .clk       (clk_core),
    .enable    (gate_enable[3]),
    .test_mode (test_mode),
    .gated_clk (channel_clk[3]));

  dbe_channel #(.ERR_TAPS(ERR_TAPS)) u_ch3 (
    .clk       (channel_clk[3]),
    .rst       (channel_reset[3]),
    .q_codes   (q_transport[63:48]),
    .j_codes   (j_transport[95:72]),
    .out_phase (out_phase),
    .qdelay    (qdelay[3]),
    .jdelay    (jdelay[3]),
    .odelay    (odelay[3]),
    .pdelay    (pdelay[3]),
    .adapt     (adapt[3]),
    .tap_load  (tap_load[3]),
    .tap_prog  (tap_prog[3]),
    .tap_work  (tap_work[3]),
    .smp       (sample[3]),
    .smp_valid (sample_valid[3]));

  // ----------------------------------------------------------------
  // East transport and output
  // ----------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    east_data <= sample;
    east_valid <= sample_valid & running;
  end

  dbe_east_band u_east (
    .clk          (clk_core),
    .reset        (core_reset),
    .drain        (core_drain),
    .sample_data  (east_data),
    .sample_valid (east_valid),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid));

  // ----------------------------------------------------------------
  // Transmit bus
  // ----------------------------------------------------------------
  dbe_tx_bus u_tx (
    .clk          (clk_tx_tree),
    .reset        (tx_reset),
    .tx_in_data   (tx_in_data),
    .tx_in_valid  (tx_in_valid),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid));

  // Chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
