diff -ru a/tb/zurna_dbe_tb.sv b/tb/zurna_dbe_tb.sv
--- a/tb/zurna_dbe_tb.sv
+++ b/tb/zurna_dbe_tb.sv
@@ -37,9 +37,9 @@
   logic         clk_tx      = 1'b0;
   logic         clk_cfg     = 1'b0;
   logic         clk_scan    = 1'b0;
-  logic         rst_core_n  = 1'b0;
-  logic         rst_tx_n    = 1'b0;
-  logic         rst_cfg_n   = 1'b0;
+  logic         rst_core_n  = 1'b1;
+  logic         rst_tx_n    = 1'b1;
+  logic         rst_cfg_n   = 1'b1;
   logic [63:0]  mod_q       = '0;
   logic [95:0]  mod_j       = '0;
   wire  [63:0]  smp_data;
@@ -212,6 +212,15 @@
     end
   end
 
+  // The resets fall 1 ps after time 0 rather than start low, so that the simulator applies their
+  // asynchronous assertion to reset synchronizers of random start value, as a power-up does.
+  initial begin : power_on
+    #0.001;
+    rst_core_n = 1'b0;
+    rst_tx_n   = 1'b0;
+    rst_cfg_n  = 1'b0;
+  end
+
   always #0.5 clk_tx   = ~clk_tx;
   always #2.5 clk_cfg  = ~clk_cfg;
   always #5.0 clk_scan = ~clk_scan;
@@ -1127,6 +1136,89 @@
     wait_events_settled(1000);
   endtask
 
+  // The register port sends the first configuration a few clk_cfg cycles after the core reset
+  // ends, so clk_a is stopped four core edges after the release. It then runs one edge at a time,
+  // with 20 ns between edges for the receivers, so that a copy taken ahead of the first load
+  // cannot pass unseen.
+  task automatic atap_after_core_reset();
+    bit [31:0] status;
+    bit [31:0] value;
+    bit [3:0]  copy_seen;
+    wait_edges(4);
+    run_a = 1'b0;
+    status_read(status);
+    for (int i = 0; i < 8 && status[2]; i++)
+      status_read(status);
+    if (status[2])
+      fail($sformatf("STATUS %h shows the core in reset after rst_core_n ended", status));
+    expect_atap_cleared("after the core reset, before the first configuration");
+
+    // First copies, one core edge at a time
+    copy_seen = '0;
+    for (int step = 0; step < 40 && copy_seen != 4'hF; step++) begin
+      run_a = 1'b1;
+      @(posedge clk_a);
+      run_a = 1'b0;
+      wait_ns(20.0);
+      for (int c = 0; c < 4; c++)
+        if (!copy_seen[c]) begin
+          cfg_read(8'h20 * (c + 1) + 8'h14, value);
+          if (value != 0) begin
+            copy_seen[c] = 1'b1;
+            if ($signed(value) != registers.taps[c][0])
+              fail($sformatf("channel %0d: first copy after the core reset holds ATAP 0 = %0d, the first configuration loads %0d",
+                             c, $signed(value), registers.taps[c][0]));
+          end
+        end
+    end
+    if (copy_seen != 4'hF)
+      fail($sformatf("no copy within 40 core edges after the core reset (%b)", copy_seen));
+    run_a = 1'b1;
+    $display("ATAP read after the core reset with clk_a stopped, then edge by edge up to the first copies");
+  endtask
+
+  // rst_cfg_n just ahead of a clk_cfg edge drops every acknowledge at once, and each channel
+  // raises a copy request before the clock mux stops the core clock. With rst_core_n applied while
+  // the clock is stopped and the release 0.5 ns ahead of a clk_cfg edge, the receivers see the
+  // held request before the first core edge clears it, as at a power-up.
+  task automatic held_request_at_release();
+    bit [31:0] status;
+    set_mode(MODE_OBSERVE);
+    wait_edges(50);
+    @(posedge clk_cfg);
+    #4.8;
+    rst_cfg_n = 1'b0;
+    wait_ns(40.0);
+    rst_core_n = 1'b0;
+    core_asserted();
+    registers.core_live = 1'b0;
+    wait_ns(40.0);
+    @(posedge clk_cfg);
+    #4.5;
+    rst_cfg_n = 1'b1;
+    registers.cfg_reset(log_edges);
+    set_rate(0);
+    expect_atap_cleared("after rst_cfg_n with a copy request held by the stopped core clock");
+    status_read(status);
+    if (status[11:8] != 0)
+      fail($sformatf("STATUS %h marks a copy current before any copy arrived", status));
+
+    // Core restarted with new taps
+    configure_all(5);
+    wait_rate(0);
+    set_mode(MODE_A);
+    wait_edges(8);
+    rst_core_n = 1'b1;
+    mark_next  = 1'b1;
+    core_released();
+    wait_runs(4'b1111, 8, registers.start_bound(0) + 100);
+    wait_transfers(1000.0);
+    wait_ns(200.0);
+    for (int c = 0; c < 4; c++)
+      expect_atap(c, registers.taps[c], "after the first copy following the held request");
+    $display("rst_cfg_n with a copy request held by the stopped core clock: ATAP read 0, then the loaded taps");
+  endtask
+
   // Rate settled, then the core leaves reset
   task automatic start_core(input int target_rate);
     if (target_rate == 1)
@@ -1827,6 +1919,7 @@
     // Core running
     configure_all(7);
     start_core(0);
+    atap_after_core_reset();
     wait_runs(4'b1111, 8, registers.start_bound(0) + 100);
     status_read(status);
     if (status[2] || status[0] || status[1])
@@ -1971,6 +2064,7 @@
       reg_write(8'h20 * (c + 1) + 3, 16);
     wait_events_settled(1000);
     load_with_start();
+    held_request_at_release();
 
     // Unmapped addresses and the full map with the core running
     check_all_registers("with the core running");
@@ -2283,6 +2377,151 @@
   endtask
 
   // Each reset alone, in the first cycle after, minimum lengths, together
+  // Three slips, then rst_cfg_n alone at its minimum length. Every channel holds its reset values,
+  // so that none starts again, and the sample port carries the edge count through the clock stop.
+  // The valid cycles must keep the parity that the slips gave them.
+  task automatic slips_over_cfg_reset();
+    int runs_before [4];
+    int parity_before;
+    for (int c = 0; c < 4; c++) begin
+      reg_write(8'h20 * (c + 1) + 0, 0);
+      reg_write(8'h20 * (c + 1) + 1, 0);
+      reg_write(8'h20 * (c + 1) + 2, 0);
+      reg_write(8'h20 * (c + 1) + 4, 0);
+    end
+    reg_write(ADDR_CONTROL, 32'hF0);
+    wait_events_settled(1000);
+    wait_runs(4'b1111, 8, 1000);
+
+    // Slips with the core running
+    slip_edges_seen = 0;
+    for (int c = 0; c < 4; c++)
+      checkers[c].slips_seen = 0;
+    for (int i = 0; i < 3; i++) begin
+      reg_write(ADDR_COMMAND, 32'h1);
+      wait_edges(60);
+    end
+    if (slip_edges_seen != 3)
+      fail($sformatf("3 slips before rst_cfg_n moved the decimation phase %0d times", slip_edges_seen));
+    registers.slips_pending = 0;
+    for (int c = 0; c < 4; c++) begin
+      checkers[c].slips_allowed = 0;
+      runs_before[c] = checkers[c].runs;
+    end
+    parity_before = int'(last_output_edge % 2);
+
+    // rst_cfg_n alone
+    set_mode(MODE_OBSERVE);
+    wait_edges(20);
+    rst_cfg_n = 1'b0;
+    wait_ns(50.0);
+    rst_cfg_n = 1'b1;
+    registers.cfg_reset(log_edges);
+    set_rate(0);
+    wait_rate(0);
+    wait_runs(4'b1111, 16, registers.allowance_cycles() + 200);
+    set_mode(MODE_A);
+    if (int'(last_output_edge % 2) != parity_before)
+      fail($sformatf("valid samples at edge %0d after rst_cfg_n alone, out of the decimation phase that 3 slips set before it",
+                     last_output_edge));
+    if (slip_edges_seen != 3)
+      fail($sformatf("decimation phase moved %0d times over 3 slips and rst_cfg_n alone", slip_edges_seen));
+    for (int c = 0; c < 4; c++)
+      if (checkers[c].runs != runs_before[c])
+        fail($sformatf("channel %0d started again over rst_cfg_n with reset-value delays", c));
+    $display("3 slips, then rst_cfg_n alone: decimation phase kept over the clock stop");
+  endtask
+
+  // rst_core_n with the core at rate A, and the core's decimation phase after the release, counted
+  // from the release. The release comes 0.3 ns after the first clk_a edge that follows a clk_cfg
+  // edge, so that the core leaves reset before the next clk_cfg edge and a write posted at the
+  // release is performed at that edge, while STATUS[2] still reads 1. With 'slips' set, a slip is
+  // written during the reset and one at the release.
+  task automatic core_reset_phase(input bit slips, output int phase);
+    bit [31:0] status;
+    longint    released;
+    rst_core_n = 1'b0;
+    core_asserted();
+    wait_ns(15.0);
+    status_read(status);
+    if (!status[2])
+      fail($sformatf("STATUS %h does not show the core in reset", status));
+    if (slips)
+      reg_write(ADDR_COMMAND, 32'h1);
+    wait_ns(30.0);
+    @(posedge clk_cfg);
+    @(posedge clk_a);
+    #0.3;
+    rst_core_n = 1'b1;
+    mark_next  = 1'b1;
+    core_released();
+    released = log_edges;
+    if (slips) begin
+      reg_write(ADDR_COMMAND, 32'h1);
+      registers.slips_pending = 0;
+      for (int c = 0; c < 4; c++)
+        checkers[c].slips_allowed = 0;
+    end
+    wait_runs(4'b1111, 16, registers.start_bound(0) + 100);
+    phase = int'((last_output_edge - released) % 2);
+  endtask
+
+  // The phase after a core reset depends on the release edge alone, so a reset without slips
+  // gives the reference
+  task automatic slips_in_core_reset();
+    int reference;
+    int phase;
+    core_reset_phase(1'b0, reference);
+    core_reset_phase(1'b1, phase);
+    if (phase != reference)
+      fail($sformatf("decimation phase %0d after a core reset with slips written while STATUS[2] read 1, %0d without",
+                     phase, reference));
+    $display("slips written while STATUS[2] read 1: decimation phase as after a core reset without them");
+  endtask
+
+  // A slip write presented in the last cycle of rst_cfg_n and held, as the port allows, is performed
+  // once at the third clk_cfg edge after the release. The register side is still in reset at the
+  // three edges before that, so a write that counted there would give four slips in all.
+  task automatic slip_held_over_cfg_reset();
+    int runs_before [4];
+    int parity_before;
+    slip_edges_seen = 0;
+    for (int c = 0; c < 4; c++) begin
+      checkers[c].slips_seen = 0;
+      runs_before[c] = checkers[c].runs;
+    end
+    parity_before = int'(last_output_edge % 2);
+    set_mode(MODE_OBSERVE);
+    wait_edges(20);
+    @(posedge clk_cfg);
+    #1.0;
+    rst_cfg_n = 1'b0;
+    repeat (9)
+      @(posedge clk_cfg);
+    fork
+      reg_write(ADDR_COMMAND, 32'h1);
+    join_none
+    @(posedge clk_cfg);
+    #1.0;
+    rst_cfg_n = 1'b1;
+    registers.cfg_reset(log_edges);
+    set_rate(0);
+    wait (agent_done == agent_posted);
+    wait_rate(0);
+    wait_runs(4'b1111, 16, registers.allowance_cycles() + 200);
+    set_mode(MODE_A);
+    if (slip_edges_seen != 1 || int'(last_output_edge % 2) == parity_before)
+      fail($sformatf("slip held over rst_cfg_n: decimation phase moved %0d times, valid samples at edge %0d",
+                     slip_edges_seen, last_output_edge));
+    for (int c = 0; c < 4; c++)
+      if (checkers[c].runs != runs_before[c])
+        fail($sformatf("channel %0d started again over rst_cfg_n with reset-value delays", c));
+    registers.slips_pending = 0;
+    for (int c = 0; c < 4; c++)
+      checkers[c].slips_allowed = 0;
+    $display("slip write held over rst_cfg_n: performed once after the release");
+  endtask
+
   task automatic run_resets();
     bit [31:0] status;
     int        taps [12];
@@ -2394,6 +2633,11 @@
     wait_ns(20.0);
     $display("minimum-length resets alone done");
 
+    // Slips over resets
+    slips_over_cfg_reset();
+    slips_in_core_reset();
+    slip_held_over_cfg_reset();
+
     // ATAP cleared by rst_cfg_n, then the first copy
     cfg_reset_core_held(5);
     $display("rst_cfg_n with the core in reset: every ATAP word read 0, then the loaded taps");
