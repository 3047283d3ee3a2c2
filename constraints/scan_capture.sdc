# ----------------------------------------------------------------
# scan_capture.sdc   Scan capture mode, every flop on clk_scan
# ----------------------------------------------------------------

set mode        scan_capture
set scan_enable free

source [file join [file dirname [info script]] scan_test.tcl]
