# ----------------------------------------------------------------
# scan_shift.sdc   Scan shift mode, every scan flop on clk_scan
# ----------------------------------------------------------------

set mode        scan_shift
set scan_enable 1

source [file join [file dirname [info script]] scan_test.tcl]
