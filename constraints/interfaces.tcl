# ----------------------------------------------------------------
# interfaces.tcl   Port drivers, loads and budgets
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------
set clock_ports [get_ports {clk_a clk_b clk_tx clk_cfg clk_scan}]
set data_inputs [get_ports {rst_core_n rst_tx_n rst_cfg_n mod_q[*] mod_j[*] tx_in_data[*] tx_in_valid
                            cfg_req cfg_we cfg_addr[*] cfg_wdata[*] test_mode scan_en scan_in[*]}]

# Timing views are written without drivers, which would be counted into every arc
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# West, modulator codes
# ----------------------------------------------------------------
set codes   [get_ports {mod_q[*] mod_j[*]}]
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max $code_input_max $codes
set_input_delay {*}$outside -min $code_input_min $codes

# ----------------------------------------------------------------
# East, samples
# ----------------------------------------------------------------
set samples [get_ports {smp_data[*] smp_valid[*]}]
set_output_delay {*}$outside -max $sample_output_max $samples
set_output_delay {*}$outside -min $sample_output_min $samples

# ----------------------------------------------------------------
# North and south, transmit bus
# ----------------------------------------------------------------
set outside [at_mean_arrival $tx_clock]
set_input_delay  {*}$outside -max $tx_input_max  [get_ports {tx_in_data[*] tx_in_valid}]
set_input_delay  {*}$outside -min $tx_input_min  [get_ports {tx_in_data[*] tx_in_valid}]
set_output_delay {*}$outside -max $tx_output_max [get_ports {tx_out_data[*] tx_out_valid}]
set_output_delay {*}$outside -min $tx_output_min [get_ports {tx_out_data[*] tx_out_valid}]

# ----------------------------------------------------------------
# North, register port
# ----------------------------------------------------------------
set requests [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set replies  [get_ports {cfg_ack cfg_rdata[*]}]
set outside  [at_mean_arrival $cfg_clock]
set_input_delay  {*}$outside -max $cfg_input_max  $requests
set_input_delay  {*}$outside -min $cfg_input_min  $requests
set_output_delay {*}$outside -max $cfg_output_max $replies
set_output_delay {*}$outside -min $cfg_output_min $replies

# ----------------------------------------------------------------
# South, scan
# ----------------------------------------------------------------
if {$mode in {scan_shift scan_capture}} {
  set outside [at_mean_arrival clk_scan]
  set_input_delay  {*}$outside -max $scan_input_max  [get_ports {scan_en test_mode scan_in[*]}]
  set_input_delay  {*}$outside -min $scan_input_min  [get_ports {scan_en test_mode scan_in[*]}]
  set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min $scan_output_min [get_ports {scan_out[*]}]
} elseif {[llength [get_pins -quiet */SI]]} {
  # Functional modes, once the chains are stitched
  foreach clock [list $core_clock $tx_clock $cfg_clock] {
    # With scan_en = 0 no chain head takes its scan input, so the path is only bounded
    set_max_delay $period($clock) -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks $clock]
    # A chain tail drives a scan output that carries no meaning outside scan test
    set_max_delay $period($clock) -ignore_clock_latency -from [get_clocks $clock] -to [get_ports {scan_out[*]}]
  }
  # No hold on the bounded chain ends, which the functional modes never use
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_false_path -hold -to   [get_ports {scan_out[*]}]
}
