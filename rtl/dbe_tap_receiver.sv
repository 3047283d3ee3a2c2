// ----------------------------------------------------------------
// dbe_tap_receiver.sv   Adapted-tap copy from the core
// ----------------------------------------------------------------
module dbe_tap_receiver #(
  parameter int ERR_TAPS = 3
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      readback_request,
  input  logic [48*ERR_TAPS-1:0]    readback_taps,
  input  logic                      readback_current,
  input  logic                      readback_generation,
  input  logic                      generation,
  input  logic                      load_waiting,
  output logic                      readback_acknowledge,
  output logic [48*ERR_TAPS-1:0]    adapted_taps,
  output logic                      copy_valid,
  output logic                      copy_stale,
  output logic                      current);

  logic request_seen;
  logic take;
  logic copy_current;
  logic copy_generation;

  dbe_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .data_in  (readback_request),
    .data_out (request_seen));

  assign take = request_seen && !readback_acknowledge;

  // Four-phase acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      readback_acknowledge <= 1'b0;
      copy_valid <= 1'b0;
      copy_current <= 1'b0;
      copy_generation <= 1'b0;
    end
    else if (take) begin
      readback_acknowledge <= 1'b1;
      copy_valid <= 1'b1;
      copy_current <= readback_current;
      copy_generation <= readback_generation;
    end
    else if (!request_seen) begin
      readback_acknowledge <= 1'b0;
    end
  end

  // Last received copy. It has no reset, since copy_valid makes ATAP read 0 until a copy arrives.
  always_ff @(posedge clk) begin
    if (take) begin
      adapted_taps <= readback_taps;
    end
  end

  // A copy taken before the core applied the last transfer that can move the taps is stale
  assign copy_stale = (copy_generation != generation);
  assign current = copy_current && !copy_stale && !load_waiting;

endmodule
