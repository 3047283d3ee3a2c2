diff -ru a/constraints/crossings.tcl b/constraints/crossings.tcl
--- a/constraints/crossings.tcl
+++ b/constraints/crossings.tcl
@@ -104,13 +104,18 @@
   set_max_delay $period($cfg_clock) -ignore_clock_latency -from $core_in_reset -to [get_clocks $cfg_clock]
   set_false_path -hold                                    -from $core_in_reset -to [get_clocks $cfg_clock]
 
+  # The core reset clears the configuration acknowledge and the tap-copy request one core period
+  # or more before it releases STATUS[2]. Both must still reach their synchronizers first, so they
+  # are bounded far below one core period at the speed grade, 888.9 ps (specification, section 6.2).
+  set reset_order_bound 400.0
+
   # Acknowledge of each channel's configuration handshake into its synchronizer
-  set_max_delay $period($cfg_clock) -ignore_clock_latency -from $config_acks -to [get_clocks $cfg_clock]
-  set_false_path -hold                                    -from $config_acks -to [get_clocks $cfg_clock]
+  set_max_delay $reset_order_bound -ignore_clock_latency -from $config_acks -to [get_clocks $cfg_clock]
+  set_false_path -hold                                   -from $config_acks -to [get_clocks $cfg_clock]
 
   # Request of each channel's tap read-back handshake into its synchronizer
-  set_max_delay $period($cfg_clock) -ignore_clock_latency -from $readback_reqs -to [get_clocks $cfg_clock]
-  set_false_path -hold                                    -from $readback_reqs -to [get_clocks $cfg_clock]
+  set_max_delay $reset_order_bound -ignore_clock_latency -from $readback_reqs -to [get_clocks $cfg_clock]
+  set_false_path -hold                                   -from $readback_reqs -to [get_clocks $cfg_clock]
 
   # Adapted-tap copy, held while its request is high and taken only after the synchronized request
   set_max_delay $period($cfg_clock) -ignore_clock_latency -from $readback_copies -to [get_clocks $cfg_clock]
diff -ru a/constraints/interfaces.tcl b/constraints/interfaces.tcl
--- a/constraints/interfaces.tcl
+++ b/constraints/interfaces.tcl
@@ -33,6 +33,12 @@
 set_output_delay {*}$outside -max $sample_output_max $samples
 set_output_delay {*}$outside -min $sample_output_min $samples
 
+# The core reset masks smp_valid without a clock, so its assertion is not timed. Every core edge
+# of the reset clears the output register, which is therefore 0 when the reset is released, and
+# the mask never changes smp_valid at a clock edge (testbench check of smp_valid across every
+# core reset release).
+set_false_path -from [get_cells {u_reset_core.sync_stage2*}] -to [get_ports {smp_valid[*]}]
+
 # ----------------------------------------------------------------
 # North and south, transmit bus
 # ----------------------------------------------------------------
@@ -42,6 +48,12 @@
 set_output_delay {*}$outside -max $tx_output_max [get_ports {tx_out_data[*] tx_out_valid}]
 set_output_delay {*}$outside -min $tx_output_min [get_ports {tx_out_data[*] tx_out_valid}]
 
+# The transmit reset masks tx_out_valid without a clock, so its assertion is not timed. Every
+# clk_tx edge of the reset clears the valid registers, which are therefore 0 when the reset is
+# released, and the mask never changes tx_out_valid at a clock edge (testbench checks of
+# tx_out_valid at every clk_tx edge during rst_tx_n and after each release).
+set_false_path -from [get_cells {u_reset_tx.sync_stage2*}] -to [get_ports tx_out_valid]
+
 # ----------------------------------------------------------------
 # North, register port
 # ----------------------------------------------------------------
