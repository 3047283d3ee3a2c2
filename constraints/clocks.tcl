# ----------------------------------------------------------------
# clocks.tcl   Clocks, uncertainty and derates of every mode
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clocks (ps)
# ----------------------------------------------------------------
#                  period     setup    hold
array set clock_table {
  clk_a      {    941.176    28.236   8.000 }
  clk_b      {   1333.333    40.000   8.000 }
  clk_tx     {   1000.000    30.000   8.000 }
  clk_cfg    {   5000.000   150.000   8.000 }
  clk_scan   {  10000.000   300.000   8.000 }
}

# The rate A speed grade (specification, section 17) runs clk_a at 1.125 GHz
# with setup uncertainty at 3% of that period; every other clock, budget and
# derate is the base grade's.
if {$mode eq "rate_a_fast"} {
  set clock_table(clk_a) {    888.889    26.667   8.000 }
}

set mode_clocks {clk_a clk_b clk_tx clk_cfg}
if {$mode in {scan_shift scan_capture}} {
  lappend mode_clocks clk_scan
}

foreach clock $mode_clocks {
  lassign $clock_table($clock) period($clock) setup hold
  create_clock -name $clock -period $period($clock) [get_ports $clock]
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold  $hold  [get_clocks $clock]
}

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------
# Derates
# ----------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have typical views only, so they take 10%
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_check 1.10 [get_lib_cells */$macro]
}
