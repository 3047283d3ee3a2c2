# ----------------------------------------------------------------
# scan_test.tcl   Scan test constraints shared by shift and capture
# ----------------------------------------------------------------

set core_clock clk_scan
set tx_clock   clk_scan
set cfg_clock  clk_scan

# ----------------------------------------------------------------
# Tester timing (ps)
# ----------------------------------------------------------------
# Interface document, section 4.3: at the clk_scan pin, every input
# changes 3.0 ns after a rising edge and every output is strobed 3.0 ns
# before one, each within 0.5 ns. The budgets count from the port
# registers' mean arrival, which lies up to 0.5 ns after the pin edge.
set tester_drive         3000.0
set tester_strobe        3000.0
set tester_skew           500.0
set scan_insertion_most   500.0

set tester_input_max  [expr {$tester_drive + $tester_skew}]
set tester_input_min  [expr {$tester_drive - $tester_skew - $scan_insertion_most}]
set tester_output_max [expr {$tester_strobe + $tester_skew + $scan_insertion_most}]
set tester_output_min [expr {$tester_strobe - $tester_skew}]
foreach ports {code tx cfg scan} {
  set ${ports}_input_max  $tester_input_max
  set ${ports}_input_min  $tester_input_min
}
foreach ports {sample tx cfg scan} {
  set ${ports}_output_max $tester_output_max
  set ${ports}_output_min $tester_output_min
}

set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# ----------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------
# Shift holds every scan flop on its scan input. Capture leaves scan_en to the tester, so that its
# paths to the SE pins are timed and both inputs of every scan flop are checked.
if {$scan_enable ne "free"} {
  set_case_analysis $scan_enable [get_ports scan_en]
}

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
