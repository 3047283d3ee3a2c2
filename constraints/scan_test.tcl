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
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Scan test: test_mode is held at 1 at its loads, not at its pin, because the timer passes no
# rising edge through a clock gate whose SE pin is held at 1. The four gates' SE pins stay free,
# so that the gated flops are timed on clk_scan. Every other load is held at its value in scan
# test: the test mux selects, the clock mux's test inputs (clk_scan passes branch S) and the reset
# bypasses, which keep every reset synchronizer output inactive. The walk follows the buffers and
# inverters of the pin's tree.
set test_mode_high {}
set test_mode_low  {}
set nets [list [get_nets test_mode] 1]
while {[llength $nets] > 0} {
  set nets [lassign $nets net value]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set out [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend nets $out $value
    } elseif {[regexp {^INV} $master]} {
      lappend nets $out [expr {1 - $value}]
    } elseif {[regexp {^ICG} $master] && [get_property $pin lib_pin_name] eq "SE"} {
      continue
    } elseif {$value} {
      lappend test_mode_high $pin
    } else {
      lappend test_mode_low $pin
    }
  }
}
set test_mode_loads [concat $test_mode_high $test_mode_low]
# Scan branches of the muxes and the reset bypasses, at 1 as in scan test
set_case_analysis 1 $test_mode_high
# Loads behind an inverter of test_mode (the muxes' functional branches), at 0 as in scan test
set_case_analysis 0 $test_mode_low

source [file join $constraints interfaces.tcl]
source [file join $constraints crossings.tcl]
