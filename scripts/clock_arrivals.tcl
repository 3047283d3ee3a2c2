# ----------------------------------------------------------------------
# clock_arrivals.tcl   Clock arrival at every register, one mode
# ----------------------------------------------------------------------

set def_file     $::env(CHECK_DEF)
set spef_file    [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc_file     $::env(CHECK_SDC)
set platform_dir $::env(PLATFORM_DIR)
set out_file     $::env(CHECK_OUT)
set mode         [file rootname [file tail $sdc_file]]

# ======================================================================
# Layout and SS libraries
# ======================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_def $def_file

# ======================================================================
# Mode constraints, propagated clocks, parasitics
# ======================================================================

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Without SPEF the wires are estimated from placement. Clock wires are
# taken as CHECK_CLOCK_LAYER, the layer class the trunk is routed on.
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF [file tail $spef_file]"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::env(CHECK_CLOCK_LAYER)
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires as $::env(CHECK_CLOCK_LAYER)"
}

# ======================================================================
# Latest arrival of both edges at every register clock pin
# ======================================================================

# Macro clock pins are added by name, since not every one of them is a register pin to the timer.
set registers [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {clk wclk rclk} {
            lappend registers {*}[get_pins -quiet "[$inst getName]/$name"]
        }
    }
}

set out [open $out_file w]
puts $out "# mode $mode"
puts $out "# layout [file tail $def_file]"
puts $out "# parasitics $parasitics"
puts $out "# corner SS, late derates of the mode's constraints"
puts $out "# pin cell clocks rise_ps fall_ps"
set done [dict create]
foreach pin $registers {
    set name [get_full_name $pin]
    if {[dict exists $done $name]} {
        continue
    }
    dict set done $name 1
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        puts $out [format "%s %s none inf inf" $name $cell]
        continue
    }

    # latency of each edge from the clock's own edge; a pin of two clocks is listed with both
    lassign [[lindex $clocks 0] waveform] rise_edge fall_edge
    set rise [expr {[get_property $pin arrival_max_rise] - [sta::time_sta_ui $rise_edge]}]
    set fall [expr {[get_property $pin arrival_max_fall] - [sta::time_sta_ui $fall_edge]}]
    set names [join [lsort [lmap clock $clocks {get_name $clock}]] ,]
    puts $out [format "%s %s %s %.3f %.3f" $name $cell $names $rise $fall]
}
puts $out "# end [dict size $done]"
close $out
puts "clock_arrivals: $mode, [dict size $done] register clock pins"
