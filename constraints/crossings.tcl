# ----------------------------------------------------------------
# crossings.tcl   Bounds on clock-domain crossings and reset pins
# ----------------------------------------------------------------

# Every crossing below starts at the registers that launch it and ends
# in a 2-flop synchronizer or in held data qualified by one. Each is
# bounded at one period of the destination clock, and its hold check is
# dropped, since the receiver takes any arrival. A path between two
# clocks that starts anywhere else keeps its timing at the clock edges,
# so an unlisted crossing shows as a violation instead of passing.

set rate_request     [get_cells {u_regs.u_register_file.rate_select*}]
set token_a          [get_cells {u_clock_mux.token_a*}]
set token_b          [get_cells {u_clock_mux.token_b*}]
set drain_a          [get_cells {u_clock_mux.drain_a$*}]
set drain_b          [get_cells {u_clock_mux.drain_b$*}]
set enable_a         [get_cells {u_clock_mux.enable_a*}]
set enable_b         [get_cells {u_clock_mux.enable_b*}]
set core_in_reset    [get_cells {u_reset_core.sync_stage2*}]

set channel_enables  [get_cells {u_regs.u_register_file.channel_enable*}]
set slip_toggle      [get_cells {u_regs.u_register_file.slip_toggle*}]
set config_requests  [get_cells {u_regs.g_channel*.u_sender.config_request*}]
set config_snapshots [get_cells {u_regs.g_channel*.u_sender.snapshot* u_regs.g_channel*.u_sender.generation*}]
set readback_acks    [get_cells {u_regs.g_channel*.u_receiver.readback_acknowledge*}]

set config_acks      [get_cells {u_ctrl*.config_acknowledge*}]
set readback_reqs    [get_cells {u_ctrl*.readback_request*}]
set readback_copies  [get_cells {u_ctrl*.readback_taps* u_ctrl*.readback_current* u_ctrl*.readback_generation*}]

# ----------------------------------------------------------------
# Into clk_a: clock mux branch A
# ----------------------------------------------------------------
# Rate request (CONTROL.rate) into the select synchronizer of branch A
set_max_delay $period(clk_a) -ignore_clock_latency -from $rate_request -to [get_clocks clk_a]
set_false_path -hold                               -from $rate_request -to [get_clocks clk_a]

# Mux token of branch B, a toggle, into the token synchronizer of branch A
set_max_delay $period(clk_a) -ignore_clock_latency -from $token_b -to [get_clocks clk_a]
set_false_path -hold                               -from $token_b -to [get_clocks clk_a]

# ----------------------------------------------------------------
# Into clk_b: clock mux branch B
# ----------------------------------------------------------------
# Rate request (CONTROL.rate) into the select synchronizer of branch B
set_max_delay $period(clk_b) -ignore_clock_latency -from $rate_request -to [get_clocks clk_b]
set_false_path -hold                               -from $rate_request -to [get_clocks clk_b]

# Mux token of branch A, a toggle, into the token synchronizer of branch B
set_max_delay $period(clk_b) -ignore_clock_latency -from $token_a -to [get_clocks clk_b]
set_false_path -hold                               -from $token_a -to [get_clocks clk_b]

# ----------------------------------------------------------------
# Into the core clock
# ----------------------------------------------------------------
# The drain flag of the branch that runs the core is timed on its own clock
if {$core_clock ne "clk_a"} {
  # Drain flag of branch A into its own synchronizer on the core clock
  set_max_delay $period($core_clock) -ignore_clock_latency -from $drain_a -to [get_clocks $core_clock]
  set_false_path -hold                                     -from $drain_a -to [get_clocks $core_clock]
}
if {$core_clock ne "clk_b"} {
  # Drain flag of branch B into its own synchronizer on the core clock
  set_max_delay $period($core_clock) -ignore_clock_latency -from $drain_b -to [get_clocks $core_clock]
  set_false_path -hold                                     -from $drain_b -to [get_clocks $core_clock]
}

# In scan shift the register port and the core share clk_scan and have no crossing
if {$cfg_clock ne $core_clock} {
  # Channel enable bits into the enable synchronizer of each channel
  set_max_delay $period($core_clock) -ignore_clock_latency -from $channel_enables -to [get_clocks $core_clock]
  set_false_path -hold                                     -from $channel_enables -to [get_clocks $core_clock]

  # Slip command, a toggle, into the slip synchronizer
  set_max_delay $period($core_clock) -ignore_clock_latency -from $slip_toggle -to [get_clocks $core_clock]
  set_false_path -hold                                     -from $slip_toggle -to [get_clocks $core_clock]

  # Request of each channel's configuration handshake into its synchronizer
  set_max_delay $period($core_clock) -ignore_clock_latency -from $config_requests -to [get_clocks $core_clock]
  set_false_path -hold                                     -from $config_requests -to [get_clocks $core_clock]

  # Configuration snapshot, held while its request is high and taken only after the synchronized request
  set_max_delay $period($core_clock) -ignore_clock_latency -from $config_snapshots -to [get_clocks $core_clock]
  set_false_path -hold                                     -from $config_snapshots -to [get_clocks $core_clock]

  # Acknowledge of each channel's tap read-back handshake into its synchronizer
  set_max_delay $period($core_clock) -ignore_clock_latency -from $readback_acks -to [get_clocks $core_clock]
  set_false_path -hold                                     -from $readback_acks -to [get_clocks $core_clock]
}

# ----------------------------------------------------------------
# Into the register port
# ----------------------------------------------------------------
# STATUS rate bit of branch A into its synchronizer on the register port clock
set_max_delay $period($cfg_clock) -ignore_clock_latency -from $enable_a -to [get_clocks $cfg_clock]
set_false_path -hold                                    -from $enable_a -to [get_clocks $cfg_clock]

# STATUS rate bit of branch B into its synchronizer on the register port clock
set_max_delay $period($cfg_clock) -ignore_clock_latency -from $enable_b -to [get_clocks $cfg_clock]
set_false_path -hold                                    -from $enable_b -to [get_clocks $cfg_clock]

if {$cfg_clock ne $core_clock} {
  # STATUS core-in-reset bit into its synchronizer on the register port clock
  set_max_delay $period($cfg_clock) -ignore_clock_latency -from $core_in_reset -to [get_clocks $cfg_clock]
  set_false_path -hold                                    -from $core_in_reset -to [get_clocks $cfg_clock]

  # Acknowledge of each channel's configuration handshake into its synchronizer
  set_max_delay $period($cfg_clock) -ignore_clock_latency -from $config_acks -to [get_clocks $cfg_clock]
  set_false_path -hold                                    -from $config_acks -to [get_clocks $cfg_clock]

  # Request of each channel's tap read-back handshake into its synchronizer
  set_max_delay $period($cfg_clock) -ignore_clock_latency -from $readback_reqs -to [get_clocks $cfg_clock]
  set_false_path -hold                                    -from $readback_reqs -to [get_clocks $cfg_clock]

  # Adapted-tap copy, held while its request is high and taken only after the synchronized request
  set_max_delay $period($cfg_clock) -ignore_clock_latency -from $readback_copies -to [get_clocks $cfg_clock]
  set_false_path -hold                                    -from $readback_copies -to [get_clocks $cfg_clock]
}

# ----------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------
# Each reset pin enters the reset synchronizer of its own domain
set_max_delay $period($core_clock) -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks $core_clock]
set_max_delay $period($tx_clock)   -ignore_clock_latency -from [get_ports rst_tx_n]   -to [get_clocks $tx_clock]
set_max_delay $period($cfg_clock)  -ignore_clock_latency -from [get_ports rst_cfg_n]  -to [get_clocks $cfg_clock]

# rst_cfg_n also enters the clock mux through a falling-edge synchronizer in each branch
set_max_delay $period(clk_a) -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_clocks clk_a]
set_max_delay $period(clk_b) -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_clocks clk_b]

# No removal check on the asynchronous reset pins, whose release the synchronizers retime
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_cfg_n}]
