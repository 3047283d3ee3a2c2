# ----------------------------------------------------------------
# crossings.tcl   Bounds on clock-domain crossings and reset pins
# ----------------------------------------------------------------

# Every crossing below ends in a 2-flop synchronizer or in held data
# qualified by one. Each is bounded at one period of the destination
# clock, and its hold check is dropped, since the receiver takes any
# arrival.

# ----------------------------------------------------------------
# Into clk_a: clock mux branch A, and the core in rate A
# ----------------------------------------------------------------
# Rate request; in rate A also the channel enables, slip toggle and configuration snapshot
set_max_delay $period(clk_a) -ignore_clock_latency -from [get_clocks $cfg_clock] -to [get_clocks clk_a]
set_false_path -hold                               -from [get_clocks $cfg_clock] -to [get_clocks clk_a]

# Mux token from branch B
set_max_delay $period(clk_a) -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
set_false_path -hold                               -from [get_clocks clk_b] -to [get_clocks clk_a]

# ----------------------------------------------------------------
# Into clk_b: clock mux branch B, and the core in rate B
# ----------------------------------------------------------------
# Rate request; in rate B also the channel enables, slip toggle and configuration snapshot
set_max_delay $period(clk_b) -ignore_clock_latency -from [get_clocks $cfg_clock] -to [get_clocks clk_b]
set_false_path -hold                               -from [get_clocks $cfg_clock] -to [get_clocks clk_b]

# Mux token from branch A
set_max_delay $period(clk_b) -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold                               -from [get_clocks clk_a] -to [get_clocks clk_b]

# ----------------------------------------------------------------
# Into the register port
# ----------------------------------------------------------------
# STATUS bits from branch A; in rate A also the handshake acknowledges and the adapted-tap copy
set_max_delay $period($cfg_clock) -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks $cfg_clock]
set_false_path -hold                                    -from [get_clocks clk_a] -to [get_clocks $cfg_clock]

# STATUS bits from branch B; in rate B also the handshake acknowledges and the adapted-tap copy
set_max_delay $period($cfg_clock) -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks $cfg_clock]
set_false_path -hold                                    -from [get_clocks clk_b] -to [get_clocks $cfg_clock]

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
