# ----------------------------------------------------------------------
# scan_order.tcl   Scan chains re-ordered by leaf clock net
# ----------------------------------------------------------------------

# ======================================================================
# Chain walk
# ======================================================================

# Scan flops and output ports whose scan input or port a net reaches through buffers and inverters
proc scan_reach {net} {
    set flops {}
    set ports {}
    set queue [list $net]
    for {set depth 0} {[llength $queue] > 0 && $depth < 16} {incr depth} {
        set next {}
        foreach net $queue {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ports [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [string match SDF* $master]} {
                    lappend flops $inst
                } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set queue $next
    }
    return [list [lsort -unique $flops] [lsort -unique $ports]]
}

# Flops of one chain from its scan input port, the net of the first scan input, and the pin that
# takes the last flop's output: the input of the port's buffer, or the port itself
proc scan_walk {chain} {
    set block [ord::get_db_block]
    set out_port $::scan_out_port\[$chain\]
    set out_bterm [$block findBTerm $out_port]
    set driver ""
    foreach iterm [[$out_bterm getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set tail [$driver findITerm A]
    } elseif {$driver ne "" && [string match SDF* [[$driver getMaster] getName]]} {
        set tail $out_bterm
    } else {
        error "scan_order: $out_port is driven by neither a buffer nor a scan flop"
    }

    lassign [scan_reach [[$block findBTerm $::scan_in_port\[$chain\]] getNet]] flops ports
    set ports [lsearch -all -inline $ports "$::scan_out_port\\\[*"]
    if {[llength $flops] != 1 || [llength $ports] != 0} {
        error "scan_order: $::scan_in_port\[$chain\] reaches [llength $flops] scan inputs and [llength $ports] ports"
    }
    set inst [lindex $flops 0]
    set head [[$inst findITerm SI] getNet]
    set members {}
    while {1} {
        lappend members $inst
        if {[llength $members] > 4096} {
            error "scan_order: chain $chain does not end"
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan_order: chain $chain ends at [$inst getName], whose QN is open"
        }
        lassign [scan_reach $net] flops ports
        set ports [lsearch -all -inline $ports "$::scan_out_port\\\[*"]
        if {[llength $flops] == 0 && $ports eq [list $out_port]} {
            return [list $members $head $tail]
        }
        if {[llength $flops] != 1 || [llength $ports] != 0} {
            error "scan_order: chain $chain forks or ends elsewhere after [$inst getName]"
        }
        set inst [lindex $flops 0]
    }
}

# ======================================================================
# Places and hops
# ======================================================================

proc scan_box_xy {box} {
    return [list [micron [expr {([$box xMin] + [$box xMax]) / 2.0}]] [micron [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_nearest {items xy} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
        set distance [scan_distance [lrange $item 1 2] $xy]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Hop length in um and hops that change leaf net, for items {inst x y leaf falling}
proc scan_hops {items} {
    set length 0.0
    set changes 0
    for {set index 1} {$index < [llength $items]} {incr index} {
        set from [lindex $items $index-1]
        set to [lindex $items $index]
        set length [expr {$length + [scan_distance [lrange $from 1 2] [lrange $to 1 2]]}]
        if {[lindex $from 3] ne [lindex $to 3]} {
            incr changes
        }
    }
    return [list $length $changes]
}

# ======================================================================
# Order: leaf clusters in a serpentine, short hops within each
# ======================================================================

# Open path through one cluster from the flop nearest the entry to the flop nearest the exit,
# by nearest neighbour and then by segment reversals while they shorten it
proc scan_cluster_path {items entry exit} {
    set index [scan_nearest $items $entry]
    set path [list [lindex $items $index]]
    set rest [lreplace $items $index $index]
    if {[llength $rest] == 0} {
        return $path
    }
    set index [scan_nearest $rest $exit]
    set last [lindex $rest $index]
    set rest [lreplace $rest $index $index]
    while {[llength $rest] > 0} {
        set index [scan_nearest $rest [lrange [lindex $path end] 1 2]]
        lappend path [lindex $rest $index]
        set rest [lreplace $rest $index $index]
    }
    lappend path $last

    set points [lmap item $path {lrange $item 1 2}]
    set count [llength $path]
    for {set pass 0} {$pass < 50} {incr pass} {
        set shorter 0
        for {set first 1} {$first < $count - 2} {incr first} {
            for {set last [expr {$first + 1}]} {$last < $count - 1} {incr last} {
                set before [expr {[scan_distance [lindex $points $first-1] [lindex $points $first]] \
                    + [scan_distance [lindex $points $last] [lindex $points $last+1]]}]
                set after [expr {[scan_distance [lindex $points $first-1] [lindex $points $last]] \
                    + [scan_distance [lindex $points $first] [lindex $points $last+1]]}]
                if {$after < $before - 1e-6} {
                    set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
                    set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
                    set shorter 1
                }
            }
        }
        if {!$shorter} {
            break
        }
    }
    return $path
}

# Clusters by leaf net, west to east in strips of their centres, up and down in turn, so that an
# even number of strips brings the chain back to the south edge
proc scan_leaf_order {items entry finish} {
    if {[llength $items] == 0} {
        return {}
    }
    set clusters [dict create]
    foreach item $items {
        dict lappend clusters [lindex $item 3] $item
    }
    set centres {}
    dict for {leaf members} $clusters {
        set x [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / [llength $members]}]
        lappend centres [list $leaf $x $y]
    }

    set x_min [tcl::mathfunc::min {*}[lmap centre $centres {lindex $centre 1}]]
    set x_max [tcl::mathfunc::max {*}[lmap centre $centres {lindex $centre 1}]]
    set strips [expr {max(2, 2 * round(($x_max - $x_min) / (2.0 * $::scan_strip_width)))}]
    set width  [expr {($x_max - $x_min) / double($strips) + 1e-6}]
    set route {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members {}
        foreach centre $centres {
            if {min($strips - 1, int(([lindex $centre 1] - $x_min) / $width)) == $strip} {
                lappend members $centre
            }
        }
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        lappend route {*}[lsort -real $direction -index 2 $members]
    }

    set ordered {}
    set here $entry
    for {set index 0} {$index < [llength $route]} {incr index} {
        set exit [expr {$index + 1 < [llength $route] ? [lrange [lindex $route $index+1] 1 2] : $finish}]
        set path [scan_cluster_path [dict get $clusters [lindex $route $index 0]] $here $exit]
        lappend ordered {*}$path
        set here [lrange [lindex $path end] 1 2]
    }
    return $ordered
}

# Destroys the buffers and inverters that drove nothing but scan inputs, from a net without
# loads up towards its source
proc scan_prune {net_name} {
    set block [ord::get_db_block]
    set removed 0
    set net [$block findNet $net_name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                return $removed
            }
            set driver [$iterm getInst]
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return $removed
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# ======================================================================
# Re-order every chain after the clock tree
# ======================================================================

proc order_scan_chains {report_file} {
    set block [ord::get_db_block]
    set group_of [dict create]
    dict for {group chains} $::scan_chains {
        foreach chain $chains {
            dict set group_of $chain $group
        }
    }

    # chains as they stand
    set chains [dict create]
    set walked 0
    foreach bterm [$block getBTerms] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base chain] && $base eq $::scan_in_port} {
            dict set chains $chain [scan_walk $chain]
            incr walked [llength [lindex [dict get $chains $chain] 0]]
        }
    }
    set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
    if {$walked != $scan_flops} {
        error "scan_order: the chains hold $walked flops of $scan_flops"
    }

    set chain_report [open $::reports_dir/scan_chains.rpt w]
    puts $chain_report [format "%-6s %-10s %7s  %-48s %s" chain group length first last]
    set rows {}
    set old_nets {}
    foreach chain [lsort -integer [dict keys $chains]] {
        if {![dict exists $group_of $chain]} {
            error "scan_order: chain $chain has no group in the settings"
        }
        lassign [dict get $chains $chain] members head tail
        set items [lmap inst $members {
            list $inst {*}[scan_box_xy [$inst getBBox]] [[[$inst findITerm CLK] getNet] getName] \
                [string match SDFL* [[$inst getMaster] getName]]
        }]
        lassign [scan_hops $items] length_before changes_before

        # falling-edge flops first, and no chain ends on a synchronizer's first stage
        set entry [scan_box_xy [[lindex [[$block findBTerm $::scan_in_port\[$chain\]] getBPins] 0] getBBox]]
        set finish [scan_box_xy [[lindex [[$block findBTerm $::scan_out_port\[$chain\]] getBPins] 0] getBBox]]
        set ordered [scan_leaf_order [lsearch -all -inline -index 4 $items 1] $entry $finish]
        if {[llength $ordered] > 0} {
            set entry [lrange [lindex $ordered end] 1 2]
        }
        lappend ordered {*}[scan_leaf_order [lsearch -all -inline -index 4 $items 0] $entry $finish]
        foreach pattern $::scan_avoid_last {
            set last [lindex $ordered end]
            if {[string match $pattern [[lindex $last 0] getName]] && [llength $ordered] > 1} {
                set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
            }
        }
        lassign [scan_hops $ordered] length_after changes_after

        # SI of each flop on the QN net of the one before, the first on the head net
        set previous $head
        foreach item $ordered {
            set pin [[lindex $item 0] findITerm SI]
            set net [$pin getNet]
            if {$net ne $previous} {
                lappend old_nets [$net getName]
                $pin disconnect
                $pin connect $previous
            }
            set previous [[[lindex $item 0] findITerm QN] getNet]
        }
        set net [$tail getNet]
        if {$net ne $previous} {
            lappend old_nets [$net getName]
            $tail disconnect
            $tail connect $previous
        }

        set order [lmap item $ordered {lindex $item 0}]
        if {[lindex [scan_walk $chain] 0] ne $order} {
            error "scan_order: chain $chain does not follow its new order"
        }

        set group [dict get $group_of $chain]
        puts $chain_report [format "%-6d %-10s %7d  %-48s %s" $chain $group [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        set leaves [llength [lsort -unique [lmap item $items {lindex $item 3}]]]
        lappend rows [list $chain $group [llength $order] $leaves $changes_before $changes_after \
            $length_before $length_after]
    }
    close $chain_report

    # the buffers of old hops
    set removed 0
    foreach net_name [lsort -unique $old_nets] {
        incr removed [scan_prune $net_name]
    }

    set report [open $report_file w]
    set head_format "%-6s %-10s %7s %7s %9s %9s %12s %12s"
    set row_format "%-6s %-10s %7s %7s %9s %9s %12.1f %12.1f"
    puts $report [format $head_format chain group length leaves changes changes "hops um" "hops um"]
    puts $report [format $head_format "" "" "" "" before after before after]
    foreach row $rows {
        puts $report [format $row_format {*}$row]
    }
    set totals [lmap column {2 3 4 5 6 7} {tcl::mathop::+ {*}[lmap row $rows {lindex $row $column}]}]
    puts $report [format $row_format total "" {*}$totals]
    puts $report "\nBuffers and inverters of old hops removed: $removed"
    close $report
}
