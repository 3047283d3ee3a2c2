# ----------------------------------------------------------------------
# route.tcl   Global route, repair, antennas and detailed route
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir clock_trees.tcl]

load_stage_scenes 6_cts
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_trunk_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment

# Routes the nets that placement moved or repair changed.
proc reroute_changes {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::reports_dir/route_congestion.rpt
    estimate_parasitics -global_routing
}

# ======================================================================
# Global route
# ======================================================================

global_route -verbose -congestion_report_file $reports_dir/route_congestion.rpt
estimate_parasitics -global_routing

# ======================================================================
# Scan feeds and repair on global-route wires
# ======================================================================

# The trunk's routed wires are faster than placement foretold, so the scan feeds are trimmed again
# and the port budgets found anew from the new mean arrivals. The first pass measures the feed
# nets it changes without routes, so a second one follows on their new routes.
balance_scan_feeds $reports_dir/route_scan_feeds.rpt -global_routing
reroute_changes
balance_scan_feeds $reports_dir/route_scan_feeds_2.rpt -global_routing
reroute_changes
read_mode_constraints
estimate_parasitics -global_routing

repair_design_with_test_ports
reroute_changes
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold $hold_margin
reroute_changes

# ======================================================================
# Reports on global routes
# ======================================================================

report_scene_slacks $reports_dir/route_grt_slack.rpt
report_clock_trees $reports_dir/route_grt_clocks.rpt {rate_a rate_b scan_shift}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -path_delay max -scene $scene -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded > $reports_dir/route_grt_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded > $reports_dir/route_grt_hold_$scene.rpt
}
with_output_to_variable wire_text {
    report_wire_length -global_route -summary
}
set wire_file [open $reports_dir/route_grt_wire_length.rpt w]
puts $wire_file $wire_text
close $wire_file

# Detailed routing starts only from a placement that nearly meets timing.
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    if {$setup < -$route_slack_stop || $hold < -$route_slack_stop} {
        error "route: $scene misses by setup $setup ps, hold $hold ps on global routes"
    }
}

global_connect
check_placement -verbose -report_file_name $reports_dir/route_legality.rpt
save_stage 7_1_grt

# ======================================================================
# Antennas on global routes
# ======================================================================

# The kit's LEF sets no antenna rules and has no diode cell, so the check stops the flow on a
# violation rather than repairing it.
set antenna_count [check_antennas -report_file $reports_dir/route_grt_antennas.rpt]
if {$antenna_count > 0} {
    if {$antenna_diode_cell eq ""} {
        error "route: $antenna_count antenna violations on global routes and no diode cell"
    }
    repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
    reroute_changes
}

# ======================================================================
# Detailed route
# ======================================================================

set route_args [list -output_drc $reports_dir/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
detailed_route {*}$route_args

# ======================================================================
# Scan feed trim on extracted wires
# ======================================================================

read_extracted_parasitics $results_dir/7_route_trim.spef
global_route -start_incremental
set touched [trim_scan_feeds $reports_dir/route_scan_trim.rpt]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion.rpt
if {[llength $touched] > 0} {
    detailed_route {*}$route_args
}

# ======================================================================
# Hold repair on extracted wires
# ======================================================================

# The cells in place are locked, so that only the new buffers move and every other net keeps its
# wires. Hold buffers that the paths no longer need come out first. The nets that lost a buffer
# and the nets on the new buffers' pins are routed again.
read_extracted_parasitics $results_dir/7_route_hold.spef
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    set existing([$inst getName]) 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
global_route -start_incremental
set rerouted [recover_hold_buffers $hold_recovery_margin $reports_dir/route_hold_recovery.rpt]
repair_hold $hold_margin_final
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    if {[info exists existing([$inst getName])]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $rerouted} {
            lappend rerouted $net
        }
    }
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion.rpt
if {[llength $rerouted] > 0} {
    detailed_route {*}$route_args
}

set antenna_count [check_antennas -report_file $reports_dir/route_antennas.rpt]
detailed_route -check_only -output_drc $reports_dir/route_drc_final.rpt
set drc_file [open $reports_dir/route_drc_final.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set summary [open $reports_dir/route_summary.rpt w]
puts $summary [format "%-28s %d" "router violations" $drc_count]
puts $summary [format "%-28s %d" "antenna violations" $antenna_count]
puts $summary [format "%-28s %s" "fully routed" [design_is_routed]]
close $summary

save_stage 7_route

# ======================================================================
# Timing on extracted wires
# ======================================================================

# Extraction drops the router's patches, so it follows the checkpoint.
read_extracted_parasitics $results_dir/7_route.spef
report_scene_slacks $reports_dir/route_slack.rpt
report_clock_trees $reports_dir/route_clocks.rpt {rate_a rate_b scan_shift}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -path_delay max -scene $scene -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded > $reports_dir/route_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded > $reports_dir/route_hold_$scene.rpt
}
