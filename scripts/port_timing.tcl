# ----------------------------------------------------------------------
# port_timing.tcl   Slack and load at every port, clocks, power
# ----------------------------------------------------------------------

set libraries_file $::env(CHECK_LIBRARIES)
set design_file    $::env(CHECK_DESIGN)
set top            $::env(CHECK_TOP)
set spef_file      [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc_file       $::env(CHECK_SDC)
set activity       [expr {[info exists ::env(CHECK_ACTIVITY)] ? $::env(CHECK_ACTIVITY) : ""}]
set out_file       $::env(CHECK_OUT)

# ======================================================================
# Libraries, design, wires and constraints
# ======================================================================

set list_file [open $libraries_file]
set libraries [split [string trim [read $list_file]] "\n"]
close $list_file
foreach lib $libraries {
    read_liberty $lib
}
# A routed database or a netlist
if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
} else {
    read_verilog $design_file
    link_design $top
}
if {$spef_file ne ""} {
    read_spef $spef_file
}
# The design is routed, so constraints that ask take the tree as built.
set ::clock_tree_built 1
read_sdc $sdc_file

# ======================================================================
# Slacks and power
# ======================================================================

# Largest total capacitance on the port's net, pins and wire. A top-level
# port's net takes the port's name.
proc port_capacitance {port} {
    set command [list report_net -digits 4 [get_full_name $port]]
    with_output_to_variable text $command
    if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "port_timing: no capacitance for [get_full_name $port]"
    }
    return [expr {$high eq "" ? $low : $high}]
}

set out [open $out_file.new w]
foreach port [concat [all_inputs] [all_outputs]] {
    puts $out [format "port\t%s\t%s\t%s\t%s\t%s" [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min] [port_capacitance $port]]
}

# Register clock pins that each clock reaches
set reached [dict create]
foreach clock [all_clocks] {
    dict set reached [get_name $clock] 0
}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        dict incr reached [get_name $clock]
    }
}
dict for {name count} $reached {
    puts $out [format "clock\t%s\t%d" $name $count]
}

if {$activity ne ""} {
    set_power_activity -global -activity $activity
    set_power_activity -input -activity $activity
    lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
    puts $out [format "power\t%.9g\t%.9g\t%.9g\t%.9g" $internal $switching $leakage $total]
}
close $out
file rename -force $out_file.new $out_file
