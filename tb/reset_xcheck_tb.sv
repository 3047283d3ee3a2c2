// ----------------------------------------------------------------
// reset_xcheck_tb.sv   Four-state check of the outputs after reset
// ----------------------------------------------------------------
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime HALF_A    = 0.470588;
  localparam realtime HALF_B    = 0.666667;
  localparam realtime HALF_TX   = 0.5;
  localparam realtime HALF_CFG  = 2.5;
  localparam realtime HALF_SCAN = 5.0;

  // Minimum reset lengths of the specification
  localparam realtime CORE_RESET = 40.0;
  localparam realtime CFG_RESET  = 50.0;
  localparam realtime TX_RESET   = 4.0;

  localparam realtime ASSERT_AT = 1.0;
  localparam realtime TRAFFIC   = 1500.0;
  localparam realtime STEP      = 0.1;
  localparam int      MIN_VALID = 20;

  logic         clk_a = 1'b0;
  logic         clk_b = 1'b0;
  logic         clk_tx = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_tx_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic [63:0]  mod_q = '0;
  logic [95:0]  mod_j = '0;
  logic [63:0]  smp_data;
  logic [3:0]   smp_valid;
  logic [255:0] tx_in_data = '0;
  logic         tx_in_valid = 1'b0;
  logic [255:0] tx_out_data;
  logic         tx_out_valid;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  // Release times; each output is judged from its own domain's release on
  realtime core_released = -1.0;
  realtime cfg_released = -1.0;
  realtime tx_released = -1.0;

  bit netlist;

  int errors = 0;
  int checks = 0;
  int valid_samples [4] = '{0, 0, 0, 0};
  int tx_words = 0;
  int acknowledges = 0;

  zurna_dbe dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_tx       (clk_tx),
    .clk_cfg      (clk_cfg),
    .clk_scan     (clk_scan),
    .rst_core_n   (rst_core_n),
    .rst_tx_n     (rst_tx_n),
    .rst_cfg_n    (rst_cfg_n),
    .mod_q        (mod_q),
    .mod_j        (mod_j),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .tx_in_data   (tx_in_data),
    .tx_in_valid  (tx_in_valid),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out));

  // ----------------------------------------------------------------
  // Clocks, all running from the start
  // ----------------------------------------------------------------
  always #(HALF_A)    clk_a = ~clk_a;
  always #(HALF_B)    clk_b = ~clk_b;
  always #(HALF_TX)   clk_tx = ~clk_tx;
  always #(HALF_CFG)  clk_cfg = ~clk_cfg;
  always #(HALF_SCAN) clk_scan = ~clk_scan;

  // ----------------------------------------------------------------
  // Traffic with known values
  // ----------------------------------------------------------------
  always @(negedge clk_a) begin
    mod_q <= {$urandom, $urandom};
    mod_j <= {$urandom, $urandom, $urandom};
  end

  always @(negedge clk_tx) begin
    tx_in_data <= {8{$urandom}};
    tx_in_valid <= $urandom_range(0, 1);
  end

  // ----------------------------------------------------------------
  // Resets at their minimum lengths
  // ----------------------------------------------------------------
  // rst_core_n counts its length from the first core clock edge, since the core clock
  // starts only once the clock mux has left its own reset. That edge is the first rising
  // clk_a edge after the third falling one from the release of rst_cfg_n, when branch A sets
  // its enable. It is counted on clk_a, because a netlist has no net named clk_core.
  initial begin
    #(ASSERT_AT);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_tx_n = 1'b0;
    fork
      begin
        #(TX_RESET);
        rst_tx_n = 1'b1;
        tx_released = $realtime;
      end
      begin
        #(CFG_RESET);
        rst_cfg_n = 1'b1;
        cfg_released = $realtime;
      end
    join
    repeat (3) @(negedge clk_a);
    @(posedge clk_a);
    #(CORE_RESET);
    rst_core_n = 1'b1;
    core_released = $realtime;
  end

  // ----------------------------------------------------------------
  // Output sampling
  // ----------------------------------------------------------------
  task automatic flag(input string what);
    errors++;
    if (errors <= 10) begin
      $display("XCHECK unknown %s at %0.3f ns", what, $realtime);
    end
  endtask

  // A netlist's scan_out carries the last flop of each chain, which has no reset. scan_out has no
  // meaning in the functional modes (Zurna-DBE interface, section 1), so +netlist leaves it out.
  initial begin
    netlist = $test$plusargs("netlist");
    if (netlist) $display("XCHECK scan_out not checked on a netlist");
  end

  always #(STEP) begin
    if (tx_released >= 0.0) begin
      checks++;
      if ($isunknown(tx_out_valid)) flag("tx_out_valid");
      else if (tx_out_valid && $isunknown(tx_out_data)) flag("tx_out_data");
    end
    if (cfg_released >= 0.0) begin
      if ($isunknown(cfg_ack)) flag("cfg_ack");
      else if ($isunknown(cfg_rdata)) flag("cfg_rdata");
    end
    if (core_released >= 0.0) begin
      if ($isunknown(smp_valid)) flag("smp_valid");
      if (!netlist && $isunknown(scan_out)) flag("scan_out");
      for (int channel = 0; channel < 4; channel++) begin
        if (smp_valid[channel] === 1'b1 && $isunknown(smp_data[16 * channel +: 16])) begin
          flag($sformatf("smp_data of channel %0d", channel));
        end
      end
    end
  end

  // valid events counted once per clock
  always @(posedge clk_a) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (core_released >= 0.0 && smp_valid[channel] === 1'b1) valid_samples[channel]++;
    end
  end

  always @(posedge clk_tx) begin
    if (tx_released >= 0.0 && tx_out_valid === 1'b1) tx_words++;
  end

  // ----------------------------------------------------------------
  // Register accesses after the resets
  // ----------------------------------------------------------------
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge clk_cfg);
    #(1.0);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do begin
      @(posedge clk_cfg);
      #(1.0);
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    acknowledges++;
    cfg_req = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    wait (core_released >= 0.0);
    #(100.0);
    access(1'b0, 8'h00, '0, value);
    if (value !== 32'h5A44_4245) begin
      $display("XCHECK wrong ID %h", value);
      errors++;
    end
    access(1'b1, 8'h21, 32'd3, value);
    access(1'b0, 8'h21, '0, value);
    if (value !== 32'd3) begin
      $display("XCHECK QDELAY of channel 0 reads %h after a write of 3", value);
      errors++;
    end
    #(TRAFFIC);

    // verdict
    $display("XCHECK resets released: tx %0.1f ns, cfg %0.1f ns, core %0.1f ns", tx_released, cfg_released,
             core_released);
    $display("XCHECK valid samples %0d %0d %0d %0d, tx words %0d, acknowledges %0d", valid_samples[0],
             valid_samples[1], valid_samples[2], valid_samples[3], tx_words, acknowledges);
    for (int channel = 0; channel < 4; channel++) begin
      if (valid_samples[channel] < MIN_VALID) begin
        $display("XCHECK channel %0d gave %0d valid samples, fewer than %0d", channel, valid_samples[channel],
                 MIN_VALID);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("XCHECK PASS %0d samples of every output, none unknown", checks);
    end
    else begin
      $display("XCHECK FAIL %0d findings", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(5000.0);
    $display("XCHECK FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
