# ----------------------------------------------------------------------
# mux_stages.tcl   Clock mux rise and fall delays by stage
# ----------------------------------------------------------------------

set def_file     $::env(CHECK_DEF)
set spef_file    [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc_file     $::env(CHECK_SDC)
set corner       $::env(CHECK_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set out_file     $::env(CHECK_OUT)

# Trial cells as pairs of instance and cell, swapped before the delays are found
set swaps        [expr {[info exists ::env(CHECK_SWAPS)] ? $::env(CHECK_SWAPS) : ""}]

# ======================================================================
# Layout and the corner's libraries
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
set block [ord::get_db_block]

# ======================================================================
# Constraints as the SDF of the switch run is written
# ======================================================================

# Trial cells go in first, since a swap drops the arcs cut below.
foreach {inst cell} $swaps {
    replace_cell $inst $cell
}

set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_pins -quiet {u_clock_mux.u_nand_a/B u_clock_mux.u_nand_b/B}]
unset_timing_derate
set_disable_timing -from B -to Y [get_cells {u_clock_mux.u_nand_a u_clock_mux.u_nand_b}]
set_disable_timing -from C -to Y [get_cells {u_clock_mux.u_nand_a u_clock_mux.u_nand_b}]
set_disable_timing -from B -to Y [get_cells u_clock_mux.u_nand_s]
set_disable_timing -from C -to Y [get_cells u_clock_mux.u_nand_s]

if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# ======================================================================
# Stages from the clk_a pin to the trunk root
# ======================================================================

proc one_pin {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        error "mux_stages: $name matches [llength $pins] pins"
    }
    return $pins
}

set root_inst ""
foreach iterm [[[[$block findInst u_clock_mux.u_buf_out] findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        lappend root_inst [[$iterm getInst] getName]
    }
}
if {[llength $root_inst] != 1} {
    error "mux_stages: u_buf_out drives [llength $root_inst] pins, not the trunk root alone"
}

# The branch A input of u_nand_out is found from its net, since the pin order is free.
set branch_pin ""
foreach iterm [[[[$block findInst u_clock_mux.u_nand_a] findITerm Y] getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "u_clock_mux.u_nand_out"} {
        set branch_pin [[$iterm getMTerm] getName]
    }
}
if {$branch_pin eq ""} {
    error "mux_stages: u_nand_a does not drive u_nand_out"
}
set other_pins [lsearch -all -inline -not -exact {A B C} $branch_pin]

# Stage points
set points [list [get_ports clk_a] \
    [one_pin u_clock_mux.u_nand_a/A] [one_pin u_clock_mux.u_nand_a/Y] \
    [one_pin u_clock_mux.u_nand_out/$branch_pin] [one_pin u_clock_mux.u_nand_out/Y] \
    [one_pin u_clock_mux.u_buf_out/A] [one_pin u_clock_mux.u_buf_out/Y] \
    [one_pin $root_inst/A] [one_pin $root_inst/Y]]
set names {"pin driver, wire" "u_nand_a" "wire" "u_nand_out" "wire" "u_buf_out" "wire" "trunk root"}

# Transition at the end of each stage for a rising clk_a edge
set edge_at_rise {rise fall fall rise rise rise rise rise}

proc other {edge} {
    return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

proc stage_delay {from to edge side} {
    set arcs [get_timing_edges -from $from -to $to]
    if {[llength $arcs] != 1} {
        error "mux_stages: [llength $arcs] timing edges from [get_full_name $from] to [get_full_name $to]"
    }
    set value [get_property $arcs delay_${side}_$edge]
    if {$value eq "" || abs($value) > 1e6} {
        error "mux_stages: no $side $edge delay to [get_full_name $to]"
    }
    return $value
}

# ======================================================================
# Report
# ======================================================================

# The SDF holds one delay per arc, so u_buf_out is timed with the slews of all three branches
# merged at u_nand_out/Y. The second view cuts the clk_b and scan arcs of u_nand_out and gives
# the rate A edges alone, as the chip sees them.
set report [open $out_file w]
puts $report "mux stages at $corner, branch A on u_nand_out/$branch_pin, [file tail $def_file], [expr {$spef_file eq "" ? "placement estimate" : [file tail $spef_file]}]"
if {$swaps ne ""} {
    puts $report "trial cells: $swaps"
}
foreach view {sdf clk_a} {
    if {$view eq "clk_a"} {
        foreach pin $other_pins {
            set_disable_timing -from $pin -to Y [get_cells u_clock_mux.u_nand_out]
        }
    }
    puts $report ""
    puts $report "view $view"
    puts $report [format "%-6s %-18s %9s %9s %9s %9s %9s" delays stage "rise ps" "fall ps" "high ps" \
        "slew r" "slew f"]
    foreach side {min max} {
        set total_rise 0.0
        set total_fall 0.0
        for {set stage 0} {$stage < [llength $names]} {incr stage} {
            set from [lindex $points $stage]
            set to [lindex $points [expr {$stage + 1}]]
            set edge [lindex $edge_at_rise $stage]
            set rise_path [stage_delay $from $to $edge $side]
            set fall_path [stage_delay $from $to [other $edge] $side]
            set slew_rise [get_property $to slew_${side}_$edge]
            set slew_fall [get_property $to slew_${side}_[other $edge]]
            set total_rise [expr {$total_rise + $rise_path}]
            set total_fall [expr {$total_fall + $fall_path}]
            puts $report [format "%-6s %-18s %9.4f %9.4f %+9.4f %9.3f %9.3f" $side [lindex $names $stage] \
                $rise_path $fall_path [expr {$fall_path - $rise_path}] $slew_rise $slew_fall]
            if {[lindex $names $stage] eq "u_buf_out"} {
                puts $report [format "%-6s %-18s %9.4f %9.4f %+9.4f" $side "to u_buf_out/Y" \
                    $total_rise $total_fall [expr {$total_fall - $total_rise}]]
            }
        }
    }
}
close $report
puts "mux_stages: $corner written to $out_file"
