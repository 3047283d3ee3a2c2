# ----------------------------------------------------------------------
# skew_single.tcl   Scan clock arrivals at SS, one corner alone
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir clock_trees.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(SKEW_DEF)
read_spef $::env(SKEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

proc rise_arrival {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        return ""
    }
    set rise_edge [lindex [[lindex $clocks 0] waveform] 0]
    return [expr {[get_property $pin arrival_max_rise] - [sta::time_sta_ui $rise_edge]}]
}

# Register and macro clock pins
set out [open $::env(SKEW_OUT).new w]
foreach sink [clock_sinks] {
    lassign $sink pin kind branch
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
        continue
    }
    puts $out [format "sink %s %s %.3f" [get_full_name $pin] $branch $arrival]
}

# Delay chain ahead of each test mux, from the far end to the mux
set block [ord::get_db_block]
foreach which {tx cfg} {
    set mux_pin [get_pins u_${which}_test_mux?u_nand_scan/A]
    set chain {}
    set net [[$block findITerm [get_full_name $mux_pin]] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clk_scan_delay_${which}* [$driver getName]]} {
            break
        }
        set chain [linsert $chain 0 [$driver getName]]
        set net [[$driver findITerm A] getNet]
    }
    set begin [expr {[llength $chain] > 0 ? [rise_arrival [get_pins [lindex $chain 0]/A]] : [rise_arrival $mux_pin]}]
    puts $out [format "chain %s %.3f %.3f %s" $which $begin [rise_arrival $mux_pin] $chain]
}
close $out
file rename -force $::env(SKEW_OUT).new $::env(SKEW_OUT)
