# ----------------------------------------------------------------------
# eco.tcl   Hold ECO on the routed layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir clock_trees.tcl]

load_stage_scenes 7_route
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_trunk_routing_layer-$max_routing_layer
read_extracted_parasitics $results_dir/7_eco.spef

# ======================================================================
# Port paths short of the margin
# ======================================================================

# The port budgets count from each clock's mean arrival, which the flow finds with every mode and
# corner loaded and sign-off one corner at a time. On the first layout of release 1.2 the two
# differed by 3.8 ps on the code inputs at SS, so every path from an input port keeps 6 ps here.
set port_hold_margin 6.0

set endpoints {}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    with_output_to_variable text {
        report_checks -path_delay min -from [all_inputs] -scene $scene -format end \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_hold_margin
    }
    foreach {line pin slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(} $text] {
        if {[string first / $pin] >= 0 && $pin ni $endpoints} {
            lappend endpoints $pin
        }
    }
}

# ======================================================================
# Register paths short of hold, one corner at a time
# ======================================================================

# With every mode and corner in one session the clk_scan feed of the configuration tree takes
# latencies that differ from a session of one corner. On the first layout of the speed grade the
# flow read scan shift's hold at SS as +5.96 ps where sign-off, one corner at a time, found
# -1.25 ps on a configuration handshake synchronizer. Each mode and corner is therefore timed
# alone on the extracted wires, the modes of a corner side by side (each session is opened for
# writing, since its output goes to its log), and every endpoint under the margin
# gets a delay cell too.
set single_hold_margin 1.0
set single_def $results_dir/7_eco_single.def
write_def $single_def
foreach corner {ss ff} {
    set sessions {}
    foreach sdc $mode_sdc_files {
        set name [file rootname [file tail $sdc]]_$corner
        set list_file $results_dir/7_eco_hold_$name.txt
        file delete $list_file
        lappend sessions $name $list_file [open "| env HOLD_CORNER=$corner HOLD_DEF=$single_def \
            HOLD_SPEF=$results_dir/7_eco.spef HOLD_SDC=$sdc HOLD_MARGIN=$single_hold_margin \
            HOLD_OUT=$list_file openroad -no_init -no_splash -exit [file join $flow_dir hold_single.tcl] \
            >& $results_dir/7_eco_hold_$name.log" w]
    }
    foreach {name list_file channel} $sessions {
        if {[catch {close $channel} message] || ![file exists $list_file]} {
            error "eco: hold of $name alone not timed, see $results_dir/7_eco_hold_$name.log"
        }
        set file [open $list_file]
        foreach {pin slack} [read $file] {
            if {[string first / $pin] >= 0 && $pin ni $endpoints} {
                lappend endpoints $pin
            }
        }
        close $file
    }
}
file delete $single_def

# ======================================================================
# Delay cells ahead of them
# ======================================================================

set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
global_route -start_incremental

unset_dont_use $hold_cells
set report [open $reports_dir/eco_hold.rpt w]
puts $report [format "%-56s %s" endpoint cell]
set rerouted {}
foreach pin $endpoints {
    set cell [get_cells -of_objects [get_pins $pin]]
    set box [[$block findInst [get_full_name $cell]] getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] -location $location \
        -buffer_name eco_hold -net_name eco_hold]
    set inst [$block findInst [get_name $buffer]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $rerouted} {
            lappend rerouted $net
        }
    }
    puts $report [format "%-56s %s" $pin [$inst getName]]
}
puts $report "delay cells added [llength $endpoints]"
close $report
set_dont_use $hold_cells

detailed_placement
foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
}

# ======================================================================
# Routes of the changed nets
# ======================================================================

foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
if {[llength $rerouted] > 0} {
    detailed_route -output_drc $reports_dir/eco_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
}
detailed_route -check_only -output_drc $reports_dir/eco_drc_final.rpt
set drc_file [open $reports_dir/eco_drc_final.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
if {$drc_count > 0} {
    error "eco: $drc_count router violations after the ECO"
}
save_stage 7_eco

read_extracted_parasitics $results_dir/7_eco.spef
report_scene_slacks $reports_dir/eco_slack.rpt
