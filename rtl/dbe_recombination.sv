// ----------------------------------------------------------------
// dbe_recombination.sv   Levels and transitions of the aligned codes
// ----------------------------------------------------------------
module dbe_recombination (
  input  logic        clk,
  input  logic [15:0] q_aligned,
  output logic [15:0] level_codes,
  output logic [19:0] code_steps);

  // The level is L = 2q - 15, so the register keeps q. The transition
  // t(n) = v(n) - v(n-1) = L(n) - L(n-3) = 2 * (q(n) - q(n-3)), so the
  // register keeps the 5-bit step q(n) - q(n-3) and v is never formed.
  logic [15:0] older_codes;
  logic [19:0] steps;

  // q(n-3) for k = 0..2 comes from the previous aligned cycle
  assign older_codes = {q_aligned[3:0], level_codes[15:4]};

  for (genvar k = 0; k < 4; k++) begin : g_step
    assign steps[5*k +: 5] = {1'b0, q_aligned[4*k +: 4]} - {1'b0, older_codes[4*k +: 4]};
  end

  always_ff @(posedge clk) begin
    level_codes <= q_aligned;
    code_steps  <= steps;
  end

endmodule
