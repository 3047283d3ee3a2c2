# ----------------------------------------------------------------------
# finish.tcl   Fill, final checks, DEF and netlist
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir clock_trees.tcl]

load_stage_scenes 7_eco
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_trunk_routing_layer-$max_routing_layer

# ======================================================================
# Fill
# ======================================================================

# Plain fill in every flavour, since the legalizer fills beside each cell with its own implant.
# Decap cells carry metal that can break spacing to wires already routed.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/finish_legality.rpt

# ======================================================================
# Final checks
# ======================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports_dir/finish_grid_$net.rpt
}
set antenna_count [check_antennas -report_file $reports_dir/finish_antennas.rpt]
detailed_route -check_only -output_drc $reports_dir/finish_drc.rpt
set drc_file [open $reports_dir/finish_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set routed [design_is_routed]

set summary [open $reports_dir/finish_summary.rpt w]
puts $summary [format "%-28s %d" "router violations" $drc_count]
puts $summary [format "%-28s %d" "antenna violations" $antenna_count]
puts $summary [format "%-28s %s" "fully routed" $routed]
close $summary
if {$drc_count > 0 || $antenna_count > 0 || !$routed} {
    error "finish: $drc_count router violations, $antenna_count antenna violations, routed $routed"
}

# ======================================================================
# Checkpoint, DEF, abstract and netlist
# ======================================================================

save_stage 8_finish
write_abstract_lef -bloat_occupied_layers $results_dir/8_finish.lef
write_verilog -remove_cells $physical_cells $results_dir/8_finish.v

# ======================================================================
# Timing on extracted wires
# ======================================================================

read_extracted_parasitics $results_dir/8_finish.spef
report_scene_slacks $reports_dir/finish_slack.rpt
report_clock_trees $reports_dir/finish_clocks.rpt {rate_a rate_b scan_shift}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -path_delay max -scene $scene -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded > $reports_dir/finish_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded > $reports_dir/finish_hold_$scene.rpt
}
report_design_area
report_cell_usage -file $reports_dir/finish_cells.json
with_output_to_variable wire_text {
    report_wire_length -detailed_route -summary
}
set wire_file [open $reports_dir/finish_wire_length.rpt w]
puts $wire_file $wire_text
close $wire_file
