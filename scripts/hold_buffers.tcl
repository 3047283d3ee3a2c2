# ----------------------------------------------------------------------
# hold_buffers.tcl   Hold buffers by endpoint, slack of one mode
# ----------------------------------------------------------------------

set def_file     $::env(CHECK_DEF)
set spef_file    $::env(CHECK_SPEF)
set sdc_file     $::env(CHECK_SDC)
set platform_dir $::env(PLATFORM_DIR)
set out_file     $::env(CHECK_OUT)
set mode         [file rootname [file tail $sdc_file]]

# ======================================================================
# Layout, SS and FF libraries
# ======================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

define_corners ss ff
set lib_dir $platform_dir/lib/NLDM
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
}

# ======================================================================
# Hold buffer chains and the pins they end on
# ======================================================================

# Repair names its hold buffers hold<N> and may also resize a port buffer to a delay cell. A chain
# is followed to the first pin that is neither.
proc is_hold_cell {inst} {
    return [expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

set block [ord::get_db_block]
set chains [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
        continue
    }
    set driver_net [[$inst findITerm A] getNet]
    set upstream 0
    foreach iterm [$driver_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [is_hold_cell [$iterm getInst]]} {
            set upstream 1
        }
    }
    if {$upstream} {
        continue
    }
    # chain head: walk down, counting buffers and area
    set count 0
    set area 0.0
    set nets [list [[$inst findITerm Y] getNet]]
    set sinks {}
    set count 1
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set load [$iterm getInst]
            if {[is_hold_cell $load]} {
                incr count
                set master [$load getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
                lappend nets [[$load findITerm Y] getNet]
            } else {
                lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks [$bterm getName]
        }
    }
    dict set chains [$inst getName] [list $count $area $sinks]
}

# ======================================================================
# Worst hold path to each sink at each corner
# ======================================================================

set out [open $out_file w]
puts $out "# mode $mode"
puts $out "# layout [file tail $def_file], SPEF [file tail $spef_file]"
puts $out "# head buffers area_um2 sink kind corner slack_ps from_clock to_clock start startpoint endpoint"
dict for {head info} $chains {
    lassign $info count area sinks
    foreach sink $sinks {
        set pin [get_pins -quiet $sink]
        if {$pin eq ""} {
            set pin [get_ports -quiet $sink]
        }
        set cell [get_cells -quiet -of_objects $pin]
        set master [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
        set name [lindex [split $sink /] end]
        if {[regexp {^fake} $master]} {
            set kind macro
        } elseif {$name eq "SI"} {
            set kind scan_in
        } elseif {$name eq "D"} {
            set kind data
        } elseif {$master eq "port" || [regexp {^output[0-9]+$} [lindex [split $sink /] 0]]} {
            set kind output
        } else {
            set kind logic
        }
        foreach corner {ss ff} {
            set side [expr {$kind in {output logic} ? "-through" : "-to"}]
            set paths [find_timing_paths -path_delay min $side $pin -corner $corner -group_path_count 1]
            if {[llength $paths] == 0} {
                puts $out [format "%s %d %.4f %s %s %s none - - - - -" $head $count $area $sink $kind $corner]
                continue
            }
            set path [lindex $paths 0]
            set from [get_property $path startpoint_clock]
            set to [get_property $path endpoint_clock]
            set startpoint [get_full_name [get_property $path startpoint]]
            set start [expr {[llength [get_ports -quiet $startpoint]] ? "port" : "register"}]
            set endpoint [get_full_name [get_property $path endpoint]]
            puts $out [format "%s %d %.4f %s %s %s %.2f %s %s %s %s %s" $head $count $area $sink $kind $corner \
                [get_property $path slack] [expr {$from eq "" ? "-" : [get_name $from]}] \
                [expr {$to eq "" ? "-" : [get_name $to]}] $start $startpoint $endpoint]
        }
    }
}
set delay_cells 0
set cells 0
foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} {
        incr cells
        if {[string match HB* [[$inst getMaster] getName]]} {
            incr delay_cells
        }
    }
}
puts $out "# end [dict size $chains] chains, $cells cells, $delay_cells delay cells"
close $out
puts "hold_buffers: $mode, [dict size $chains] chains"
