// ----------------------------------------------------------------
// dbe_error_filter.sv   Tap-weighted product sum, rounded, per phase
// ----------------------------------------------------------------
module dbe_error_filter #(
  parameter int ERR_TAPS = 3) (
  input  logic                   clk,
  input  logic [39:0]            products,
  input  logic [ERR_TAPS*48-1:0] taps,
  output logic [59:0]            errors);

  // The products arrive as p / 2, so S = 2 * sum and
  // e = (S + 512) >>> 10 = (sum + 256) >>> 9.
  localparam int SUM_WIDTH   = 20 + ERR_TAPS;
  localparam int UPPER_WIDTH = SUM_WIDTH - 9;
  localparam int WINDOW      = ERR_TAPS + 3;
  localparam int ROWS        = 6 * ERR_TAPS + 1;

  // Each Booth row is kept as {~sign, low 13 bits}, which adds 2^13 at its
  // weight. The constant row takes those back and adds the rounding half.
  localparam int SIGN_FIX = 2**13 + 2**15 + 2**17 + 2**19 + 2**21;
  localparam logic [SUM_WIDTH-1:0] ROW_CONSTANT = SUM_WIDTH'(256 - ERR_TAPS * SIGN_FIX);

  logic [10*WINDOW-1:0] window;
  logic [4:0]           digit_one    [WINDOW];
  logic [4:0]           digit_two    [WINDOW];
  logic [4:0]           digit_negate [WINDOW];

  // ----------------------------------------------------------------
  // Product window p(4c - ERR_TAPS + 1) .. p(4c + 3)
  // ----------------------------------------------------------------
  if (ERR_TAPS > 1) begin : g_previous
    logic [10*(ERR_TAPS-1)-1:0] previous;

    always_ff @(posedge clk) begin
      previous <= products[39 -: 10*(ERR_TAPS-1)];
    end

    assign window = {products, previous};
  end else begin : g_current
    assign window = products;
  end

  // ----------------------------------------------------------------
  // Radix-4 Booth digits of each product
  // ----------------------------------------------------------------
  for (genvar i = 0; i < WINDOW; i++) begin : g_booth
    logic [10:0] bits;

    assign bits = {window[10*i +: 10], 1'b0};

    for (genvar d = 0; d < 5; d++) begin : g_digit
      logic [2:0] triple;

      assign triple             = bits[2*d +: 3];
      assign digit_one[i][d]    = triple[1] ^ triple[0];
      assign digit_two[i][d]    = (triple == 3'b100) || (triple == 3'b011);
      assign digit_negate[i][d] = triple[2];
    end
  end

  // ----------------------------------------------------------------
  // Per phase: rows, carry-save tree, then final add
  // ----------------------------------------------------------------
  for (genvar f = 0; f < 4; f++) begin : g_phase
    logic [ROWS*SUM_WIDTH-1:0] rows;
    logic [SUM_WIDTH-1:0]      sum;
    logic [SUM_WIDTH-1:0]      carry;
    logic                      lower_carry_next;
    logic [UPPER_WIDTH-1:0]    sum_upper;
    logic [UPPER_WIDTH-1:0]    carry_upper;
    logic                      lower_carry;
    logic [UPPER_WIDTH-1:0]    error;

    for (genvar k = 0; k < ERR_TAPS; k++) begin : g_tap
      localparam int INDEX = f - k + ERR_TAPS - 1;
      logic [13:0] weight;

      assign weight = 14'(signed'(taps[12*(4*k+f) +: 12]));

      for (genvar d = 0; d < 5; d++) begin : g_row
        logic [13:0]          magnitude;
        logic [13:0]          partial;
        logic [SUM_WIDTH-1:0] row;

        assign magnitude = ({14{digit_one[INDEX][d]}} & weight)
                         | ({14{digit_two[INDEX][d]}} & {weight[12:0], 1'b0});
        assign partial   = magnitude ^ {14{digit_negate[INDEX][d]}};

        // The +1 of a negated row rides in the free low bits of the next row
        if (d == 0) begin : g_first
          assign row = SUM_WIDTH'({~partial[13], partial[12:0]});
        end else begin : g_next
          assign row = (SUM_WIDTH'({~partial[13], partial[12:0]}) << (2 * d))
                     | (SUM_WIDTH'(digit_negate[INDEX][d-1]) << (2 * d - 2));
        end

        assign rows[SUM_WIDTH*(6*k+d) +: SUM_WIDTH] = row;
      end

      assign rows[SUM_WIDTH*(6*k+5) +: SUM_WIDTH] = SUM_WIDTH'({digit_negate[INDEX][4], 8'b0});
    end

    assign rows[SUM_WIDTH*(ROWS-1) +: SUM_WIDTH] = ROW_CONSTANT;

    dbe_carry_save_tree #(
      .ROWS  (ROWS),
      .WIDTH (SUM_WIDTH)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry));

    // Stage one keeps only the carry out of the nine bits below the result,
    // which is set when sum[8:0] + carry[8:0] > 511
    assign lower_carry_next = sum[8:0] > ~carry[8:0];

    always_ff @(posedge clk) begin
      sum_upper   <= sum[SUM_WIDTH-1:9];
      carry_upper <= carry[SUM_WIDTH-1:9];
      lower_carry <= lower_carry_next;
    end

    // Stage two
    always_ff @(posedge clk) begin
      error <= sum_upper + carry_upper + UPPER_WIDTH'(lower_carry);
    end

    assign errors[15*f +: 15] = 15'(signed'(error));
  end

endmodule
