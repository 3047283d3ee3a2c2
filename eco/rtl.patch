diff -ru a/rtl/dbe_channel_ctrl.sv b/rtl/dbe_channel_ctrl.sv
--- a/rtl/dbe_channel_ctrl.sv
+++ b/rtl/dbe_channel_ctrl.sv
@@ -54,6 +54,7 @@
   logic       generation;
   logic       applied_generation;
   logic       readback_ack_seen;
+  logic       taps_loaded;
   logic       capture;
   logic [3:0] quiet_count;
 
@@ -173,7 +174,11 @@
     .data_in  (readback_acknowledge),
     .data_out (readback_ack_seen));
 
-  assign capture = !readback_request && !readback_ack_seen && !reset;
+  // The LMS taps have no reset and take a value only at the channel's tap load, so after a core
+  // reset no copy is made until the first load has landed. A copy also waits for a later load.
+  assign taps_loaded = configured && !load_pending && !tap_load;
+
+  assign capture = !readback_request && !readback_ack_seen && !reset && taps_loaded;
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ru a/rtl/dbe_estimator.sv b/rtl/dbe_estimator.sv
--- a/rtl/dbe_estimator.sv
+++ b/rtl/dbe_estimator.sv
@@ -234,6 +234,9 @@
     .product_nonzero  (product_nonzero),
     .products_valid   (products_valid));
 
+  // The first edge of a channel start carries the reset, while y_valid and products_valid still
+  // hold their values from before the gate closed: no update is made at a reset edge, so that a
+  // start keeps the working taps as loaded or held.
   dbe_lms #(
     .ERR_TAPS (ERR_TAPS)
   ) u_lms (
@@ -242,7 +245,7 @@
     .tap_load         (tap_load),
     .tap_prog         (tap_prog),
     .y_sample         (y_sample),
-    .y_valid          (y_valid),
+    .y_valid          (y_valid && !rst),
     .product_negative (product_negative),
     .product_nonzero  (product_nonzero),
     .products_valid   (products_valid),
diff -ru a/rtl/dbe_register_file.sv b/rtl/dbe_register_file.sv
--- a/rtl/dbe_register_file.sv
+++ b/rtl/dbe_register_file.sv
@@ -71,13 +71,22 @@
     if (reset) begin
       rate_select <= 1'b0;
       channel_enable <= 4'hF;
-      slip_toggle <= 1'b0;
     end
     else if (global_write && (offset == 5'h01)) begin
       rate_select <= write_data[0];
       channel_enable <= write_data[7:4];
     end
-    else if (global_write && (offset == 5'h03) && write_data[0]) begin
+  end
+
+  // The core takes every change of the slip toggle as a slip, so rst_cfg_n alone leaves the toggle
+  // as it is. Cleared by it, the toggle would slip the phase once more after an odd number of
+  // slips. It is cleared while STATUS[2] shows the core in reset instead, which flushes the value
+  // into the core's synchronizer and gives the toggle a known value at power-up.
+  always_ff @(posedge clk) begin
+    if (status[2]) begin
+      slip_toggle <= 1'b0;
+    end
+    else if (!reset && global_write && (offset == 5'h03) && write_data[0]) begin
       slip_toggle <= ~slip_toggle;
     end
   end
diff -ru a/rtl/dbe_register_port.sv b/rtl/dbe_register_port.sv
--- a/rtl/dbe_register_port.sv
+++ b/rtl/dbe_register_port.sv
@@ -154,6 +154,7 @@
     dbe_tap_receiver #(.ERR_TAPS(ERR_TAPS)) u_receiver (
       .clk                  (clk),
       .reset                (reset),
+      .core_in_reset        (core_reset_seen),
       .readback_request     (readback_request[c]),
       .readback_taps        (readback_taps[c]),
       .readback_current     (readback_current[c]),
diff -ru a/rtl/dbe_tap_receiver.sv b/rtl/dbe_tap_receiver.sv
--- a/rtl/dbe_tap_receiver.sv
+++ b/rtl/dbe_tap_receiver.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                      clk,
   input  logic                      reset,
+  input  logic                      core_in_reset,
   input  logic                      readback_request,
   input  logic [48*ERR_TAPS-1:0]    readback_taps,
   input  logic                      readback_current,
@@ -20,6 +21,7 @@
 
   logic request_seen;
   logic take;
+  logic take_copy;
   logic copy_current;
   logic copy_generation;
 
@@ -30,28 +32,39 @@
 
   assign take = request_seen && !readback_acknowledge;
 
+  // No copy while the core is in reset, because until its first clock edge the core's request
+  // and taps hold their power-up values. Such a request is still acknowledged.
+  assign take_copy = take && !core_in_reset;
+
   // Four-phase acknowledge
   always_ff @(posedge clk) begin
     if (reset) begin
       readback_acknowledge <= 1'b0;
+    end
+    else if (take) begin
+      readback_acknowledge <= 1'b1;
+    end
+    else if (!request_seen) begin
+      readback_acknowledge <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
       copy_valid <= 1'b0;
       copy_current <= 1'b0;
       copy_generation <= 1'b0;
     end
-    else if (take) begin
-      readback_acknowledge <= 1'b1;
+    else if (take_copy) begin
       copy_valid <= 1'b1;
       copy_current <= readback_current;
       copy_generation <= readback_generation;
     end
-    else if (!request_seen) begin
-      readback_acknowledge <= 1'b0;
-    end
   end
 
   // Last received copy. It has no reset, since copy_valid makes ATAP read 0 until a copy arrives.
   always_ff @(posedge clk) begin
-    if (take) begin
+    if (take_copy) begin
       adapted_taps <= readback_taps;
     end
   end
diff -ru a/rtl/dbe_tx_bus.sv b/rtl/dbe_tx_bus.sv
--- a/rtl/dbe_tx_bus.sv
+++ b/rtl/dbe_tx_bus.sv
@@ -42,7 +42,12 @@
     end
   end
 
+  // The reset clears the register only at a clk_tx edge, the edge at which the neighbour captures
+  // it, so at the first edge after power-up the neighbour would take its power-up value. The reset
+  // synchronizer's output is asserted without a clock and masks tx_out_valid from the fall of
+  // rst_tx_n. At its release the register is already 0, so the mask never changes tx_out_valid at
+  // a clock edge.
   assign tx_out_data = south_data;
-  assign tx_out_valid = south_valid;
+  assign tx_out_valid = south_valid & ~reset;
 
 endmodule
diff -ru a/rtl/zurna_dbe.sv b/rtl/zurna_dbe.sv
--- a/rtl/zurna_dbe.sv
+++ b/rtl/zurna_dbe.sv
@@ -88,6 +88,7 @@
   logic [3:0][15:0]                sample;
   logic [3:0]                      sample_valid;
   logic [63:0]                     east_data;
+  logic [3:0]                      valid_register;
   logic [3:0]                      east_valid;
 
   // ----------------------------------------------------------------
@@ -453,7 +454,13 @@
     .sample_data  (east_data),
     .sample_valid (east_valid),
     .smp_data     (smp_data),
-    .smp_valid    (smp_valid));
+    .smp_valid    (valid_register));
+
+  // The core clock may be stopped during a core reset, at power-up until the clock mux leaves its
+  // own reset, so the output register alone could hold its power-up value. The reset synchronizer's
+  // output is asserted without a clock and masks smp_valid from the fall of rst_core_n. At its
+  // release the register is already 0, so the mask never changes smp_valid at a clock edge.
+  assign smp_valid = valid_register & ~{4{core_reset}};
 
   // ----------------------------------------------------------------
   // Transmit bus
