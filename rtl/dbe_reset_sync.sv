// ----------------------------------------------------------------
// dbe_reset_sync.sv   Reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------
module dbe_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end
    else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Held inactive in scan test, so that no reset path joins a functional clock to clk_scan
  assign reset = ~sync_stage2 & ~test_mode;

endmodule
