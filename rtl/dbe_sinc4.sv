// ----------------------------------------------------------------
// dbe_sinc4.sv   Sinc4 4:1 decimator, polyphase form
// ----------------------------------------------------------------
module dbe_sinc4 (
  input  logic               clk,
  input  logic               rst,
  input  logic [59:0]        x_samples,
  input  logic               x_valid,
  output logic signed [22:0] u_sample,
  output logic               u_valid);

  typedef logic signed [22:0] sum_t;

  sum_t x0;
  sum_t x1;
  sum_t x2;
  sum_t x3;
  sum_t x3_times31;
  sum_t x1_times10;
  sum_t lane_sum;
  sum_t partial2_next;
  sum_t partial1_next;
  sum_t chain_next;

  sum_t last_x3;
  sum_t partial2;
  sum_t partial1;
  sum_t chain_sum;
  sum_t chain_delay;

  logic last_valid;
  logic partial2_valid;
  logic partial1_valid;
  logic chain_valid;
  logic delay_valid;

  // Input lanes, x0 oldest
  assign x0 = sum_t'(signed'(x_samples[14:0]));
  assign x1 = sum_t'(signed'(x_samples[29:15]));
  assign x2 = sum_t'(signed'(x_samples[44:30]));
  assign x3 = sum_t'(signed'(x_samples[59:45]));

  // Common subexpressions
  assign x3_times31 = (x3 <<< 5) - x3;
  assign x1_times10 = (x1 <<< 3) + (x1 <<< 1);
  assign lane_sum = x0 + x1 + x2;

  // Polyphase branches in transposed form: u(c) = P0(c) + P1(c-1) + P2(c-2) + x3(c-3)
  // P2 = 31 x3 + 20 x2 + 10 x1 + 4 x0, carried with x3 of the cycle before
  assign partial2_next = x3_times31 + (x2 <<< 4) + (x2 <<< 2) + x1_times10 + (x0 <<< 2) + last_x3;

  // P1 = 31 x3 + 40 x2 + 44 x1 + 40 x0
  assign partial1_next = x3_times31 + (lane_sum <<< 5) + (lane_sum <<< 3) + (x1 <<< 2) + partial2;

  // P0 = x3 + 4 x2 + 10 x1 + 20 x0
  assign chain_next = x3 + (x2 <<< 2) + x1_times10 + (x0 <<< 4) + (x0 <<< 2) + partial1;

  // Branch registers
  always_ff @(posedge clk) begin
    last_x3 <= x3;
    partial2 <= partial2_next;
    partial1 <= partial1_next;
    chain_sum <= chain_next;
  end

  // The sum is complete one stage after the input. Two plain stages place u(c) at its
  // edge in the channel pipeline.
  always_ff @(posedge clk) begin
    chain_delay <= chain_sum;
    u_sample <= chain_delay;
  end

  // Window of x(4c-9) to x(4c+3), four input cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      partial2_valid <= 1'b0;
      partial1_valid <= 1'b0;
      chain_valid <= 1'b0;
      delay_valid <= 1'b0;
      u_valid <= 1'b0;
    end
    else begin
      last_valid <= x_valid;
      partial2_valid <= x_valid && last_valid;
      partial1_valid <= x_valid && partial2_valid;
      chain_valid <= x_valid && partial1_valid;
      delay_valid <= chain_valid;
      u_valid <= delay_valid;
    end
  end

endmodule
