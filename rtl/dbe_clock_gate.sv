// ----------------------------------------------------------------
// dbe_clock_gate.sv   Channel clock gate
// ----------------------------------------------------------------
module dbe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk);

  ICGx4_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clk));

endmodule
