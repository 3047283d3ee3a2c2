# ----------------------------------------------------------------------
# hold_single.tcl   Hold endpoints of one mode at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(HOLD_CORNER)
set libraries [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
foreach lib $libraries {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Endpoint and slack of every path under the margin
set out [open $::env(HOLD_OUT).new w]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(HOLD_MARGIN)] {
    puts $out [format "%s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
file rename -force $::env(HOLD_OUT).new $::env(HOLD_OUT)
