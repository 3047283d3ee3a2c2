# ----------------------------------------------------------------
# rate_b.sdc   Rate B mode, core on clk_b
# ----------------------------------------------------------------

set mode       rate_b
set core_clock clk_b
set tx_clock   clk_tx
set cfg_clock  clk_cfg

# ----------------------------------------------------------------
# Port budgets (ps)
# ----------------------------------------------------------------
set code_input_max     533.0
set code_input_min      40.0
set sample_output_max  667.0
set sample_output_min  -30.0
set tx_input_max       450.0
set tx_input_min         0.0
set tx_output_max      450.0
set tx_output_min        0.0
set cfg_input_max     2750.0
set cfg_input_min        0.0
set cfg_output_max    2750.0
set cfg_output_min       0.0

set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# ----------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------
# Functional mode: the test muxes pass their functional clocks and the resets act
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# Branch A of the clock mux held off, so that clk_b alone reaches the core
set_case_analysis 0 [get_pins {u_clock_mux.u_nand_a/B}]

source [file join $constraints interfaces.tcl]
source [file join $constraints crossings.tcl]
