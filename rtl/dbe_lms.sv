// ----------------------------------------------------------------
// dbe_lms.sv   Working taps and their sign-sign LMS update
// ----------------------------------------------------------------
module dbe_lms #(
  parameter int ERR_TAPS = 3) (
  input  logic                   clk,
  input  logic                   adapt,
  input  logic                   tap_load,
  input  logic [ERR_TAPS*48-1:0] tap_prog,
  input  logic [15:0]            y_sample,
  input  logic                   y_valid,
  input  logic [ERR_TAPS+2:0]    product_negative,
  input  logic [ERR_TAPS+2:0]    product_nonzero,
  input  logic                   products_valid,
  output logic [ERR_TAPS*48-1:0] taps);

  // Window entry i holds the sign of p(n0 - ERR_TAPS + 1 + i)
  logic                update;
  logic [ERR_TAPS+2:0] raise;
  logic [ERR_TAPS+2:0] lower;

  assign update = adapt && y_valid && products_valid && (y_sample != 16'd0);

  for (genvar i = 0; i < ERR_TAPS + 3; i++) begin : g_direction
    assign raise[i] = update && product_nonzero[i] && (product_negative[i] == y_sample[15]);
    assign lower[i] = update && product_nonzero[i] && (product_negative[i] != y_sample[15]);
  end

  // ----------------------------------------------------------------
  // Taps w[f][k] at [12 * (4k + f) +: 12]
  // ----------------------------------------------------------------
  for (genvar k = 0; k < ERR_TAPS; k++) begin : g_tap
    for (genvar f = 0; f < 4; f++) begin : g_phase
      localparam int INDEX = f - k + ERR_TAPS - 1;
      localparam int SLOT  = 4 * k + f;

      logic [11:0] tap;
      logic        step_up;
      logic        step_down;

      assign step_up   = raise[INDEX] && (tap != 12'h7FF);
      assign step_down = lower[INDEX] && (tap != 12'h800);

      // A load in the cycle of an update wins
      always_ff @(posedge clk) begin
        if (tap_load) begin
          tap <= tap_prog[12*SLOT +: 12];
        end else if (step_up || step_down) begin
          tap <= tap + {{11{step_down}}, 1'b1};
        end
      end

      assign taps[12*SLOT +: 12] = tap;
    end
  end

endmodule
