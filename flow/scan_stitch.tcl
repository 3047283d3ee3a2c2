# ----------------------------------------------------------------------
# scan_stitch.tcl   First placement, scan chains stitched by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_pdn
apply_timing_setup
apply_routing_layers

set block [ord::get_db_block]

# ======================================================================
# First global placement, by wire length alone
# ======================================================================

global_placement -density $place_density

# ======================================================================
# Scan elements by clock domain and gate
# ======================================================================

# Follows a clock net up through buffers and inverters to the cell or port that makes it.
proc clock_source {net} {
    for {set level 0} {$level < 32} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set bterm [lindex [$net getBTerms] 0]
            return [expr {$bterm eq "" ? "undriven" : "port [$bterm getName]"}]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return "too deep"
}

set elements [dict create]
set element_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        set scan_in_pin [$inst findITerm SI]
    } elseif {[set mux [$block findInst [$inst getName]_scan_mux]] ne "NULL"} {
        set scan_in_pin [$mux findITerm A2]
    } else {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    switch -regexp -matchvar match -- $source {
        {^u_gate([0-3])[./]}  { set group channel[lindex $match 1] }
        {^u_clock_mux[./]}    { set group core }
        {^u_tx_test_mux[./]}  { set group transmit }
        {^u_cfg_test_mux[./]} { set group config }
        default {
            error "scan_stitch: [$inst getName] is clocked from $source, which no chain takes"
        }
    }
    set box [$inst getBBox]
    dict lappend elements $group [list $inst $scan_in_pin \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
        [string match SDFL* $master]]
    incr element_count
}

# ======================================================================
# Chain order: bands by y, then up and down strips from west to east
# ======================================================================

# Orders one chain's elements so that it starts and ends at its south edge, near the scan pins.
proc serpentine {items} {
    set x_min [tcl::mathfunc::min {*}[lmap item $items {lindex $item 2}]]
    set x_max [tcl::mathfunc::max {*}[lmap item $items {lindex $item 2}]]
    set strips [expr {max(2, 2 * round(($x_max - $x_min) / (2.0 * $::scan_strip_width)))}]
    set width  [expr {($x_max - $x_min) / double($strips) + 1e-6}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members {}
        foreach item $items {
            if {min($strips - 1, int(([lindex $item 2] - $x_min) / $width)) == $strip} {
                lappend members $item
            }
        }
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -real $direction -index 3 $members]
    }

    # falling-edge flops first, and no chain ends on a synchronizer's first stage
    set ordered [concat [lsearch -all -inline -index 4 $ordered 1] [lsearch -all -inline -index 4 $ordered 0]]
    foreach pattern $::scan_avoid_last {
        set last [lindex $ordered end]
        if {[string match $pattern [[lindex $last 0] getName]] && [llength $ordered] > 1} {
            set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
        }
    }
    return $ordered
}

proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

# ======================================================================
# Stitch
# ======================================================================

set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %-48s %s" chain group length first last]
set stitched 0
dict for {group chains} $scan_chains {
    if {![dict exists $elements $group]} {
        error "scan_stitch: no scan flops in group $group"
    }
    set members [lsort -real -index 3 [dict get $elements $group]]
    set parts [llength $chains]
    set total [llength $members]
    for {set part 0} {$part < $parts} {incr part} {
        set chain [lindex $chains $part]
        set first [expr {$part * $total / $parts}]
        set last  [expr {($part + 1) * $total / $parts - 1}]
        if {$last - $first + 1 > $scan_chain_limit} {
            error "scan_stitch: chain $chain of $group would hold [expr {$last - $first + 1}] flops"
        }
        set order [serpentine [lrange $members $first $last]]

        set previous [port_net $scan_in_port\[$chain\]]
        foreach item $order {
            set pin [lindex $item 1]
            $pin disconnect
            $pin connect $previous
            set previous [output_net [lindex $item 0]]
        }

        # the scan output leaves its tie cell for the chain's last flop
        set out_port [$block findBTerm $scan_out_port\[$chain\]]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL"} {
            $out_port disconnect
            if {[llength [$old_net getBTerms]] == 0} {
                set loads 0
                set ties {}
                foreach iterm [$old_net getITerms] {
                    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                        lappend ties [$iterm getInst]
                    } else {
                        incr loads
                    }
                }
                if {$loads == 0} {
                    odb::dbNet_destroy $old_net
                    foreach tie $ties {
                        odb::dbInst_destroy $tie
                    }
                }
            }
        }
        $out_port connect $previous

        puts $report [format "%-6d %-10s %7d  %-48s %s" $chain $group [llength $order] \
            [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
        incr stitched [llength $order]
    }
}
close $report

if {$stitched != $element_count} {
    error "scan_stitch: stitched $stitched of $element_count scan flops"
}

save_stage 4_scan_stitch
