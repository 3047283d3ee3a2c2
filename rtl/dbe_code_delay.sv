// ----------------------------------------------------------------
// dbe_code_delay.sv   Code delay line control and output selection
// ----------------------------------------------------------------
module dbe_code_delay #(
  parameter int WIDTH = 16,
  parameter int EXTRA = 0) (
  input  logic             clk,
  input  logic [WIDTH-1:0] codes,
  input  logic [6:0]       delay,
  input  logic [6:0]       slot,
  input  logic [6:0]       slot_next,
  output logic             write_enable,
  output logic [5:0]       write_address,
  output logic [63:0]      write_data,
  output logic [63:0]      write_mask,
  input  logic [63:0]      read_data,
  output logic             read_enable,
  output logic [5:0]       read_address,
  output logic [WIDTH-1:0] aligned);

  logic [7:0]       span;
  logic             from_codes;
  logic             from_first;
  logic             from_second;
  logic             upper_half;
  logic [WIDTH-1:0] codes_first;
  logic [WIDTH-1:0] codes_second;

  // Cycles from the codes register to the aligned register, less one. EXTRA
  // places the aligned register later without changing the added delay.
  assign span = {1'b0, delay} + 8'(EXTRA);

  // ----------------------------------------------------------------
  // Register path
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    codes_first  <= codes;
    codes_second <= codes_first;
  end

  // ----------------------------------------------------------------
  // Line write and read
  // ----------------------------------------------------------------
  // A word holds two cycles and is written in the cycles where slot[0] is
  // set, so a code needs a span of 3 or more to come back from the line.
  // Read and write address then differ by (span - 2) / 2 words, which is
  // never zero modulo 64 for a span of 3 to 129.
  assign write_enable  = slot[0];
  assign write_address = slot[6:1];
  assign write_data    = {{(64 - 2 * WIDTH){1'b0}}, codes, codes_first};
  assign write_mask    = {{(64 - 2 * WIDTH){1'b0}}, {(2 * WIDTH){1'b1}}};

  // Word (slot_next - span + 1) / 2, formed in the cycles where the low
  // bits of slot_next and span differ
  always_ff @(posedge clk) begin
    read_enable  <= (span >= 8'd3) && (slot_next[0] ^ span[0]);
    read_address <= slot_next[6:1] - span[6:1] + 6'(slot_next[0]);
  end

  // ----------------------------------------------------------------
  // Aligned register
  // ----------------------------------------------------------------
  assign from_codes  = (EXTRA == 0) && (span == 8'd0);
  assign from_first  = (span == 8'd1);
  assign from_second = (span == 8'd2);
  assign upper_half  = slot[0] ^ span[0];

  always_ff @(posedge clk) begin
    if (from_codes) begin
      aligned <= codes;
    end else if (from_first) begin
      aligned <= codes_first;
    end else if (from_second) begin
      aligned <= codes_second;
    end else if (upper_half) begin
      aligned <= read_data[WIDTH +: WIDTH];
    end else begin
      aligned <= read_data[0 +: WIDTH];
    end
  end

endmodule
