// ----------------------------------------------------------------
// dbe_test_mux.sv   Scan clock mux for one clock tree
// ----------------------------------------------------------------
module dbe_test_mux (
  input  logic clk_function,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out);

  logic test_mode_n;
  logic function_n;
  logic scan_n;

  assign test_mode_n = ~test_mode;

  // Inverting pair, so that both clock edges pass one rise and one fall
  NAND2x1_ASAP7_75t_L u_nand_function (
    .A (clk_function),
    .B (test_mode_n),
    .Y (function_n));

  NAND2x1_ASAP7_75t_L u_nand_scan (
    .A (clk_scan),
    .B (test_mode),
    .Y (scan_n));

  NAND2x1_ASAP7_75t_L u_nand_out (
    .A (function_n),
    .B (scan_n),
    .Y (clk_out));

endmodule
