// ----------------------------------------------------------------
// scan_shift_tb.sv   Scan shift through every chain of the netlist
// ----------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL = 64;
  localparam realtime PERIOD = 10.0;
  localparam realtime DRIVE = 3.0;

  // Chain lengths, one hex line a chain, from +chains=FILE
  logic [31:0] chain_length [CHAINS];

  logic         clk_scan;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [63:0]  smp_data;
  logic [3:0]   smp_valid;
  logic [255:0] tx_out_data;
  logic         tx_out_valid;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  // Bits sent and seen, chain by chain
  logic sent [CHAINS][MAX_LENGTH + TAIL];
  logic seen [CHAINS][MAX_LENGTH + TAIL];

  int cycles;
  int failures;
  string chain_file;

  zurna_dbe dut (
    .clk_a        (1'b0),
    .clk_b        (1'b0),
    .clk_tx       (1'b0),
    .clk_cfg      (1'b0),
    .clk_scan     (clk_scan),
    .rst_core_n   (1'b1),
    .rst_tx_n     (1'b1),
    .rst_cfg_n    (1'b1),
    .mod_q        (64'd0),
    .mod_j        (96'd0),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .tx_in_data   (256'd0),
    .tx_in_valid  (1'b0),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .cfg_req      (1'b0),
    .cfg_we       (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out));

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------
  // Edge k lies at k * PERIOD + PERIOD / 2. The bit for edge k is driven
  // DRIVE after edge k - 1, and scan_out is read DRIVE before edge k, so a
  // chain of L flops returns the bit of edge k at the read before edge k + L.
  initial begin
    int longest;
    logic [31:0] pattern [CHAINS];

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains=FILE");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 'x;
    end
    $readmemh(chain_file, chain_length);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0 || chain_length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d has no usable length in %s", chain, chain_file);
        $finish;
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      pattern[chain] = 32'h1 + 32'h9e37_79b9 * (chain + 1);
      sent[chain][0] = 1'b0;
    end
    cycles = longest + TAIL;

    clk_scan = 1'b0;
    scan_in = '0;
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      #(PERIOD / 2 - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_index] = scan_out[chain];
      end
      #(DRIVE);
      clk_scan = 1'b1;
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        sent[chain][edge_index + 1] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
      #(PERIOD / 2 - DRIVE);
      clk_scan = 1'b0;
    end

    // ----------------------------------------------------------------
    // Compare
    // ----------------------------------------------------------------
    // SDFH has only QN, so a chain of odd length returns its input inverted.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int known_early;
      logic invert;
      length = chain_length[chain];
      invert = length[0];
      wrong = 0;
      known_early = 0;
      for (int edge_index = 0; edge_index < cycles; edge_index++) begin
        if (edge_index < length) begin
          if (!$isunknown(seen[chain][edge_index])) begin
            known_early++;
          end
        end
        else if (seen[chain][edge_index] !== (sent[chain][edge_index - length] ^ invert)) begin
          wrong++;
        end
      end
      $display("SCAN chain %0d length %0d bits %0d wrong %0d known_early %0d", chain, length,
               cycles - length, wrong, known_early);
      if (wrong != 0 || known_early != 0) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
