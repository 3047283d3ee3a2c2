# ----------------------------------------------------------------------
# clock_trees.tcl   Clock arrival measurement and scan feed balance
# ----------------------------------------------------------------------

# ======================================================================
# Sinks and arrivals
# ======================================================================

# Names the branch of the tree that clocks a pin: a channel gate, the ungated core, a test mux,
# or the clock port itself for the clock mux's own flops.
proc clock_branch_of {iterm} {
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

# {pin kind branch} for every register and macro clock pin
proc clock_sinks {} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind macro
            set names {wclk rclk clk}
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
            set kind flop
            set names {CLK}
        } else {
            continue
        }
        foreach name $names {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend sinks [list [get_pins "[$inst getName]/$name"] $kind [clock_branch_of $iterm]]
            }
        }
    }
    return $sinks
}

# Late rising arrival of a clock at a pin in one scene, or "" where the clock does not reach it.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return $late
    }
    return ""
}

# {clock kind branch} -> arrivals, for the clocks of one mode in one scene. Flops also count
# under "all" (the tree's, without the clock mux's own) and "core" (gated and ungated).
proc clock_groups {sinks mode scene} {
    set_mode $mode
    set groups [dict create]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach sink $sinks {
            lassign $sink pin kind branch
            set arrival [clock_arrival $pin $clock_name $scene]
            if {$arrival eq ""} {
                continue
            }
            dict lappend groups [list $clock_name $kind $branch] $arrival
            if {$kind eq "flop" && $branch ne "port"} {
                dict lappend groups [list $clock_name $kind all] $arrival
            }
            if {$kind eq "flop" && [regexp {^(gate|ungated)} $branch]} {
                dict lappend groups [list $clock_name $kind core] $arrival
            }
        }
    }
    return $groups
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ======================================================================
# Report
# ======================================================================

# One table a mode at its slow scene, then the figures that the limits bound.
proc report_clock_trees {file_name modes} {
    set sinks [clock_sinks]
    set report [open $file_name w]
    set figures [dict create]
    foreach mode $modes {
        set groups [clock_groups $sinks $mode ${mode}_ss]
        puts $report "Mode $mode at SS: late rising arrival at each clock pin, derates included (ps)"
        puts $report ""
        puts $report [format "%-10s %-6s %-8s %7s %9s %9s %9s %9s" clock sinks branch count min mean max skew]
        foreach key [lsort [dict keys $groups]] {
            set values [dict get $groups $key]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [mean_of $values]
            puts $report [format "%-10s %-6s %-8s %7d %9.1f %9.1f %9.1f %9.1f" \
                {*}$key [llength $values] $low $mean $high [expr {$high - $low}]]
            dict set figures $mode $key [list $low $mean $high]
        }
        puts $report ""
    }

    puts $report "Figures against the limits (ps)"
    puts $report ""
    foreach {mode clock} {rate_a clk_a rate_b clk_b} {
        if {[dict exists $figures $mode [list $clock flop core]]} {
            lassign [dict get $figures $mode [list $clock flop core]] low mean high
            puts $report [format "%-48s %8.1f   limit %4.0f" "core insertion, $clock, latest flop" $high $::clock_insertion_limit]
            puts $report [format "%-48s %8.1f   limit %4.0f" "core skew, $clock" [expr {$high - $low}] $::clock_skew_limit]
            set core_mean($mode) $mean
        }
    }
    if {[info exists core_mean(rate_a)] && [info exists core_mean(rate_b)]} {
        puts $report [format "%-48s %8.1f   limit %4.0f" "core mean, rate B against rate A" \
            [expr {abs($core_mean(rate_b) - $core_mean(rate_a))}] $::clock_rate_match_limit]
    }
    foreach {mode clock} {rate_a clk_tx rate_a clk_cfg scan_shift clk_scan} {
        if {[dict exists $figures $mode [list $clock flop all]]} {
            lassign [dict get $figures $mode [list $clock flop all]] low mean high
            if {$clock eq "clk_tx"} {
                puts $report [format "%-48s %8.1f   limit %4.0f" "$clock insertion, latest flop" $high $::clock_insertion_limit]
            }
            puts $report [format "%-48s %8.1f   limit %4.0f" "$clock skew, $mode" [expr {$high - $low}] $::clock_skew_limit]
        }
    }
    close $report
}

# ======================================================================
# Scan clock feeds
# ======================================================================

# Takes a delay buffer out of its chain. The resizer keeps buffers on a clock's path, so the
# netlist is edited directly: the loads go back onto the buffer's input net.
proc remove_chain_buffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$out_net getITerms] {expr {$iterm eq [$inst findITerm Y] ? [continue] : $iterm}}]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm connect $in_net
        $load setDoNotTouch $kept
    }
    odb::dbNet_destroy $out_net
}

# In scan shift, clk_scan reaches the core through the clock mux and the transmit and
# configuration trees through their test muxes. Delay buffers ahead of each test mux's scan
# input set each tree's arrival. The transmit tree exchanges no data with the core and is set to
# the core's mean at SS. The configuration tree sends the snapshots to the ungated channel
# control, and the delay cells speed up more from SS to FF than the core tree, so it is set as
# late against the ungated flops at SS as it is early at FF. It is never set more than
# scan_feed_late_most after them at SS, where the macros' early clock pins bound the skew.
proc scan_feed_error {which groups {moved_ss 0.0} {moved_ff 0.0}} {
    set ss [dict get $groups scan_shift_ss]
    if {$which eq "tx"} {
        return [expr {[mean_of [dict get $ss {clk_scan flop tx}]] + $moved_ss - [mean_of [dict get $ss {clk_scan flop core}]]}]
    }
    set ff [dict get $groups scan_shift_ff]
    set late_ss [expr {[mean_of [dict get $ss {clk_scan flop cfg}]] + $moved_ss - [mean_of [dict get $ss {clk_scan flop ungated}]]}]
    set late_ff [expr {[mean_of [dict get $ff {clk_scan flop cfg}]] + $moved_ff - [mean_of [dict get $ff {clk_scan flop ungated}]]}]
    return [expr {max($late_ss + $late_ff, $late_ss - $::scan_feed_late_most)}]
}

proc scan_feed_groups {} {
    set sinks [clock_sinks]
    set groups [dict create]
    foreach scene {scan_shift_ss scan_shift_ff} {
        dict set groups $scene [clock_groups $sinks scan_shift $scene]
    }
    return $groups
}

# Arrival at a pin at SS and at FF
proc scan_feed_arrival {pin} {
    return [lmap scene {scan_shift_ss scan_shift_ff} {clock_arrival $pin clk_scan $scene}]
}

# A chain that came out too long (the wires of a later stage are faster) loses buffers from its
# far end.
proc balance_scan_feeds {file_name estimate} {
    set block [ord::get_db_block]
    set groups [scan_feed_groups]
    set report [open $file_name w]
    puts $report [format "%-12s %10s %10s %8s" tree "error ps" "after ps" buffers]

    foreach which {tx cfg} {
        set error [scan_feed_error $which $groups]
        set scan_pin [get_pins u_${which}_test_mux?u_nand_scan/A]
        lassign [scan_feed_arrival $scan_pin] start_ss start_ff
        set mux_box [[$block findInst [get_full_name [get_cells -of_objects $scan_pin]]] getBBox]
        set mux_x [expr {[$mux_box xMin] / 1000.0}]
        set mux_y [expr {[$mux_box yMin] / 1000.0}]

        set chain [lsort -dictionary [lmap inst [$block getInsts] {
            expr {[string match clk_scan_delay_${which}* [$inst getName]] ? [$inst getName] : [continue]}
        }]]
        set now $error
        set step $::scan_delay_step
        for {set round 0} {$round < $::scan_delay_most} {incr round} {
            if {$now < -$step / 2.0} {
                set buffer [insert_buffer -buffer_cell $::scan_delay_cell -load_pins [list [get_full_name $scan_pin]] \
                    -location [list [expr {$mux_x - 1.0 - [llength $chain] * 0.5}] $mux_y] \
                    -buffer_name clk_scan_delay_${which} -net_name clk_scan_delay_${which}]
                set_dont_touch $buffer
                lappend chain [get_name $buffer]
            } elseif {$now > $step / 2.0 && [llength $chain] > 0} {
                remove_chain_buffer [$block findInst [lindex $chain 0]]
                set chain [lrange $chain 1 end]
            } else {
                break
            }
            estimate_parasitics $estimate
            set last $now
            lassign [scan_feed_arrival $scan_pin] arrival_ss arrival_ff
            set now [scan_feed_error $which $groups [expr {$arrival_ss - $start_ss}] [expr {$arrival_ff - $start_ff}]]
            if {abs($now - $last) > 1.0} {
                set step [expr {abs($now - $last)}]
            }
        }
        puts $report [format "%-12s %10.1f %10.1f %8d" $which $error $now [llength $chain]]
    }
    close $report
}

# On extracted wires the core tree reads faster than on global routes, so the transmit and
# configuration trees then arrive late in scan shift. Buffers come off the far end of each delay
# chain until the tree's error is within half a buffer. Returns the nets that need new wires.
proc trim_scan_feeds {file_name} {
    set block [ord::get_db_block]
    set groups [scan_feed_groups]
    set report [open $file_name w]
    puts $report [format "%-12s %10s %10s %8s %8s" tree "error ps" "step ps" removed left]

    set touched {}
    foreach which {tx cfg} {
        set error [scan_feed_error $which $groups]
        set chain [lsort -dictionary [lmap inst [$block getInsts] {
            expr {[string match clk_scan_delay_${which}* [$inst getName]] ? [$inst getName] : [continue]}
        }]]
        set step 0.0
        set count 0
        if {[llength $chain] > 0} {
            set scan_pin [get_pins u_${which}_test_mux?u_nand_scan/A]
            set chain_in [get_pins [lindex $chain 0]/A]
            lassign [scan_feed_arrival $scan_pin] end_ss end_ff
            lassign [scan_feed_arrival $chain_in] begin_ss begin_ff
            set length [llength $chain]
            set step [expr {$error - [scan_feed_error $which $groups \
                [expr {($begin_ss - $end_ss) / $length}] [expr {($begin_ff - $end_ff) / $length}]]}]
            set count [expr {min($length, max(0, int(floor($error / $step + 0.5))))}]
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [$block findInst [lindex $chain $index]]
            set net [[$inst findITerm A] getNet]
            if {$net ni $touched} {
                lappend touched $net
            }
            remove_chain_buffer $inst
        }
        puts $report [format "%-12s %10.1f %10.1f %8d %8d" $which $error $step $count [expr {[llength $chain] - $count}]]
    }
    close $report
    return $touched
}
