// ----------------------------------------------------------------
// dbe_tx_bus.sv   Transmit bus, two register stages
// ----------------------------------------------------------------
module dbe_tx_bus (
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] tx_in_data,
  input  logic         tx_in_valid,
  output logic [255:0] tx_out_data,
  output logic         tx_out_valid);

  logic [255:0] north_data;
  logic         north_valid;
  logic [255:0] south_data;
  logic         south_valid;

  // North band, stage 1
  always_ff @(posedge clk) begin
    north_data <= tx_in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      north_valid <= 1'b0;
    end
    else begin
      north_valid <= tx_in_valid;
    end
  end

  // South band, stage 2
  always_ff @(posedge clk) begin
    south_data <= north_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      south_valid <= 1'b0;
    end
    else begin
      south_valid <= north_valid;
    end
  end

  assign tx_out_data = south_data;
  assign tx_out_valid = south_valid;

endmodule
