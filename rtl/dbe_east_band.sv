// ----------------------------------------------------------------
// dbe_east_band.sv   Sample output register
// ----------------------------------------------------------------
module dbe_east_band (
  input  logic        clk,
  input  logic        reset,
  input  logic        drain,
  input  logic [63:0] sample_data,
  input  logic [3:0]  sample_valid,
  output logic [63:0] smp_data,
  output logic [3:0]  smp_valid);

  always_ff @(posedge clk) begin
    smp_data <= sample_data;
  end

  // Cleared ahead of a core clock stop, so that a held high valid is never taken twice
  always_ff @(posedge clk) begin
    if (reset || drain) begin
      smp_valid <= 4'h0;
    end
    else begin
      smp_valid <= sample_valid;
    end
  end

endmodule
