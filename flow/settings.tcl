# ----------------------------------------------------------------------
# settings.tcl   Layout settings common to every stage script
# ----------------------------------------------------------------------

# ======================================================================
# Design and run folders
# ======================================================================

set design_name              $::env(DESIGN_NAME)
set netlist_file             $::env(SYNTH_NETLIST_FILES)
set sdc_file                 $::env(SDC_FILE)
set results_dir              $::env(RESULTS_DIR)
set reports_dir              $::env(REPORTS_DIR)
set platform_dir             $::env(PLATFORM_DIR)
set flow_dir                 [file dirname [file normalize [info script]]]

file mkdir $results_dir $reports_dir

# ======================================================================
# Platform: ASAP7 at SS (0.63 V, 100 C)
# ======================================================================

set tech_lef                 $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs                [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs               [list \
    $platform_dir/lef/fakeregfile_64x64.lef \
    $platform_dir/lef/fakeram_256x64.lef]

# A standard cell library goes first, since the first one read sets the units (ps, fF).
set lib_dir                  $platform_dir/lib/NLDM
set slow_libs                {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram_256x64.lib

set site_name                asap7sc7p5t
set rc_script                $platform_dir/setRC.tcl
set tracks_script            $platform_dir/openRoad/make_tracks.tcl

# Weak cells crowd the pins, DFFHQx4 has no scan twin, and scan and gate cells go in by script only.
# LVT is the main flavour and SLVT serves late paths, so repair takes no RVT.
set dont_use_cells           {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R}

# ======================================================================
# Routing layers
# ======================================================================

set min_routing_layer        M2
set max_routing_layer        M7
set min_clock_routing_layer  M4
set max_clock_routing_layer  M7

# ======================================================================
# Floorplan
# ======================================================================

# Core frozen at RTL freeze: 412 rows, sized once for 52% from the first synthesis at three taps
set core_width               222.48
set core_height              111.24
set core_utilization         0.52
set utilization_tolerance    0.01
set margin_north_south       2.16
set margin_east_west         4.32
set west_band_width          6.48
set east_band_width          6.48
set macro_halo_x             2.16
set macro_halo_y             1.08
set macro_y_grid             2.16
set column_x_grid            0.108

set regfile_master           fakeregfile_64x64
set ram_master               fakeram_256x64
set stack_a_orient           MY
set stack_b_orient           R0

set pin_order_file           $flow_dir/pin_order.cfg
set pin_layer_ns             M5
set pin_layer_ew             M4
set pin_size_ns              {0.024 0.48}
set pin_size_ew              {0.48 0.024}
set pin_track_offset         0.012
set pin_track_pitch          0.048

# Port registers held in bands beside their pins, with the clock mux at the west middle
set band_members             {
    west  {u_west[./]* u_clock_mux[./]*}
    east  {u_east[./]*}
    north {u_tx[./]north_*}
    south {u_tx[./]south_*}
}
set band_fill                0.4

set tap_cell                 TAPCELL_ASAP7_75t_L
set tap_distance             25

# ======================================================================
# Power grid
# ======================================================================

set rail_width               0.018
set strap_m5_width           0.12
set strap_m5_spacing         0.072
set strap_m5_pitch           5.4
set strap_m5_offset          0.3
set strap_m6_width           0.288
set strap_m6_spacing         0.096
set strap_m6_pitch           5.4
set strap_m6_offset          0.513
set macro_strap_width        0.12
set macro_strap_pitch        2.16
set macro_strap_offset       0.54

# The M7 pairs are the block's supply pins, four to a column on the M7 tracks (205 tracks
# of 0.064 um). The offset puts the first pair over the middle of ch0's stack A, and the
# pitch then puts a pair over every stack A and every stack B's RAM.
set strap_m7_width           0.544
set strap_m7_spacing         0.096
set strap_m7_pitch           13.12
set strap_m7_offset          10.352
set supply_pin_layer         M7

# The DRC deck wants 45 nm between V6 cuts, where the default via arrays leave 34 nm.
set via_m6_m7_cut_pitch      0.078

# ======================================================================
# Scan
# ======================================================================

# The clock mux's flops make the clock that scan shifts with, and test_mode bypasses the reset synchronizers.
set scan_excluded            {
    {u_clock_mux[./]*} "clock mux flop, clocks the core and is not scanned"
    {*u_reset_*}       "reset synchronizer, bypassed by test_mode in scan"
}
set scan_enable_port         scan_en
set test_mode_port           test_mode
set scan_in_port             scan_in
set scan_out_port            scan_out
set scan_strip_width         12.0
set scan_avoid_last          {*sync_stage1*}

# Chain numbers by clock domain and gate, each group split into chains of at most 700 flops
set scan_chains              {
    channel0 {0 1}
    channel1 {2 3}
    channel2 {4 5}
    channel3 {6 7}
    transmit {8 9}
    config   {10 11 12}
    core     {13 14 15}
}
set scan_chain_limit         700

# ======================================================================
# Placement
# ======================================================================

set place_density            0.62
set max_fanout               32

# ======================================================================
# Clock tree trial
# ======================================================================

set clock_trunk_cell         BUFx12f_ASAP7_75t_SL
set clock_gate_cell          ICGx4_ASAP7_75t_SL
set clock_tree_cells         {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_wire_layer         M5
set clock_insertion_limit    350
set clock_rate_match_limit   25

# ======================================================================
# Power analysis
# ======================================================================

set supply_voltage           0.63
set ir_drop_limit_pct        3.0
set macro_added_power        [dict create $regfile_master 2.5e-3 $ram_master 1.0e-3]
set data_activity            0.2

# ======================================================================
# Stage procedures
# ======================================================================

proc read_slow_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc load_stage {stage} {
    read_slow_libraries
    read_db $::results_dir/$stage.odb
}

proc apply_timing_setup {} {
    read_sdc $::sdc_file
    source $::rc_script
    set_dont_use $::dont_use_cells
}

proc apply_routing_layers {} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_routing_layer-$::max_clock_routing_layer
}

proc save_stage {stage} {
    write_db $::results_dir/$stage.odb
    write_def $::results_dir/$stage.def
}

proc loads_of {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
}

proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [format %.4f [expr {round($value / double($grid)) * $grid}]]
}

# ======================================================================
# Timing scenes: every mode at SS and FF
# ======================================================================

set fast_libs                [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set mode_sdc_files           [expr {[info exists ::env(MODE_SDC_FILES)] ? $::env(MODE_SDC_FILES) : [list $sdc_file]}]
# The rate A speed grade meets its clock by a few ps, and the global-route estimate moved the
# worst setup path by up to 11 ps against the extracted wires in release 1.3, so repair after
# the tree keeps a small margin.
set setup_margin             5.0

# Hold is repaired on global routes and again on extracted wires, which read within a few ps of
# sign-off's. Placement estimates put the core trunk about 40 ps late, so no hold is repaired then.
set hold_margin              5.0

# On extracted wires a hold buffer comes out only where its paths keep 5 ps without it, and the
# hold plan run read the flow's extracted hold within 1.1 ps of sign-off's. With a margin of 0 or
# more the repair also pads every endpoint that meets by a few ps, which would put the buffers
# back, so the final repair runs just under 0 and mends only paths that miss.
set hold_recovery_margin     5.0
set hold_recovery_setup_guard 30.0
set hold_margin_final        -0.001

# Clock nets are routed on M6 and M7 from the tree on.
set clock_estimate_layer     M6

# The kit's hold delay cells carry xp in their names, which the list above bars. Hold repair
# alone may use them.
set hold_cells               {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Scenes are defined before the constraints are read, so that each mode's port budgets find their
# reference registers with its own clock arrivals.
proc load_stage_scenes {stage} {
    set modes [lmap sdc $::mode_sdc_files {file rootname [file tail $sdc]}]
    set first [lindex $modes 0]
    define_corners ${first}_ss ${first}_ff
    foreach lib $::slow_libs {
        read_liberty -corner ${first}_ss $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner ${first}_ff $lib
    }
    read_db $::results_dir/$stage.odb
    source $::rc_script
    set_wire_rc -clock -layer $::clock_estimate_layer
    set_dont_use $::dont_use_cells
    foreach mode $modes {
        set_mode $mode
        if {$mode ne $first} {
            define_scene ${mode}_ss -mode $mode -liberty $::slow_libs
            define_scene ${mode}_ff -mode $mode -liberty $::fast_libs
        }
    }
    set_mode $first
}

proc read_mode_constraints {} {
    foreach sdc $::mode_sdc_files {
        read_sdc -mode [file rootname [file tail $sdc]] $sdc
    }
    set_mode [file rootname [file tail [lindex $::mode_sdc_files 0]]]
}

# Every mode holds test_mode and scan_en by case analysis, at their pins or at the loads of
# test_mode, so port buffering and repair would leave their nets as they are. The cases are
# lifted for the repair and the constraints read again after it.
proc repair_design_with_test_ports {{buffer_cell ""}} {
    foreach sdc $::mode_sdc_files {
        set_mode [file rootname [file tail $sdc]]
        unset_case_analysis [get_ports [list $::scan_enable_port $::test_mode_port]]
        if {[info exists ::test_mode_loads] && [llength $::test_mode_loads] > 0} {
            unset_case_analysis $::test_mode_loads
        }
    }
    if {$buffer_cell ne ""} {
        buffer_ports -inputs -outputs -buffer_cell $buffer_cell
    }
    repair_design
    read_mode_constraints
}

proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
}

# Earliest arrival of a rise and of a fall at a pin in one scene
proc min_arrivals {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
        return ""
    }
    return [list $rise $fall]
}

# Hold slack of the worst path through a pin in one scene, or "" where none passes
proc min_slack_through {pin scene} {
    with_output_to_variable text {
        report_checks -path_delay min -through $pin -scene $scene -format end
    }
    if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        return ""
    }
    return $slack
}

# Hold repair on global routes pads against wires and clocks that move by the last stage, so
# many chains end far above the margin. A hold buffer comes out where every path through it keeps
# the margin in every scene without its delay there. Buffers are taken one at a time, so each
# decision sees the ones before it. Returns the nets whose loads moved.
proc recover_hold_buffers {margin file_name} {
    set block [ord::get_db_block]
    set scenes [lmap scene [sta::scenes] {$scene name}]
    set names [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    set report [open $file_name w]
    puts $report [format "%-14s %-22s %8s %8s %-16s" buffer cell delay slack scene]
    set touched {}
    set removed 0
    foreach name $names {
        set inst [$block findInst $name]
        set input [get_pins $name/A]
        set output [get_pins $name/Y]
        set keep 0
        set worst ""

        # A buffer that drives a port stays, so that the port keeps its net
        if {[llength [[[$inst findITerm Y] getNet] getBTerms]] > 0} {
            continue
        }

        # The driver takes the buffer's loads, which slows its other paths
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {$driver ne "" && [get_property $driver slack_max] < $::hold_recovery_setup_guard} {
            continue
        }
        foreach scene $scenes {
            set slack [min_slack_through $output $scene]
            set before [min_arrivals $input $scene]
            set after [min_arrivals $output $scene]
            if {$slack eq "" || $before eq "" || $after eq ""} {
                continue
            }
            set delay [expr {max([lindex $after 0] - [lindex $before 0], [lindex $after 1] - [lindex $before 1])}]
            if {$slack - $delay < $margin} {
                set keep 1
                break
            }
            if {$worst eq "" || $slack - $delay < [lindex $worst 1] - [lindex $worst 0]} {
                set worst [list $delay $slack $scene]
            }
        }
        if {$keep || $worst eq ""} {
            continue
        }
        set net_name [[[$inst findITerm A] getNet] getName]
        if {$net_name ni $touched} {
            lappend touched $net_name
        }
        puts $report [format "%-14s %-22s %8.1f %8.1f %-16s" $name [[$inst getMaster] getName] {*}$worst]
        remove_chain_buffer $inst
        incr removed
    }
    puts $report "removed $removed of [llength $names]"

    # Repair also turned port buffers into delay cells. Each goes back to the port buffer cell
    # where its paths keep the margin in every scene and the cell is no narrower, since the cells
    # around it stay where they are.
    set restored 0
    set ports 0
    set port_width [[[ord::get_db] findMaster $::port_buffer_cell] getWidth]
    foreach inst [$block getInsts] {
        if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]
            || [[$inst getMaster] getWidth] < $port_width} {
            continue
        }
        incr ports
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        replace_cell $name $::port_buffer_cell
        foreach scene $scenes {
            set slack [min_slack_through [get_pins $name/Y] $scene]
            if {$slack ne "" && $slack < $margin} {
                replace_cell $name $master
                break
            }
        }
        if {[[$inst getMaster] getName] eq $::port_buffer_cell} {
            incr restored
            puts $report [format "%-14s %-22s -> %s" $name $master $::port_buffer_cell]
        }
    }
    puts $report "port buffers restored $restored of $ports"
    close $report
    # A net whose driver came out later has gone, and its loads are on the driver's input net
    return [lmap net_name $touched {
        set net [$block findNet $net_name]
        expr {$net ne "NULL" ? $net : [continue]}
    }]
}

# Worst and total negative slack of every scene, setup and hold, in a table
proc report_scene_slacks {file_name} {
    set report [open $file_name w]
    puts $report [format "%-16s %10s %12s %10s %12s" scene "setup wns" "setup tns" "hold wns" "hold tns"]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $report [format "%-16s %10.2f %12.2f %10.2f %12.2f" $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    }
    close $report
}

# ======================================================================
# Clock trees
# ======================================================================

set port_buffer_cell         BUFx2_ASAP7_75t_L
set clock_root_cell          BUFx24_ASAP7_75t_SL
set clock_branch_cell        BUFx16f_ASAP7_75t_SL
set clock_macro_cell         BUFx16f_ASAP7_75t_SL
set clock_feed_cell          BUFx16f_ASAP7_75t_SL
set clock_trunk_clearance    1.0
set clock_tree_root_cell     BUFx24_ASAP7_75t_SL
set clock_tree_buffers       {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_tree_skew          30.0
set clock_skew_limit         80

# Clock nets above the leaves, the trunk among them, keep to the upper layers.
set min_trunk_routing_layer  M6

# clk_scan delay ahead of the transmit and configuration test muxes
set scan_delay_cell          BUFx2_ASAP7_75t_L
set scan_delay_step          15.0
set scan_delay_most          40
set scan_feed_late_most      10.0

# ======================================================================
# Routing
# ======================================================================

set route_layer_adjustment   0.25
set route_slack_stop         20.0
set antenna_diode_cell       ""
set antenna_ratio_margin     10
set rcx_rules                $platform_dir/rcx_patterns.rules

# Extracts the routed wires and hands them to the timer through a SPEF file. The port budgets
# are found again on the extracted wires, as sign-off finds them, and the file is read once more
# because the constraints set the port loads anew.
# The technology LEF gives the cut layers no resistance, so they take the kit's via resistances
# from its RC script before every extraction.
proc apply_via_resistance {} {
    set file [open $::rc_script]
    set text [read $file]
    close $file
    set tech [ord::get_db_tech]
    foreach {line via kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
        [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}

# The routed layout is extracted by OpenROAD from a DEF, as sign-off extracts it. The layout tool's
# own extraction read the core trunk on M6 and M7 6 ps early at FF against sign-off's, with or
# without the via resistances, and 176 scan-shift hold ends that it passed missed in sign-off.
proc extract_routed {spef_file} {
    set def_file [file rootname $spef_file].extract.def
    write_def $def_file
    exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef_file \
        openroad -no_init -no_splash -exit [file join $::flow_dir extract.tcl] \
        >& [file rootname $spef_file].extract.log
    file delete $def_file
}

proc read_extracted_parasitics {spef_file} {
    extract_routed $spef_file
    read_spef $spef_file
    read_mode_constraints
    read_spef $spef_file
}

# ======================================================================
# Finish
# ======================================================================

set fill_cells               [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
set physical_cells           [concat $fill_cells $tap_cell]
