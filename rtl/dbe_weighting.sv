// ----------------------------------------------------------------
// dbe_weighting.sv   Transition times jitter code, four per cycle
// ----------------------------------------------------------------
module dbe_weighting (
  input  logic        clk,
  input  logic [19:0] code_steps,
  input  logic [23:0] jitter_codes,
  output logic [39:0] products);

  // p = t * j = 2 * step * j. The registers keep p / 2 (10-bit signed,
  // -480..480), because the low bit of p is always zero.
  logic        [19:0] steps_held;
  logic signed [9:0]  step [4];
  logic signed [9:0]  jitter [4];
  logic signed [9:0]  half_product [4];

  // First stage holds the steps while the jitter line delivers its codes
  always_ff @(posedge clk) begin
    steps_held <= code_steps;
  end

  // Second stage: 5 x 6 signed multiply
  for (genvar k = 0; k < 4; k++) begin : g_product
    assign step[k]         = 10'(signed'(steps_held[5*k +: 5]));
    assign jitter[k]       = 10'(signed'(jitter_codes[6*k +: 6]));
    assign half_product[k] = step[k] * jitter[k];

    always_ff @(posedge clk) begin
      products[10*k +: 10] <= half_product[k];
    end
  end

endmodule
