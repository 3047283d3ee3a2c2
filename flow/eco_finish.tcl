# ----------------------------------------------------------------------
# eco_finish.tcl   Checks, timing and checkpoint of the patched layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir clock_trees.tcl]

# ======================================================================
# Spliced layout, every mode at SS and FF
# ======================================================================

set modes [lmap sdc $mode_sdc_files {file rootname [file tail $sdc]}]
set first [lindex $modes 0]
define_corners ${first}_ss ${first}_ff
foreach lib $slow_libs {
    read_liberty -corner ${first}_ss $lib
}
foreach lib $fast_libs {
    read_liberty -corner ${first}_ff $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results_dir/9_5_splice.def
source $rc_script
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
foreach mode $modes {
    set_mode $mode
    if {$mode ne $first} {
        define_scene ${mode}_ss -mode $mode -liberty $slow_libs
        define_scene ${mode}_ff -mode $mode -liberty $fast_libs
    }
}
set ::clock_tree_built 1
read_mode_constraints

set block [ord::get_db_block]
set file [open $results_dir/9_1_patch.nets]
set changed_nets [split [string trim [read $file]] \n]
close $file
set guards [lmap inst [$block getInsts] {
    expr {[string match eco_*_guard* [$inst getName]] ? [$inst getName] : [continue]}
}]

# ======================================================================
# Placement, routing and antennas
# ======================================================================

global_connect
check_placement -verbose -report_file_name $reports_dir/eco_legality.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports_dir/eco_grid_$net.rpt
}
set antenna_count [check_antennas -report_file $reports_dir/eco_antennas.rpt]
detailed_route -check_only -output_drc $reports_dir/eco_drc.rpt
set drc_file [open $reports_dir/eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set routed [design_is_routed]

set summary [open $reports_dir/eco_summary.rpt w]
puts $summary [format "%-28s %d" "guard cells" [llength $guards]]
puts $summary [format "%-28s %d" "nets routed again" [llength $changed_nets]]
puts $summary [format "%-28s %d" "router violations" $drc_count]
puts $summary [format "%-28s %d" "antenna violations" $antenna_count]
puts $summary [format "%-28s %s" "fully routed" $routed]
close $summary
if {$drc_count > 0 || $antenna_count > 0 || !$routed} {
    error "eco finish: $drc_count router violations, $antenna_count antenna violations, routed $routed"
}

# ======================================================================
# Checkpoint, DEF and netlist
# ======================================================================

save_stage 9_eco
write_verilog -remove_cells $physical_cells $results_dir/9_eco.v

# ======================================================================
# Timing on extracted wires
# ======================================================================

# Each guard lengthens the paths through it, and its new inputs start paths of their own. Every
# path through a guard must keep setup and hold in every scene; sign-off times the whole layout.
read_extracted_parasitics $results_dir/9_eco.spef
report_scene_slacks $reports_dir/eco_slack.rpt
report_clock_trees $reports_dir/eco_clocks.rpt {rate_a rate_b scan_shift}

set report [open $reports_dir/eco_guard_timing.rpt w]
puts $report [format "%-22s %-16s %10s %10s" guard scene setup hold]
set misses 0
foreach name $guards {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set slacks {}
        foreach delay {max min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -through [get_pins $name/Y] -scene $scene -format end
            }
            if {[regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
                lappend slacks $slack
                if {$slack < 0} {
                    incr misses
                }
            } else {
                lappend slacks "-"
            }
        }
        puts $report [format "%-22s %-16s %10s %10s" $name $scene {*}$slacks]
    }
}
close $report
if {$misses > 0} {
    error "eco finish: $misses guard paths miss setup or hold, see $reports_dir/eco_guard_timing.rpt"
}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -path_delay max -scene $scene -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded > $reports_dir/eco_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded > $reports_dir/eco_hold_$scene.rpt
}
report_design_area
