// ----------------------------------------------------------------
// dbe_product_delay.sv   Product line read side for the LMS
// ----------------------------------------------------------------
module dbe_product_delay #(
  parameter int ERR_TAPS = 3) (
  input  logic                clk,
  input  logic                rst,
  input  logic [5:0]          pdelay,
  input  logic [5:0]          slot_next,
  input  logic [5:0]          fill,
  output logic [5:0]          read_address,
  input  logic [63:0]         read_data,
  output logic [ERR_TAPS+2:0] product_negative,
  output logic [ERR_TAPS+2:0] product_nonzero,
  output logic                products_valid);

  logic [5:0] span;
  logic       fill_ready;
  logic       span_steady;
  logic [1:0] valid_pipe;
  logic [3:0] word_negative;
  logic [3:0] word_nonzero;
  logic [3:0] current_negative;
  logic [3:0] current_nonzero;

  // ----------------------------------------------------------------
  // Read address
  // ----------------------------------------------------------------
  // The word of sample cycle c_m - G, G = span - 10, is read at c_m + 14.
  // It was written at c_m - G + 6 to the slot then current, which is
  // span - 2 (10 to 61) slots behind the word written at the read, so a
  // read never meets a write of its own word.
  assign span = (pdelay < 6'd12) ? 6'd12 : pdelay;

  always_ff @(posedge clk) begin
    read_address <= slot_next - span + 6'd2;
  end

  // The word, and for ERR_TAPS > 1 the end of the word before it, hold
  // products of codes taken after the start once fill >= G + 7
  assign fill_ready = ({1'b0, fill} + 7'd3) >= {1'b0, span};

  // The end of the previous word comes from the previous read, which is
  // the right word only if the span did not change in between
  if (ERR_TAPS > 1) begin : g_span
    logic [5:0] span_last;

    always_ff @(posedge clk) begin
      span_last <= span;
    end

    assign span_steady = (span == span_last);
  end else begin : g_single
    assign span_steady = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe     <= '0;
      products_valid <= 1'b0;
    end else begin
      valid_pipe     <= {valid_pipe[0], fill_ready && span_steady};
      products_valid <= valid_pipe[1];
    end
  end

  // ----------------------------------------------------------------
  // Product signs
  // ----------------------------------------------------------------
  // Product k of a word sits at [11k +: 11], with its low bit always zero
  for (genvar k = 0; k < 4; k++) begin : g_sign
    assign word_negative[k] = read_data[11*k + 10];
    assign word_nonzero[k]  = |read_data[11*k + 1 +: 10];
  end

  always_ff @(posedge clk) begin
    current_negative <= word_negative;
    current_nonzero  <= word_nonzero;
  end

  // End of the word read one cycle earlier
  if (ERR_TAPS > 1) begin : g_previous
    logic [ERR_TAPS-2:0] previous_negative;
    logic [ERR_TAPS-2:0] previous_nonzero;

    always_ff @(posedge clk) begin
      previous_negative <= current_negative[3 -: ERR_TAPS-1];
      previous_nonzero  <= current_nonzero[3 -: ERR_TAPS-1];
    end

    assign product_negative = {current_negative, previous_negative};
    assign product_nonzero  = {current_nonzero, previous_nonzero};
  end else begin : g_single_word
    assign product_negative = current_negative;
    assign product_nonzero  = current_nonzero;
  end

endmodule
