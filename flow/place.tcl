# ----------------------------------------------------------------------
# place.tcl   Timing-driven global placement, repair and legalization
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 4_scan_stitch
apply_timing_setup
apply_routing_layers

set block [ord::get_db_block]

# ======================================================================
# Placement
# ======================================================================

global_placement -timing_driven -skip_initial_place -density $place_density

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# scan_en and test_mode are held at 0 in the functional modes, so repair would leave their nets
# without buffers. Their case analysis is lifted while repair builds the trees.
set test_ports [get_ports [list $scan_enable_port $test_mode_port]]
unset_case_analysis $test_ports
set_max_fanout $max_fanout [current_design]
repair_design
set_case_analysis 0 $test_ports
global_connect
detailed_placement
check_placement -verbose -report_file_name $reports_dir/place_legality.rpt

# ======================================================================
# Timing at SS, ideal clocks
# ======================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -format full_clock_expanded > $reports_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports_dir/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $reports_dir/place_hold.rpt

set summary [open $reports_dir/place_summary.rpt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
    if {[llength $paths] > 0} {
        puts $summary [format "%-24s wns %10.2f ps" $name [get_property [lindex $paths 0] slack]]
    }
}
puts $summary [format "%-24s wns %10.2f ps" design [worst_slack -max]]
puts $summary [format "%-24s tns %10.2f ps" design [total_negative_slack -max]]
close $summary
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
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints
}
set unconstrained {}
foreach line [split $setup_text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [get_property [get_pins $name] slack_max] eq "INF"} {
        lappend unconstrained $name
    }
}
set setup_file [open $reports_dir/place_check_setup.rpt w]
puts $setup_file $setup_text
puts $setup_file "Endpoints with no bound at all: [llength $unconstrained]"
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
