# ----------------------------------------------------------------
# scan_shift.sdc   Scan shift mode, every scan flop on clk_scan
# ----------------------------------------------------------------

set mode       scan_shift
set core_clock clk_scan
set tx_clock   clk_scan
set cfg_clock  clk_scan

# ----------------------------------------------------------------
# Port budgets (ps)
# ----------------------------------------------------------------
# The tester drives every input 3.0 ns after the clk_scan edge and
# samples every output 3.0 ns before the next one.
set code_input_max    3000.0
set code_input_min       0.0
set sample_output_max 3000.0
set sample_output_min    0.0
set tx_input_max      3000.0
set tx_input_min         0.0
set tx_output_max     3000.0
set tx_output_min        0.0
set cfg_input_max     3000.0
set cfg_input_min        0.0
set cfg_output_max    3000.0
set cfg_output_min       0.0
set scan_input_max    3000.0
set scan_input_min       0.0
set scan_output_max   3000.0
set scan_output_min      0.0

set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# ----------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------
# Scan test: clk_scan passes every test mux and branch S, and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints interfaces.tcl]
source [file join $constraints crossings.tcl]
