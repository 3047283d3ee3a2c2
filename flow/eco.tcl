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
# Scan clock skew, one corner alone
# ======================================================================

# The skew limit spans every register and macro clock pin that clk_scan reaches in scan shift,
# timed at SS with one corner loaded. The feed balance works from tree means with every corner
# loaded, and on the speed grade's first layout it left the configuration tree's latest flop
# 80.8 ps after the earliest SRAM clock pin. Buffers of a test mux's delay chain therefore take
# their SLVT twin, from the far end, until the tree ends within the target of the earliest pin
# outside it. The twin keeps the footprint and the wires. Removing a buffer (19 ps at SS) took the
# configuration tree 9 ps early at FF, and scan capture then wanted 446 hold cells on the
# snapshot paths into the channel controls.
set scan_skew_target 76.0
set skew_sdc [lsearch -inline $mode_sdc_files */scan_shift.sdc]

proc scan_arrivals {name} {
    set def $::results_dir/7_eco_$name.def
    set out $::results_dir/7_eco_$name.txt
    write_def $def
    file delete $out
    if {[catch {exec env SKEW_DEF=$def SKEW_SPEF=$::results_dir/7_eco.spef SKEW_SDC=$::skew_sdc \
            SKEW_OUT=$out openroad -no_init -no_splash -exit [file join $::flow_dir skew_single.tcl] \
            >& $::results_dir/7_eco_$name.log}] || ![file exists $out]} {
        error "eco: scan clock arrivals not timed, see $::results_dir/7_eco_$name.log"
    }
    file delete $def

    # Earliest and latest pin of each tree; the clock mux's own flops sit ahead of the trees
    set arrivals [dict create]
    set file [open $out]
    foreach line [split [read $file] \n] {
        if {[regexp {^sink \S+ (\S+) ([-0-9.]+)$} $line -> branch arrival]} {
            if {$branch eq "port"} {
                continue
            }
            set tree [expr {$branch in {tx cfg} ? $branch : "core"}]
            dict lappend arrivals low_$tree $arrival
        } elseif {[regexp {^chain (tx|cfg) ([-0-9.]+) ([-0-9.]+)(.*)$} $line -> which begin end names]} {
            dict set arrivals chain_$which [list $begin $end [string trim $names]]
        } elseif {$line ne ""} {
            error "eco: unparsed line in $out: $line"
        }
    }
    close $file
    foreach tree {core tx cfg} {
        if {![dict exists $arrivals low_$tree] || ![dict exists $arrivals chain_tx] || ![dict exists $arrivals chain_cfg]} {
            error "eco: $out lacks the $tree tree or a delay chain"
        }
        set values [dict get $arrivals low_$tree]
        dict set arrivals high_$tree [tcl::mathfunc::max {*}$values]
        dict set arrivals low_$tree [tcl::mathfunc::min {*}$values]
    }
    return $arrivals
}

proc report_scan_trees {report title arrivals} {
    set low  [tcl::mathfunc::min {*}[lmap tree {core tx cfg} {dict get $arrivals low_$tree}]]
    set high [tcl::mathfunc::max {*}[lmap tree {core tx cfg} {dict get $arrivals high_$tree}]]
    puts $report "$title"
    foreach tree {core tx cfg} {
        puts $report [format "  %-6s %9.1f %9.1f" $tree [dict get $arrivals low_$tree] [dict get $arrivals high_$tree]]
    }
    puts $report [format "  %-6s %19.1f" skew [expr {$high - $low}]]
}

set block [ord::get_db_block]
set skew_report [open $reports_dir/eco_scan_skew.rpt w]
puts $skew_report [format "%-8s %9s %9s   (clk_scan, scan_shift, SS alone, ps)" tree earliest latest]
set arrivals [scan_arrivals scan_before]
report_scan_trees $skew_report "before" $arrivals

set_mode scan_shift
set swaps 0
foreach which {tx cfg} {
    lassign [dict get $arrivals chain_$which] begin end names
    set others [tcl::mathfunc::min {*}[lmap tree {core tx cfg} {
        expr {$tree eq $which ? [continue] : [dict get $arrivals low_$tree]}
    }]]
    set excess [expr {[dict get $arrivals high_$which] - $others - $scan_skew_target}]
    set mux_pin [get_pins u_${which}_test_mux?u_nand_scan/A]
    lassign [scan_feed_arrival $mux_pin] start_ss start_ff
    set gain_ss 0.0
    set gain_ff 0.0
    set count 0
    foreach name $names {
        if {$gain_ss >= $excess} {
            break
        }
        set cell [get_cells $name]
        unset_dont_touch $cell
        replace_cell $cell [regsub {_L$} [get_property $cell ref_name] _SL]
        set_dont_touch $cell
        incr count
        lassign [scan_feed_arrival $mux_pin] arrival_ss arrival_ff
        set gain_ss [expr {$start_ss - $arrival_ss}]
        set gain_ff [expr {$start_ff - $arrival_ff}]
    }
    incr swaps $count
    puts $skew_report [format "%-8s excess %.1f ps over the target of %.0f ps, %d of %d delay buffers in SLVT, %.1f ps earlier at SS, %.1f ps at FF" \
        $which $excess $scan_skew_target $count [llength $names] $gain_ss $gain_ff]
}
if {$swaps > 0} {
    report_scan_trees $skew_report "after" [scan_arrivals scan_after]
}
close $skew_report
set_mode [file rootname [file tail [lindex $mode_sdc_files 0]]]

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
