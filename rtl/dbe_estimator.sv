// ----------------------------------------------------------------
// dbe_estimator.sv   Alignment, estimator and sign-sign LMS
// ----------------------------------------------------------------
module dbe_estimator #(
  parameter int ERR_TAPS = 3) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [15:0]            q_codes,
  input  logic [23:0]            j_codes,
  input  logic [6:0]             qdelay,
  input  logic [6:0]             jdelay,
  input  logic [5:0]             pdelay,
  input  logic                   adapt,
  input  logic                   tap_load,
  input  logic [ERR_TAPS*48-1:0] tap_prog,
  output logic [ERR_TAPS*48-1:0] tap_work,
  output logic [59:0]            x_samples,
  output logic                   x_valid,
  input  logic [15:0]            y_sample,
  input  logic                   y_valid);

  // Start counter thresholds at which the product word written in that
  // cycle depends only on codes taken after the start. ERR_TAPS = 3 reaches
  // one more cycle back on the quantizer side, ERR_TAPS > 1 on the jitter side.
  localparam logic [7:0] Q_THRESHOLD = (ERR_TAPS > 2) ? 8'd7 : 8'd6;
  localparam logic [7:0] J_THRESHOLD = (ERR_TAPS > 1) ? 8'd6 : 8'd5;

  logic [6:0]  slot;
  logic [6:0]  slot_next;
  logic [7:0]  start_count;
  logic [5:0]  product_fill;
  logic        word_usable;

  logic        qline_write_enable;
  logic [5:0]  qline_write_address;
  logic [63:0] qline_write_data;
  logic [63:0] qline_write_mask;
  logic        qline_read_enable;
  logic [5:0]  qline_read_address;
  logic [63:0] qline_read_data;
  logic        jline_write_enable;
  logic [5:0]  jline_write_address;
  logic [63:0] jline_write_data;
  logic [63:0] jline_write_mask;
  logic        jline_read_enable;
  logic [5:0]  jline_read_address;
  logic [63:0] jline_read_data;
  logic [63:0] pline_write_data;
  logic [5:0]  pline_read_address;
  logic [63:0] pline_read_data;

  logic [15:0] q_aligned;
  logic [23:0] j_aligned;
  logic [15:0] level_codes;
  logic [19:0] code_steps;
  logic [39:0] products;
  logic [59:0] errors;
  logic [15:0] level_pipe [4];

  logic [ERR_TAPS+2:0] product_negative;
  logic [ERR_TAPS+2:0] product_nonzero;
  logic                products_valid;

  // ----------------------------------------------------------------
  // Slot counter and start bookkeeping
  // ----------------------------------------------------------------
  // Every line address derives from the slot counter. Read addresses are
  // registered from slot_next, so a start keeps reads and writes apart.
  assign slot_next = rst ? 7'd0 : slot + 7'd1;

  always_ff @(posedge clk) begin
    slot <= slot_next;
  end

  assign word_usable = (start_count >= {1'b0, qdelay} + Q_THRESHOLD)
                    && (start_count >= {1'b0, jdelay} + J_THRESHOLD);

  // x(c) reaches back to the same codes as the product word of cycle c,
  // which is written two cycles before x(c) is registered
  always_ff @(posedge clk) begin
    if (rst) begin
      start_count  <= '0;
      product_fill <= '0;
      x_valid      <= 1'b0;
    end else begin
      if (!word_usable) begin
        start_count <= start_count + 8'd1;
      end
      if (word_usable && (product_fill != 6'd63)) begin
        product_fill <= product_fill + 6'd1;
      end
      x_valid <= (product_fill >= 6'd2);
    end
  end

  // ----------------------------------------------------------------
  // Quantizer delay line, aligned at E0+2
  // ----------------------------------------------------------------
  dbe_code_delay #(
    .WIDTH (16),
    .EXTRA (0)
  ) u_qline (
    .clk           (clk),
    .codes         (q_codes),
    .delay         (qdelay),
    .slot          (slot),
    .slot_next     (slot_next),
    .write_enable  (qline_write_enable),
    .write_address (qline_write_address),
    .write_data    (qline_write_data),
    .write_mask    (qline_write_mask),
    .read_data     (qline_read_data),
    .read_enable   (qline_read_enable),
    .read_address  (qline_read_address),
    .aligned       (q_aligned));

  dbe_regfile_64x64 u_qline_ram (
    .clk           (clk),
    .write_enable  (qline_write_enable),
    .write_address (qline_write_address),
    .write_data    (qline_write_data),
    .write_mask    (qline_write_mask),
    .read_enable   (qline_read_enable),
    .read_address  (qline_read_address),
    .read_data     (qline_read_data));

  // ----------------------------------------------------------------
  // Jitter delay line, aligned at E0+4 where the multiply needs it
  // ----------------------------------------------------------------
  dbe_code_delay #(
    .WIDTH (24),
    .EXTRA (2)
  ) u_jline (
    .clk           (clk),
    .codes         (j_codes),
    .delay         (jdelay),
    .slot          (slot),
    .slot_next     (slot_next),
    .write_enable  (jline_write_enable),
    .write_address (jline_write_address),
    .write_data    (jline_write_data),
    .write_mask    (jline_write_mask),
    .read_data     (jline_read_data),
    .read_enable   (jline_read_enable),
    .read_address  (jline_read_address),
    .aligned       (j_aligned));

  dbe_regfile_64x64 u_jline_ram (
    .clk           (clk),
    .write_enable  (jline_write_enable),
    .write_address (jline_write_address),
    .write_data    (jline_write_data),
    .write_mask    (jline_write_mask),
    .read_enable   (jline_read_enable),
    .read_address  (jline_read_address),
    .read_data     (jline_read_data));

  // ----------------------------------------------------------------
  // Recombination (E0+3) and weighting (E0+4, E0+5)
  // ----------------------------------------------------------------
  dbe_recombination u_recombination (
    .clk         (clk),
    .q_aligned   (q_aligned),
    .level_codes (level_codes),
    .code_steps  (code_steps));

  dbe_weighting u_weighting (
    .clk          (clk),
    .code_steps   (code_steps),
    .jitter_codes (j_aligned),
    .products     (products));

  // ----------------------------------------------------------------
  // Error filter (E0+6, E0+7) and correction (E0+8)
  // ----------------------------------------------------------------
  dbe_error_filter #(
    .ERR_TAPS (ERR_TAPS)
  ) u_error_filter (
    .clk      (clk),
    .products (products),
    .taps     (tap_work),
    .errors   (errors));

  always_ff @(posedge clk) begin
    level_pipe[0] <= level_codes;
    level_pipe[1] <= level_pipe[0];
    level_pipe[2] <= level_pipe[1];
    level_pipe[3] <= level_pipe[2];
  end

  // x = 256 * L - e with L = 2q - 15 = {~q[3], q[2:0], 1}
  for (genvar k = 0; k < 4; k++) begin : g_correction
    logic [3:0]  code;
    logic [14:0] scaled_level;

    assign code         = level_pipe[3][4*k +: 4];
    assign scaled_level = {{2{~code[3]}}, ~code[3], code[2:0], 1'b1, 8'b0};

    always_ff @(posedge clk) begin
      x_samples[15*k +: 15] <= scaled_level - errors[15*k +: 15];
    end
  end

  // ----------------------------------------------------------------
  // Product delay line and LMS
  // ----------------------------------------------------------------
  // One word of four products a cycle, written from the E0+5 register
  for (genvar k = 0; k < 4; k++) begin : g_product_word
    assign pline_write_data[11*k +: 11] = {products[10*k +: 10], 1'b0};
  end
  assign pline_write_data[63:44] = '0;

  dbe_regfile_64x64 u_pline_ram (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (slot[5:0]),
    .write_data    (pline_write_data),
    .write_mask    ({20'd0, {44{1'b1}}}),
    .read_enable   (1'b1),
    .read_address  (pline_read_address),
    .read_data     (pline_read_data));

  dbe_product_delay #(
    .ERR_TAPS (ERR_TAPS)
  ) u_product_delay (
    .clk              (clk),
    .rst              (rst),
    .pdelay           (pdelay),
    .slot_next        (slot_next[5:0]),
    .fill             (product_fill),
    .read_address     (pline_read_address),
    .read_data        (pline_read_data),
    .product_negative (product_negative),
    .product_nonzero  (product_nonzero),
    .products_valid   (products_valid));

  dbe_lms #(
    .ERR_TAPS (ERR_TAPS)
  ) u_lms (
    .clk              (clk),
    .adapt            (adapt),
    .tap_load         (tap_load),
    .tap_prog         (tap_prog),
    .y_sample         (y_sample),
    .y_valid          (y_valid),
    .product_negative (product_negative),
    .product_nonzero  (product_nonzero),
    .products_valid   (products_valid),
    .taps             (tap_work));

endmodule
