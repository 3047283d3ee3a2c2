// ----------------------------------------------------------------
// dbe_clock_mux.sv   Glitch-free clock mux with folded test branch
// ----------------------------------------------------------------
module dbe_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic reset_n_async,
  input  logic rate_select,
  output logic clk_core,
  output logic rate_a_on,
  output logic rate_b_on,
  output logic drain_a,
  output logic drain_b);

  // Core edges passed after a drain flag rises: two through the core synchronizer, one into the
  // output register, one for a late first stage and one of margin.
  localparam int DRAIN_EDGES = 5;

  logic test_mode_n;
  logic clk_flop_a;
  logic clk_flop_b;

  logic reset_n_a;
  logic reset_a;
  logic select_b_seen_a;
  logic token_b_seen_a;
  logic owner_a;
  logic stop_a;
  logic token_a;
  logic enable_a;
  logic [DRAIN_EDGES-2:0] drain_delay_a;

  logic reset_n_b;
  logic reset_b;
  logic select_b_seen_b;
  logic token_a_seen_b;
  logic owner_b;
  logic stop_b;
  logic token_b;
  logic enable_b;
  logic [DRAIN_EDGES-2:0] drain_delay_b;

  logic branch_a_n;
  logic branch_b_n;
  logic branch_scan_n;
  logic mux_out;

  assign test_mode_n = ~test_mode;

  // ----------------------------------------------------------------
  // Clock pins
  // ----------------------------------------------------------------
  // Each clock pin drives its branch gate and one buffer for the branch's own flops, no more. A
  // heavier pin net gives the clock edges unequal delays and a slow edge at u_nand_a.
  BUFx12f_ASAP7_75t_L u_buf_flop_a (
    .A (clk_a),
    .Y (clk_flop_a));

  BUFx12f_ASAP7_75t_L u_buf_flop_b (
    .A (clk_b),
    .Y (clk_flop_b));

  // ----------------------------------------------------------------
  // Branch A, falling edge of clk_a
  // ----------------------------------------------------------------
  dbe_sync #(.WIDTH(1), .FALLING_EDGE(1'b1)) u_reset_sync_a (
    .clk      (clk_flop_a),
    .data_in  (reset_n_async),
    .data_out (reset_n_a));

  dbe_sync #(.WIDTH(1), .FALLING_EDGE(1'b1)) u_select_sync_a (
    .clk      (clk_flop_a),
    .data_in  (rate_select),
    .data_out (select_b_seen_a));

  dbe_sync #(.WIDTH(1), .FALLING_EDGE(1'b1)) u_token_sync_a (
    .clk      (clk_flop_a),
    .data_in  (token_b),
    .data_out (token_b_seen_a));

  assign reset_a = ~reset_n_a & ~test_mode;
  assign owner_a = (token_a == token_b_seen_a);
  assign stop_a  = reset_a | ~owner_a | select_b_seen_a;

  // Before a stop the enable stays on until drain_a has passed the core synchronizer and cleared
  // smp_valid at the output register. In reset the delay fills whether the enable is on or off,
  // so that an enable of unknown start value is cleared as well.
  always_ff @(negedge clk_flop_a) begin
    if (stop_a && (enable_a || reset_a)) begin
      drain_a       <= 1'b1;
      drain_delay_a <= {drain_delay_a[DRAIN_EDGES-3:0], drain_a};
    end
    else begin
      drain_a       <= 1'b0;
      drain_delay_a <= '0;
    end
  end

  // The reset is synchronous on purpose: an enable cleared asynchronously could cut a clock pulse.
  // The token changes only with the enable off, so that a reset cannot hand it over mid-drain.
  // Branch A takes the token in reset, branch B gives it up.
  always_ff @(negedge clk_flop_a) begin
    if (enable_a) begin
      enable_a <= ~(stop_a & drain_delay_a[DRAIN_EDGES-2]);
    end
    else begin
      enable_a <= owner_a & ~select_b_seen_a & ~reset_a;
      if (reset_a) begin
        token_a <= 1'b0;
      end
      else if (owner_a && select_b_seen_a) begin
        token_a <= ~token_a;
      end
    end
  end

  // ----------------------------------------------------------------
  // Branch B, falling edge of clk_b
  // ----------------------------------------------------------------
  dbe_sync #(.WIDTH(1), .FALLING_EDGE(1'b1)) u_reset_sync_b (
    .clk      (clk_flop_b),
    .data_in  (reset_n_async),
    .data_out (reset_n_b));

  dbe_sync #(.WIDTH(1), .FALLING_EDGE(1'b1)) u_select_sync_b (
    .clk      (clk_flop_b),
    .data_in  (rate_select),
    .data_out (select_b_seen_b));

  dbe_sync #(.WIDTH(1), .FALLING_EDGE(1'b1)) u_token_sync_b (
    .clk      (clk_flop_b),
    .data_in  (token_a),
    .data_out (token_a_seen_b));

  assign reset_b = ~reset_n_b & ~test_mode;
  assign owner_b = (token_b != token_a_seen_b);
  assign stop_b  = reset_b | ~owner_b | ~select_b_seen_b;

  always_ff @(negedge clk_flop_b) begin
    if (stop_b && (enable_b || reset_b)) begin
      drain_b       <= 1'b1;
      drain_delay_b <= {drain_delay_b[DRAIN_EDGES-3:0], drain_b};
    end
    else begin
      drain_b       <= 1'b0;
      drain_delay_b <= '0;
    end
  end

  always_ff @(negedge clk_flop_b) begin
    if (enable_b) begin
      enable_b <= ~(stop_b & drain_delay_b[DRAIN_EDGES-2]);
    end
    else begin
      enable_b <= owner_b & select_b_seen_b & ~reset_b;
      if (reset_b) begin
        token_b <= token_a_seen_b;
      end
      else if (owner_b && !select_b_seen_b) begin
        token_b <= ~token_b;
      end
    end
  end

  // ----------------------------------------------------------------
  // Branch gates and output
  // ----------------------------------------------------------------
  // u_nand_a and u_nand_b are weak NAND3xp33 cells, which fall about 1.4 ps slower than they
  // rise at SS. u_buf_out, an SLVT BUFx2, rises about 2 ps faster than it falls and gives that
  // back, so that the rise and fall delays from the clk_a pin to the tree root agree within
  // 0.5 ps at SS, TT and FF. The balance rests on the load of u_nand_out, so u_nand_out drives
  // u_buf_out alone and the tree root hangs on u_buf_out.
  NAND3xp33_ASAP7_75t_L u_nand_a (
    .A (clk_a),
    .B (enable_a),
    .C (test_mode_n),
    .Y (branch_a_n));

  NAND3xp33_ASAP7_75t_L u_nand_b (
    .A (clk_b),
    .B (enable_b),
    .C (test_mode_n),
    .Y (branch_b_n));

  NAND3x1_ASAP7_75t_L u_nand_s (
    .A (clk_scan),
    .B (test_mode),
    .C (test_mode),
    .Y (branch_scan_n));

  NAND3xp33_ASAP7_75t_SL u_nand_out (
    .A (branch_a_n),
    .B (branch_b_n),
    .C (branch_scan_n),
    .Y (mux_out));

  BUFx2_ASAP7_75t_SL u_buf_out (
    .A (mux_out),
    .Y (clk_core));

  // Status
  assign rate_a_on = enable_a;
  assign rate_b_on = enable_b;

endmodule
