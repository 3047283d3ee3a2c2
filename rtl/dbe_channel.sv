// ----------------------------------------------------------------
// dbe_channel.sv   Receive channel: estimator, decimator, output delay
// ----------------------------------------------------------------
module dbe_channel #(
  parameter int ERR_TAPS = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [15:0]             q_codes,
  input  logic [23:0]             j_codes,
  input  logic                    out_phase,
  input  logic [6:0]              qdelay,
  input  logic [6:0]              jdelay,
  input  logic [9:0]              odelay,
  input  logic [5:0]              pdelay,
  input  logic                    adapt,
  input  logic                    tap_load,
  input  logic [ERR_TAPS*48-1:0]  tap_prog,
  output logic [ERR_TAPS*48-1:0]  tap_work,
  output logic [15:0]             smp,
  output logic                    smp_valid);

  logic [59:0] x_samples;
  logic        x_valid;
  logic [15:0] y_sample;
  logic        y_valid;

  // Correction and LMS, fed back with the decimated samples
  dbe_estimator #(
    .ERR_TAPS (ERR_TAPS)
  ) u_estimator (
    .clk       (clk),
    .rst       (rst),
    .q_codes   (q_codes),
    .j_codes   (j_codes),
    .qdelay    (qdelay),
    .jdelay    (jdelay),
    .pdelay    (pdelay),
    .adapt     (adapt),
    .tap_load  (tap_load),
    .tap_prog  (tap_prog),
    .tap_work  (tap_work),
    .x_samples (x_samples),
    .x_valid   (x_valid),
    .y_sample  (y_sample),
    .y_valid   (y_valid));

  // 8:1 decimation
  dbe_decimator u_decimator (
    .clk       (clk),
    .rst       (rst),
    .x_samples (x_samples),
    .x_valid   (x_valid),
    .out_phase (out_phase),
    .y_sample  (y_sample),
    .y_valid   (y_valid));

  // Output alignment
  dbe_output_delay u_output_delay (
    .clk       (clk),
    .rst       (rst),
    .y_sample  (y_sample),
    .y_valid   (y_valid),
    .odelay    (odelay),
    .smp       (smp),
    .smp_valid (smp_valid));

endmodule
