# ----------------------------------------------------------------------
# reset_order.tcl   Handshakes cleared by the core reset, against it
# ----------------------------------------------------------------------

set def_file     $::env(CHECK_DEF)
set spef_file    $::env(CHECK_SPEF)
set sdc_file     $::env(CHECK_SDC)
set corner       $::env(CHECK_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set out_file     $::env(CHECK_OUT)
set mode         [file rootname [file tail $sdc_file]]

# ======================================================================
# Layout, the corner's libraries, mode constraints and parasitics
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
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

# ======================================================================
# Arrivals
# ======================================================================

# Arrivals include the propagated clock latency; the later edge counts for the handshakes and the
# earlier edge for the core reset.
proc late {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
proc early {pin} {
    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# Every register here takes the rising edge of its clock
proc clock_late {pin} {
    return [get_property $pin arrival_max_rise]
}
proc clock_early {pin} {
    return [get_property $pin arrival_min_rise]
}

# The synchronizer's first stage that a launching register feeds on clk_cfg, with the bound that
# the constraints put on that path
proc crossing_end {launch {ends ""}} {
    set to [expr {$ends eq "" ? [get_clocks clk_cfg] : $ends}]
    set path [lindex [find_timing_paths -from $launch -to $to -path_delay max] 0]
    if {$path eq ""} {
        error "reset order: no path from [get_full_name $launch] to clk_cfg"
    }
    set end [get_property $path endpoint]
    sta::redirect_string_begin
    report_checks -from $launch -to $end -path_delay max
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay\s*$} $text -> bound]} {
        error "reset order: the path from [get_full_name $launch] has no maximum delay"
    }
    # With -ignore_clock_latency the report starts at the launching clock pin, at 0
    if {![regexp -line {^\s*([-0-9.]+)\s+data arrival time\s*$} $text -> delay]} {
        error "reset order: the path from [get_full_name $launch] has no data arrival"
    }
    return [list $end $bound $delay]
}

proc clock_pin {data_pin} {
    return [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "name == CLK"]
}

set reset_launch [get_cells {u_reset_core.sync_stage2*}]
lassign [crossing_end $reset_launch [get_cells {u_regs.u_core_reset_sync.sync_stage1*}]] reset_end reset_bound
set reset_arrival [early $reset_end]
set reset_capture [clock_late [clock_pin $reset_end]]

set out [open $out_file w]
puts $out "mode $mode corner $corner"
puts $out [format "reset %s %s arrival %.1f capture %.1f bound %.1f" [get_full_name $reset_launch] \
    [get_full_name $reset_end] $reset_arrival $reset_capture $reset_bound]
foreach channel {0 1 2 3} {
    foreach name {readback_request config_acknowledge} {
        set launch [get_cells "u_ctrl$channel.$name*"]
        if {[llength $launch] != 1} {
            error "reset order: [llength $launch] registers match u_ctrl$channel.$name"
        }
        lassign [crossing_end $launch] end bound delay
        set capture [clock_early [clock_pin $end]]
        set arrival [late $end]
        # Lag of the cleared handshake behind the released reset, each against its own clk_cfg edge,
        # on the layout and with the handshake's path at its bound
        set lag [expr {($arrival - $capture) - ($reset_arrival - $reset_capture)}]
        set bound_lag [expr {$lag - $delay + $bound}]
        puts $out [format "handshake %s %s arrival %.1f capture %.1f bound %.1f lag %.1f bound_lag %.1f" \
            [get_full_name $launch] [get_full_name $end] $arrival $capture $bound $lag $bound_lag]
    }
}
puts $out "end"
close $out
