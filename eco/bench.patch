diff -ru a/tb/dbe_tb_pkg.sv b/tb/dbe_tb_pkg.sv
--- a/tb/dbe_tb_pkg.sv
+++ b/tb/dbe_tb_pkg.sv
@@ -267,10 +267,21 @@
       first_u    = cycle + 3;
     endfunction
 
+    // Updates due before the load are overwritten by it. Only a channel start leaves such updates
+    // pending, since the cycles of a stopped channel are not processed.
     function void load_taps(const ref int programmed [12], input longint cycle);
+      int keep;
       for (int i = 0; i < 12; i++)
         taps[i] = (i < 4*taps_count) ? programmed[i] : 0;
       load_cycle = cycle;
+      keep = 0;
+      for (int i = 0; i < pending_count; i++)
+        if (pending_cycle[i] >= cycle) begin
+          pending_cycle[keep] = pending_cycle[i];
+          pending_delta[keep] = pending_delta[i];
+          keep++;
+        end
+      pending_count = keep;
     endfunction
 
     // Sample cycle next_cycle: taps in force, x(4c..4c+3), u(c)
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
@@ -375,6 +384,55 @@
   endfunction
 
   // ==========================================================================
+  // smp_valid in core reset
+  // ==========================================================================
+  localparam real RESET_WATCH_NS   = 0.25;
+  localparam real RELEASE_WATCH_NS = 30.0;   // no channel can present a sample this soon after the release
+
+  real      core_reset_fall     = -1.0e9;
+  real      core_reset_rise     = -1.0e9;
+  int       core_resets_seen    = 0;
+  longint   reset_valid_samples = 0;
+  int       reset_valid_faults  = 0;
+  bit       reset_valid_failed  = 1'b0;
+
+  always @(negedge rst_core_n) begin
+    core_reset_fall    = $realtime;
+    core_resets_seen++;
+    reset_valid_failed = 1'b0;
+  end
+
+  always @(posedge rst_core_n)
+    core_reset_rise = $realtime;
+
+  // smp_valid is sampled every 250 ps, not only at core edges, because the core clock does not
+  // run at power-up until rst_cfg_n has set up the clock mux. A sample is taken only where the
+  // pin has held its level for 1 ps, so that it never races a change of the pin. The first
+  // fault of each assertion is reported.
+  initial begin : reset_valid_watch
+    bit low_before;
+    forever begin
+      #(RESET_WATCH_NS - 0.001);
+      low_before = !rst_core_n;
+      #0.001;
+      if ((low_before && !rst_core_n) || (rst_core_n && $realtime - core_reset_rise <= RELEASE_WATCH_NS)) begin
+        reset_valid_samples++;
+        if (smp_valid !== 4'b0000) begin
+          reset_valid_faults++;
+          if (!reset_valid_failed) begin
+            reset_valid_failed = 1'b1;
+            if (!rst_core_n)
+              fail($sformatf("smp_valid %b %0.3f ns into rst_core_n", smp_valid, $realtime - core_reset_fall));
+            else
+              fail($sformatf("smp_valid %b %0.3f ns after the release of rst_core_n", smp_valid,
+                             $realtime - core_reset_rise));
+          end
+        end
+      end
+    end
+  end
+
+  // ==========================================================================
   // Code drivers
   // ==========================================================================
   task automatic drive_codes(input int clock);
@@ -512,6 +570,7 @@
   int         tx_edges        = 0;
   int         tx_words        = 0;
   int         tx_dropped      = 0;
+  int         tx_masked       = 0;
 
   always @(negedge clk_tx) begin
     if (tx_traffic) begin
@@ -542,7 +601,8 @@
       tx_edges++;
   end
 
-  // tx_out after edge k holds the word captured at edge k-1
+  // tx_out after edge k holds the word captured at edge k-1. The transmit reset masks
+  // tx_out_valid without a clock, so a word launched before the fall of rst_tx_n may be dropped.
   always @(negedge clk_tx) begin
     bit loose;
     if (tx_edges >= 3) begin
@@ -555,6 +615,8 @@
       end else if (tx_out_valid != tx_captured[1][256]) begin
         if (loose && !tx_out_valid)
           tx_dropped++;
+        else if (!rst_tx_n && !tx_out_valid)
+          tx_masked++;
         else
           fail($sformatf("tx_out_valid %0b, expected %0b", tx_out_valid, tx_captured[1][256]));
       end else begin
@@ -565,6 +627,55 @@
   end
 
   // ==========================================================================
+  // tx_out_valid in transmit reset
+  // ==========================================================================
+  localparam real TX_PERIOD_NS     = 1.0;
+  localparam real TX_FIRST_RISE_NS = 0.5;
+
+  real      tx_reset_fall       = -1.0e9;
+  int       tx_resets_seen      = 0;
+  longint   tx_reset_samples    = 0;
+  int       tx_reset_faults     = 0;
+  bit       tx_reset_failed     = 1'b0;
+
+  always @(negedge rst_tx_n) begin
+    tx_reset_fall   = $realtime;
+    tx_resets_seen++;
+    tx_reset_failed = 1'b0;
+  end
+
+  // tx_out_valid is sampled 1 ps ahead of every clk_tx rise, the first one included, so that the
+  // sample never races the capture in the neighbour. The watch then waits for the rise itself and
+  // fails if it does not come 1 ps later, so that it cannot drift from the clock unseen.
+  initial begin : tx_reset_watch
+    real  sample_time;
+    bit   low_before;
+    logic valid_before;
+    #(TX_FIRST_RISE_NS - 0.001);
+    forever begin
+      sample_time  = $realtime;
+      low_before   = !rst_tx_n;
+      valid_before = tx_out_valid;
+      @(posedge clk_tx);
+      if ($realtime - sample_time < 0.0005 || $realtime - sample_time > 0.0015) begin
+        fail($sformatf("tx_out_valid watch out of step, clk_tx rose %0.3f ns after the sample",
+                       $realtime - sample_time));
+      end else if (low_before && !rst_tx_n) begin
+        tx_reset_samples++;
+        if (valid_before !== 1'b0) begin
+          tx_reset_faults++;
+          if (!tx_reset_failed) begin
+            tx_reset_failed = 1'b1;
+            fail($sformatf("tx_out_valid %b at the clk_tx rise %0.3f ns into rst_tx_n", valid_before,
+                           $realtime - tx_reset_fall));
+          end
+        end
+      end
+      #(TX_PERIOD_NS - 0.001);
+    end
+  end
+
+  // ==========================================================================
   // Register port
   // ==========================================================================
   real       last_ack_time     = -1.0;
@@ -936,16 +1047,20 @@
     end
   endtask
 
-  // Resets released, register port up; the core stays in reset
+  // Power-up releases of rst_tx_n (5 to 12 ns) and rst_cfg_n (50 to 70 ns), 0.3 ns off the clk_tx
+  // and clk_cfg edges, and the register port up. The core stays in reset.
   task automatic power_up(input bit check_defaults);
+    real cfg_release;
     for (int c = 0; c < 4; c++) begin
       count_first_edge[c] = 0;
       count_last_edge[c]  = 0;
       count_total[c]      = 0;
     end
-    #100.3;
+    cfg_release = 50.3 + real'($urandom_range(19));
+    wait_ns(5.3 + real'($urandom_range(6)));
+    rst_tx_n = 1'b1;
+    wait_ns(cfg_release - $realtime);
     rst_cfg_n = 1'b1;
-    rst_tx_n  = 1'b1;
     expect_atap_cleared("after the power-up rst_cfg_n");
     if (check_defaults)
       check_all_registers("after rst_cfg_n");
@@ -1127,13 +1242,96 @@
     wait_events_settled(1000);
   endtask
 
-  // Rate settled, then the core leaves reset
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
+  // Rate settled, then the core leaves reset 41 to 60 ns later
   task automatic start_core(input int target_rate);
     if (target_rate == 1)
       reg_write(ADDR_CONTROL, registers.control | 1);
     wait_rate(target_rate);
     set_mode(target_rate == 1 ? MODE_B : MODE_A);
-    wait_edges(8);
+    wait_ns(41.0 + real'($urandom_range(19)));
     rst_core_n = 1'b1;
     core_released();
   endtask
@@ -1194,6 +1392,14 @@
     end
     $display("register transfers %0d, transmit words %0d checked, %0d dropped at a reset release",
              cfg_transfers, tx_words, tx_dropped);
+    $display("smp_valid sampled %0d times over %0d assertions of rst_core_n and %0.0f ns after each release, %0d samples high or unknown",
+             reset_valid_samples, core_resets_seen, RELEASE_WATCH_NS, reset_valid_faults);
+    if (reset_valid_samples == 0)
+      fail("smp_valid never sampled during rst_core_n");
+    $display("tx_out_valid sampled at %0d clk_tx rises over %0d assertions of rst_tx_n, %0d samples high or unknown, %0d words masked at the fall",
+             tx_reset_samples, tx_resets_seen, tx_reset_faults, tx_masked);
+    if (tx_reset_samples == 0)
+      fail("tx_out_valid never sampled during rst_tx_n");
     finished = 1'b1;
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -1827,6 +2033,7 @@
     // Core running
     configure_all(7);
     start_core(0);
+    atap_after_core_reset();
     wait_runs(4'b1111, 8, registers.start_bound(0) + 100);
     status_read(status);
     if (status[2] || status[0] || status[1])
@@ -1971,6 +2178,7 @@
       reg_write(8'h20 * (c + 1) + 3, 16);
     wait_events_settled(1000);
     load_with_start();
+    held_request_at_release();
 
     // Unmapped addresses and the full map with the core running
     check_all_registers("with the core running");
@@ -2283,6 +2491,151 @@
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
@@ -2394,6 +2747,11 @@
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
@@ -2634,6 +2992,12 @@
     wait_runs(4'b1111, 8, registers.start_bound(3) + 200);
     enable_on_stale_products();
     $display("enabled on constant codes while adapting: taps compared with those held before");
+
+    // Restarts on constant codes
+    restart_after_load(12);
+    $display("disabled while adapting, loaded and enabled on constant codes: 12 restarts kept the loaded taps");
+    restart_after_adapt_set(12);
+    $display("disabled with ADAPT 0, ADAPT set and enabled on constant codes: 12 restarts kept the held taps");
     finish_test(4'b1111);
   endtask
 
@@ -2973,6 +3337,83 @@
     $display("load with a channel start: ATAP held the loaded taps once STATUS cleared, 12 launch steps on each channel");
   endtask
 
+  // At rate A, 16 clk_cfg cycles span 85 core cycles, so clk_cfg meets the same core edge in the
+  // same decimation phase only every 32. A write launched at step k of 32 therefore stops a
+  // channel in a state that changes with k.
+  task automatic wait_cfg_step(input int step);
+    do begin
+      @(posedge clk_cfg);
+      #0.001;
+    end while (cfg_rise_count % 32 != step);
+  endtask
+
+  // Constant codes from the enable on make every product after the start 0, so no update that
+  // uses only samples after the start can move a tap, and ATAP must keep the taps of the start
+  task automatic enable_on_zero_products(input int channel, input int expected [12], input string context_text);
+    source[channel] = SOURCE_DC;
+    reg_write(ADDR_CONTROL, registers.control | (32'h10 << channel));
+    wait_runs(4'b0001 << channel, 8, registers.start_bound(channel) + 100);
+    wait_ns(100.0);
+    expect_atap(channel, expected, context_text);
+
+    // A load of the programmed taps brings the checker back in step if they moved
+    load_taps(4'b0001 << channel);
+    wait_events_settled(1000);
+    source[channel] = SOURCE_RANDOM;
+  endtask
+
+  // Each round disables one channel while it adapts, loads new taps at clk_cfg step 'round' and
+  // enables the channel again, which must start with the loaded taps
+  task automatic restart_after_load(input int rounds);
+    int taps [12];
+    int channel;
+    for (int round = 0; round < rounds; round++) begin
+      channel = round % 4;
+      reg_write(8'h20 * (channel + 1) + 4, 1);
+      wait_events_settled(1000);
+      wait_runs(4'b0001 << channel, 16, registers.start_bound(channel) + 200);
+      reg_write(ADDR_CONTROL, registers.control & ~(32'h10 << channel));
+      wait_edges(20);
+
+      taps_for(channel, 10 + round, taps);
+      for (int i = 0; i < 4 * taps_count; i++)
+        reg_write(8'h20 * (channel + 1) + 8'h08 + 8'(i), 32'(taps[i]));
+      wait_transfers(1000.0);
+      wait_cfg_step(round);
+      load_taps(4'b0001 << channel);
+      wait_transfers(1000.0);
+      expect_atap(channel, registers.taps[channel], "after a load while disabled and adapting");
+      enable_on_zero_products(channel, registers.taps[channel],
+                              $sformatf("after an enable with ADAPT 1 and the loaded taps (step %0d)", round));
+    end
+  endtask
+
+  // Each round disables one channel at clk_cfg step 'round' with ADAPT 0, sets ADAPT and enables
+  // the channel again, which must start with the taps it held
+  task automatic restart_after_adapt_set(input int rounds);
+    int held [12];
+    int channel;
+    for (int round = 0; round < rounds; round++) begin
+      channel = round % 4;
+      reg_write(8'h20 * (channel + 1) + 4, 0);
+      wait_events_settled(1000);
+      wait_transfers(1000.0);
+      wait_runs(4'b0001 << channel, 16, registers.start_bound(channel) + 200);
+      wait_cfg_step(round);
+      reg_write(ADDR_CONTROL, registers.control & ~(32'h10 << channel));
+      wait_edges(20);
+
+      read_atap_words(channel, held);
+      reg_write(8'h20 * (channel + 1) + 4, 1);
+      wait_transfers(1000.0);
+      enable_on_zero_products(channel, held,
+                              $sformatf("after an enable with ADAPT set while disabled (step %0d)", round));
+    end
+    for (int c = 0; c < 4; c++)
+      reg_write(8'h20 * (c + 1) + 4, 0);
+    wait_events_settled(1000);
+  endtask
+
   // Earliest accepted transfer after each reset pin, and register-side STATUS cases
   task automatic run_reset_release();
     bit [31:0] status;
@@ -3092,7 +3533,7 @@
       "rate_switch":   limit = 30000.0;
       "resets":        limit = 30000.0;
       "reset_phases":  limit = 60000.0;
-      "gating":        limit = 30000.0;
+      "gating":        limit = 60000.0;
       "tx_bus":        limit = 10000.0;
       "reset_release": limit = 20000.0;
       default:         limit = 10.0;
