# ----------------------------------------------------------------------
# grade_paths.tcl   Failing endpoints of one mode, sorted by class
# ----------------------------------------------------------------------

set def_file     $::env(CHECK_DEF)
set spef_file    $::env(CHECK_SPEF)
set sdc_file     $::env(CHECK_SDC)
set corner       $::env(CHECK_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set out_file     $::env(CHECK_OUT)
set near_ps      [expr {[info exists ::env(CHECK_NEAR_PS)] ? $::env(CHECK_NEAR_PS) : 0.0}]
set mode         [file rootname [file tail $sdc_file]]

# ======================================================================
# Layout, libraries of the corner, wires, constraints
# ======================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
# The memories have typical views only, which every corner reads.
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ======================================================================
# Classes
# ======================================================================

proc is_port {pin} {
    expr {[get_property $pin is_port]}
}

proc on_memory {pin} {
    if {[is_port $pin]} { return 0 }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    expr {[string match fakeregfile* $cell] || [string match fakeram* $cell]}
}

# A register's unit is its module instance below the channel, or below the top
proc unit_of {pin} {
    set parts [lrange [split [get_full_name $pin] ./] 0 end-1]
    if {[string match u_ch* [lindex $parts 0]]} {
        set parts [lrange $parts 1 end]
    }
    if {[llength $parts] < 2} {
        return "registers outside a unit"
    }
    return [lindex $parts 0]
}

# A path between two clocks is a crossing, and the clock mux a class of its own, ahead of the
# others, because its paths run between its branch flops and the mux's own gates.
proc class_of {start end start_clock end_clock} {
    if {[is_port $end]} { return "output ports" }
    if {[is_port $start]} { return "input ports" }
    if {$start_clock ne $end_clock} { return "crossings" }
    if {[string match u_clock_mux* [get_full_name $start]] || [string match u_clock_mux* [get_full_name $end]]} {
        return "clock mux"
    }
    if {[on_memory $start] || [on_memory $end]} { return "memory paths" }
    return "core [unit_of $end]"
}

proc clock_name {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}

# ======================================================================
# Endpoints
# ======================================================================

set out [open $out_file.new w]
puts $out [format "# %s at %s, SPEF %s, DEF %s" $mode $corner [file tail $spef_file] [file tail $def_file]]
puts $out "check\tclass\tslack_ps\tstart\tend\tstart_clock\tend_clock"

set report_file [file rootname $out_file].paths.rpt
file delete $report_file
# Each class's worst path is reported once the endpoints are read, since a report frees the
# path objects that find_timing_paths returned.
foreach {check side} {setup max hold min} {
    set worst_of [dict create]
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $near_ps -sort_by_slack]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set start_clock [clock_name [get_property $path startpoint_clock]]
        set end_clock   [clock_name [get_property $path endpoint_clock]]
        set class [class_of $start $end $start_clock $end_clock]
        puts $out [format "%s\t%s\t%.2f\t%s\t%s\t%s\t%s" $check $class [get_property $path slack] \
            [get_full_name $start] [get_full_name $end] $start_clock $end_clock]
        if {![dict exists $worst_of $class]} {
            dict set worst_of $class [get_full_name $end]
        }
    }
    puts $out [format "# %s worst %.2f tns %.2f" $check [worst_slack -$side] [total_negative_slack -$side]]
    dict for {class end} $worst_of {
        report_checks -path_delay $side -to $end -format full_clock_expanded \
            -fields {capacitance slew fanout} -digits 2 >> $report_file
    }
}
close $out
file rename -force $out_file.new $out_file
