// ----------------------------------------------------------------
// dbe_sync.sv   Two-flop synchronizer
// ----------------------------------------------------------------
module dbe_sync #(
  parameter int WIDTH        = 1,
  parameter bit FALLING_EDGE = 1'b0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  generate
    if (FALLING_EDGE) begin : g_falling
      always_ff @(negedge clk) begin
        sync_stage1 <= data_in;
        sync_stage2 <= sync_stage1;
      end
    end
    else begin : g_rising
      always_ff @(posedge clk) begin
        sync_stage1 <= data_in;
        sync_stage2 <= sync_stage1;
      end
    end
  endgenerate

  assign data_out = sync_stage2;

endmodule
