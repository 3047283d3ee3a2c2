// ----------------------------------------------------------------
// dbe_halfband.sv   Half-band 2:1 decimator, rounded and saturated
// ----------------------------------------------------------------
module dbe_halfband (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [22:0] u_sample,
  input  logic               u_valid,
  input  logic               out_phase,
  output logic [15:0]        y_sample,
  output logic               y_valid);

  typedef logic signed [22:0] u_t;
  typedef logic signed [28:0] partial_t;
  typedef logic signed [31:0] acc_t;

  // Rounding offset for the 14-bit shift, added in the first stage
  localparam partial_t ROUNDING = 29'sd8192;

  u_t                 u_history [10];
  partial_t           pair_0_10;
  partial_t           pair_2_8;
  partial_t           partial_next;
  partial_t           partial_sum;
  acc_t               pair_4_6;
  acc_t               center;
  acc_t               acc_next;
  logic signed [17:0] rounded;
  logic               in_range;
  logic [15:0]        limited;
  logic [15:0]        limited_sample;

  logic [3:0]         valid_run;
  logic               window_valid;
  logic               partial_valid;
  logic               rounded_valid;
  logic               limited_valid;

  // u history, u_history[k] holds u(c-1-k) while u_sample holds u(c)
  always_ff @(posedge clk) begin
    u_history[0] <= u_sample;
    for (int k = 1; k < 10; k++) begin
      u_history[k] <= u_history[k - 1];
    end
  end

  // Stage 1: 3 (u(c) + u(c-10)) - 25 (u(c-2) + u(c-8)) + rounding
  assign pair_0_10 = partial_t'(u_sample) + partial_t'(u_history[9]);
  assign pair_2_8 = partial_t'(u_history[1]) + partial_t'(u_history[7]);
  assign partial_next = (pair_0_10 <<< 1) + pair_0_10 - (pair_2_8 <<< 4) - (pair_2_8 <<< 3) - pair_2_8 + ROUNDING;

  always_ff @(posedge clk) begin
    partial_sum <= partial_next;
  end

  // Stage 2: + 150 (u(c-4) + u(c-6)) + 256 u(c-5), taps one place further down the history
  assign pair_4_6 = acc_t'(u_history[4]) + acc_t'(u_history[6]);
  assign center = acc_t'(u_history[5]);
  assign acc_next = acc_t'(partial_sum) + (pair_4_6 <<< 7) + (pair_4_6 <<< 4) + (pair_4_6 <<< 2) + (pair_4_6 <<< 1) + (center <<< 8);

  always_ff @(posedge clk) begin
    rounded <= 18'(acc_next >>> 14);
  end

  // Stage 3: saturate to 16 bits
  assign in_range = (rounded[17] == rounded[16]) && (rounded[16] == rounded[15]);
  assign limited = in_range ? rounded[15:0] : {rounded[17], {15{!rounded[17]}}};

  always_ff @(posedge clk) begin
    limited_sample <= limited;
  end

  // Stage 4: output register
  always_ff @(posedge clk) begin
    y_sample <= limited_sample;
  end

  // Window of u(c-10) to u(c), valid since the start
  assign window_valid = u_valid && (valid_run == 4'd10);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_run <= 4'd0;
      partial_valid <= 1'b0;
      rounded_valid <= 1'b0;
      limited_valid <= 1'b0;
      y_valid <= 1'b0;
    end
    else begin
      if (!u_valid) begin
        valid_run <= 4'd0;
      end
      else if (valid_run != 4'd10) begin
        valid_run <= valid_run + 4'd1;
      end
      partial_valid <= window_valid;
      rounded_valid <= partial_valid;
      limited_valid <= rounded_valid;
      y_valid <= out_phase && limited_valid;
    end
  end

endmodule
