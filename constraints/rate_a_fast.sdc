# ----------------------------------------------------------------
# rate_a_fast.sdc   Rate A speed grade, core on clk_a at 1.125 GHz
# ----------------------------------------------------------------

set mode       rate_a_fast
set core_clock clk_a
set tx_clock   clk_tx
set cfg_clock  clk_cfg

# The mode of rate_a with clk_a at 888.889 ps and 26.667 ps of setup
# uncertainty (clocks.tcl). The port budgets stay in picoseconds, as the
# specification's section 17 states.

# ----------------------------------------------------------------
# Port budgets (ps)
# ----------------------------------------------------------------
set code_input_max     376.0
set code_input_min      40.0
set sample_output_max  470.0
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
# Branch B of the clock mux held off, so that clk_a alone reaches the core
set_case_analysis 0 [get_pins {u_clock_mux.u_nand_b/B}]

source [file join $constraints interfaces.tcl]
source [file join $constraints crossings.tcl]
