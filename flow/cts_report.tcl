# ----------------------------------------------------------------------
# cts_report.tcl   Insertion delay and skew of the trial trees
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 6_cts_trial
apply_timing_setup
apply_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set cts_mode $::env(CTS_MODE)
set block [ord::get_db_block]

# ======================================================================
# Latency at every register and macro clock pin, by clock
# ======================================================================

# Names the branch of the tree that clocks a pin: a channel gate, the ungated core, a port clock.
proc branch_of {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return "port"
        }
        set name [$driver getName]
        if {[regexp {^u_gate([0-3])[./]} $name -> channel]} {
            return "gate$channel"
        }
        if {[regexp {^clk_trunk_ungated} $name]} {
            return "ungated"
        }
        if {[regexp {^u_(tx|cfg)_test_mux[./]} $name -> which]} {
            return $which
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return "trunk"
        }
        set net [[$driver findITerm A] getNet]
    }
    return "deep"
}

set sinks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins [lmap name {wclk rclk clk} {$inst findITerm $name}]
    } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        set pins [list [$inst findITerm CLK]]
    } else {
        continue
    }
    foreach iterm $pins {
        if {$iterm eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set kind [expr {[$master isBlock] ? "macro" : ([string match ICG* [$master getName]] ? "gate" : "flop")}]
        set branch [branch_of $iterm]
        foreach clock [get_property $pin clocks] {
            set arrival [get_property $pin arrival_max_rise]
            dict lappend sinks "[get_name $clock] $kind $branch" $arrival
            if {$kind ne "gate" && [regexp {^(gate|ungated)} $branch]} {
                dict lappend sinks "[get_name $clock] $kind core" $arrival
            }
        }
    }
}

set report [open $reports_dir/cts_$cts_mode.rpt w]
puts $report "Clock tree trial, $cts_mode, SS, wires as $clock_wire_layer"
puts $report ""
puts $report "Latest arrival at each clock pin from the clock's port, late derates included."
puts $report ""
puts $report [format "%-10s %-6s %-8s %7s %10s %10s %10s %10s" clock sinks branch count "min ps" "mean ps" "max ps" "skew ps"]
foreach key [lsort [dict keys $sinks]] {
    set values [dict get $sinks $key]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $report [format "%-10s %-6s %-8s %7d %10.1f %10.1f %10.1f %10.1f" {*}$key [llength $values] $low $mean $high [expr {$high - $low}]]
    if {[lrange $key 1 2] eq {flop core}} {
        set core_mean $mean
        set core_max  $high
    }
}

# the core's insertion against the limit, and against the other rate's where it stands
puts $report ""
puts $report [format "core insertion, latest flop %8.1f ps  (limit %.0f ps)" $core_max $clock_insertion_limit]
set figures [open $reports_dir/cts_$cts_mode.figures w]
puts $figures "$core_mean $core_max"
close $figures
set trial_time [file mtime $results_dir/6_cts_trial.odb]
foreach other [glob -nocomplain $reports_dir/cts_*.figures] {
    if {$other ne "$reports_dir/cts_$cts_mode.figures" && [file mtime $other] >= $trial_time} {
        set other_file [open $other]
        set other_mean [lindex [gets $other_file] 0]
        close $other_file
        puts $report [format "core insertion, mean against %-8s %6.1f ps  (limit %.0f ps)" \
            [regsub {^cts_(.*)\.figures$} [file tail $other] {\1}] [expr {abs($core_mean - $other_mean)}] $clock_rate_match_limit]
    }
}
close $report

# ======================================================================
# Trunk arrivals and one clock path into each channel
# ======================================================================

report_clock_latency >> $reports_dir/cts_$cts_mode.rpt
report_clock_skew >> $reports_dir/cts_$cts_mode.rpt
foreach pin [get_pins -quiet {clk_trunk_*/Y u_gate*/GCLK u_clock_mux*u_nand_out/Y u_clock_mux*u_buf_out/Y}] {
    report_arrival [get_full_name $pin] >> $reports_dir/cts_$cts_mode.rpt
}
foreach channel {0 1 2 3} {
    report_checks -path_delay max -format full_clock_expanded \
        -to [get_cells -quiet "u_ch$channel*"] >> $reports_dir/cts_$cts_mode.rpt
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack >> $reports_dir/cts_$cts_mode.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack >> $reports_dir/cts_$cts_mode.rpt
