// ----------------------------------------------------------------
// dbe_west_band.sv   Modulator code capture register
// ----------------------------------------------------------------
module dbe_west_band (
  input  logic        clk,
  input  logic [63:0] mod_q,
  input  logic [95:0] mod_j,
  output logic [63:0] q_capture,
  output logic [95:0] j_capture);

  always_ff @(posedge clk) begin
    q_capture <= mod_q;
    j_capture <= mod_j;
  end

endmodule
