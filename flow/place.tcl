# ----------------------------------------------------------------------
# place.tcl   Timing-driven global placement, repair and legalization
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage_scenes 4_scan_stitch
read_mode_constraints
apply_routing_layers

set block [ord::get_db_block]

# ======================================================================
# Placement
# ======================================================================

global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# ======================================================================
# Port buffers and design repair
# ======================================================================

set_max_fanout $max_fanout [current_design]
repair_design_with_test_ports $port_buffer_cell

# clk_scan is no clock in the functional modes, so buffering and repair treat it as data there.
# Its cells come out again, since the clock tree stage builds the clk_scan feeds itself.
set scan_net [[$block findBTerm clk_scan] getNet]
set scan_loads {}
set scan_repeaters {}
set nets [list $scan_net]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend scan_repeaters $inst
            lappend nets [output_net $inst]
        } else {
            lappend scan_loads $iterm
        }
    }
}
foreach inst $scan_repeaters {
    set out [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
foreach iterm $scan_loads {
    $iterm connect $scan_net
}
if {[llength $scan_loads] != 3} {
    error "place: clk_scan reaches [llength $scan_loads] pins, not the three muxes"
}
puts "place: [llength $scan_repeaters] repeaters taken off clk_scan"

# ======================================================================
# Setup repair in every mode at SS and FF, ideal clocks
# ======================================================================

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
global_connect
detailed_placement
check_placement -verbose -report_file_name $reports_dir/place_legality.rpt

# ======================================================================
# Timing of every scene, ideal clocks
# ======================================================================

# Hold is reported here and repaired only once the trees stand.
estimate_parasitics -placement
report_scene_slacks $reports_dir/place_slack.rpt
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -path_delay max -scene $scene -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
        -format full_clock_expanded > $reports_dir/place_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 -sort_by_slack > $reports_dir/place_hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports_dir/place_setup_ends.rpt
report_design_area
report_cell_usage -file $reports_dir/place_cells.json

# ======================================================================
# Checks that stop the flow
# ======================================================================

# buffer trees on scan_en and test_mode
set tree_file [open $reports_dir/place_test_trees.rpt w]
foreach port [list $scan_enable_port $test_mode_port] {
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers 0
    set sinks 0
    set widest 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            incr fanout
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                incr buffers
                lappend nets [[$load findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    puts $tree_file [format "%-12s sinks %6d  buffers %5d  widest fanout %4d" $port $sinks $buffers $widest]
    if {$widest > $max_fanout} {
        close $tree_file
        error "place: a net of the $port tree drives $widest pins, over $max_fanout"
    }
}
close $tree_file

# unconstrained endpoints: those that check_setup lists and no path delay bound reaches either
set unconstrained {}
set setup_file [open $reports_dir/place_check_setup.rpt w]
foreach sdc $mode_sdc_files {
    set mode [file rootname [file tail $sdc]]
    set_mode $mode
    with_output_to_variable setup_text {
        check_setup -verbose -unconstrained_endpoints
    }
    set missing 0
    foreach line [split $setup_text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name] && [get_property [get_pins $name] slack_max] eq "INF"} {
            lappend unconstrained "$mode $name"
            incr missing
        }
    }
    puts $setup_file "Mode $mode"
    puts $setup_file $setup_text
    puts $setup_file "Endpoints with no bound at all: $missing"
}
set_mode [file rootname [file tail [lindex $mode_sdc_files 0]]]
foreach name $unconstrained {
    puts $setup_file "  $name"
}
close $setup_file
if {[llength $unconstrained] > 0} {
    error "place: [llength $unconstrained] unconstrained endpoints, see place_check_setup.rpt"
}

# macros: fixed, unrotated, in their planned orientation, inside the core, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set expected [expr {[regexp {u_(qline|jline)_ram} $name] ? $stack_a_orient : $stack_b_orient}]
    if {[$inst getOrient] ne $expected} {
        error "place: macro $name is [$inst getOrient], the plan has $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "place: macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place: macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 16} {
    error "place: [llength $macros] macros, the plan has 16"
}

# supplies: every supply pin on its net, and both grids whole
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "place: $unconnected supply pins are not on their supply net"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports_dir/place_grid_$net.rpt
}

save_stage 5_place
write_verilog $results_dir/5_place.v

# ======================================================================
# Congestion estimate
# ======================================================================

global_route -verbose -allow_congestion -congestion_report_file $reports_dir/place_congestion.rpt
with_output_to_variable wire_text {
    report_wire_length -global_route -summary
}
set wire_file [open $reports_dir/place_wire_length.rpt w]
puts $wire_file $wire_text
close $wire_file
