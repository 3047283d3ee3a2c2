// ----------------------------------------------------------------
// dbe_decimator.sv   Sinc4 and half-band 8:1 decimator
// ----------------------------------------------------------------
module dbe_decimator (
  input  logic        clk,
  input  logic        rst,
  input  logic [59:0] x_samples,
  input  logic        x_valid,
  input  logic        out_phase,
  output logic [15:0] y_sample,
  output logic        y_valid);

  logic signed [22:0] u_sample;
  logic               u_valid;

  dbe_sinc4 u_sinc4 (
    .clk       (clk),
    .rst       (rst),
    .x_samples (x_samples),
    .x_valid   (x_valid),
    .u_sample  (u_sample),
    .u_valid   (u_valid));

  dbe_halfband u_halfband (
    .clk       (clk),
    .rst       (rst),
    .u_sample  (u_sample),
    .u_valid   (u_valid),
    .out_phase (out_phase),
    .y_sample  (y_sample),
    .y_valid   (y_valid));

endmodule
