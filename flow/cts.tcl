# ----------------------------------------------------------------------
# cts.tcl   Clock trees, scan clock feeds and post-tree repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir clock_trees.tcl]

load_stage_scenes 5_place
read_mode_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_trunk_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# ======================================================================
# Netlist procedures
# ======================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc port_xy {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc find_one {pattern} {
    set found [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "cts: expected one instance for $pattern, found [llength $found]"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Inserts a clock buffer and returns it as a database instance.
proc clock_buffer {cell name location args} {
    set buffer [insert_buffer -buffer_cell $cell -location $location \
        -buffer_name $name -net_name $name {*}$args]
    return [[ord::get_db_block] findInst [get_name $buffer]]
}

set hand_placed {}

# ======================================================================
# Clock nets by source
# ======================================================================

set root_net ""
set port_trees {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set source [$driver getName]
    if {[regexp {^u_gate([0-3])[./]} $source -> channel]} {
        set gated_net($channel) $net
    } elseif {[regexp {^u_clock_mux[./]u_buf_out$} $source]} {
        set root_net $net
    } elseif {[regexp {^u_(tx|cfg)_test_mux[./]} $source -> which]} {
        dict set port_trees $which $net
    }
}
if {$root_net eq "" || [array size gated_net] != 4 || [dict size $port_trees] != 2} {
    error "cts: the core clock root, a channel gate or a test mux output was not found"
}

# ======================================================================
# Macro clock pins leave the channel nets until the trees stand
# ======================================================================

# The tree builder would give the macros a tree of their own, far earlier than the flops.
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {wclk rclk clk}} {
            continue
        }
        set net [$iterm getNet]
        set channel ""
        foreach candidate {0 1 2 3} {
            if {$net eq $gated_net($candidate)} {
                set channel $candidate
            }
        }
        if {$channel eq ""} {
            error "cts: [pin_name $iterm] is on [$net getName], no channel gate's net"
        }
        dict lappend macro_clock_pins [$inst getName] [list $iterm $channel]
        $iterm disconnect
    }
}

# ======================================================================
# Core trunk on the gate row: root, centre, a branch for each column pair
# ======================================================================

# The gates stand on the macros' middle row at the column centres. The trunk keeps to that row,
# so its wires cross the stacks above M4 and come down only at its buffers, which stand just east
# of a quantizer and jitter stack where the column's logic begins. Centre and branches are so one
# column width apart.
foreach channel {0 1 2 3} {
    set gate($channel) [driver_of $gated_net($channel)]
    if {$clock_gate_cell ne ""} {
        replace_cell [$gate($channel) getName] $clock_gate_cell
    }
    set gate_pin($channel) [$gate($channel) findITerm CLK]
}
lassign [inst_xy $gate(0)] gate_x trunk_y

proc stack_a_east {channel} {
    set east 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^u_ch$channel\[./\].*u_(qline|jline)_ram" [$inst getName]]} {
            set east [expr {max($east, [[$inst getBBox] xMax] / 1000.0)}]
        }
    }
    return [expr {$east + $::macro_halo_x + $::clock_trunk_clearance}]
}

lassign [inst_xy [find_one {u_clock_mux?u_buf_out}]] mux_x mux_y

set root [clock_buffer $clock_root_cell clk_trunk_root [list [expr {$mux_x + 1.5}] $mux_y] \
    -net [$root_net getName]]
set centre [clock_buffer $clock_root_cell clk_trunk_centre [list [stack_a_east 2] $trunk_y] \
    -net [[output_net $root] getName]]
set centre_net [output_net $centre]

set branch(west) [clock_buffer $clock_branch_cell clk_trunk_west [list [stack_a_east 1] $trunk_y] \
    -load_pins [list [pin_name $gate_pin(0)] [pin_name $gate_pin(1)]]]
set branch(east) [clock_buffer $clock_branch_cell clk_trunk_east [list [stack_a_east 3] $trunk_y] \
    -load_pins [list [pin_name $gate_pin(2)] [pin_name $gate_pin(3)]]]

# The ungated flops hang on their own branch beside the centre. A second buffer ahead of it stands
# in for the channel gate, which their path lacks, so that they arrive with the gated flops.
set ungated_pins [lmap iterm [loads_of $centre_net] {
    expr {[$iterm getInst] in [list $branch(west) $branch(east)] ? [continue] : [pin_name $iterm]}
}]
set ungated [clock_buffer $clock_branch_cell clk_trunk_ungated [list [expr {[stack_a_east 2] + 4.0}] $trunk_y] \
    -load_pins $ungated_pins]
set ungated_lead [clock_buffer $clock_branch_cell clk_trunk_lead [list [expr {[stack_a_east 2] + 2.0}] $trunk_y] \
    -load_pins [list [pin_name [$ungated findITerm A]]]]

lappend hand_placed $root $centre $branch(west) $branch(east) $ungated_lead $ungated

# The clock mux's cells keep their cells and loads, on which the duty cycle of rate A rests.
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_mux[./]u_(nand|buf)_} [$inst getName]]} {
        lappend hand_placed $inst
    }
}

# ======================================================================
# clk_scan feeds from the south pin
# ======================================================================

# Placement left clk_scan on the three muxes alone.
set scan_net [[$block findBTerm clk_scan] getNet]
set scan_pins [lmap iterm [loads_of $scan_net] {pin_name $iterm}]
if {[llength $scan_pins] != 3} {
    error "cts: clk_scan reaches [llength $scan_pins] pins, not the three muxes"
}
# One feed runs west and north to the mux's scan branch, with a repeater halfway along, and the
# other north to both test muxes, where delay is added once the trees stand.
set scan_branch [find_one {u_clock_mux?u_nand_s}]
lassign [port_xy clk_scan] scan_x scan_y
lassign [inst_xy $scan_branch] branch_x branch_y
set half [expr {(abs($scan_x - $branch_x) + abs($branch_y - $scan_y)) / 2.0}]
set feed_y [expr {$scan_y + 2.0}]
if {$half <= abs($scan_x - $branch_x)} {
    set repeater_xy [list [expr {$scan_x - $half}] $feed_y]
} else {
    set repeater_xy [list $branch_x [expr {$feed_y + $half - abs($scan_x - $branch_x)}]]
}
set scan_core_pin [pin_name [$scan_branch findITerm A]]
set repeater [clock_buffer $clock_feed_cell clk_scan_core $repeater_xy -load_pins [list $scan_core_pin]]
set feed_core [clock_buffer $clock_feed_cell clk_scan_core [list [expr {$scan_x - 1.5}] $feed_y] \
    -load_pins [list [pin_name [$repeater findITerm A]]]]
set feed_test [clock_buffer $clock_feed_cell clk_scan_test [list [expr {$scan_x + 1.5}] $feed_y] \
    -load_pins [lsearch -all -inline -not $scan_pins $scan_core_pin]]
lappend hand_placed $repeater $feed_core $feed_test

detailed_placement
foreach inst $hand_placed {
    $inst setPlacementStatus FIRM
}

# ======================================================================
# Trees below the gates, the ungated branch and the port clocks
# ======================================================================

set clock_nets [list [[output_net $ungated] getName]]
foreach channel {0 1 2 3} {
    lappend clock_nets [$gated_net($channel) getName]
}
dict for {which net} $port_trees {
    lappend clock_nets [$net getName]
}

clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_tree_buffers -root_buf $clock_tree_root_cell \
    -max_skew $clock_tree_skew
detailed_placement

source [file join $flow_dir scan_order.tcl]
order_scan_chains $reports_dir/cts_scan_order.rpt

# ======================================================================
# Macro clock pins on the register tree
# ======================================================================

# A macro clock pin loads as much as forty flops, and hold into a macro (50 ps) wants its clock
# well ahead of the flops that feed it. Each gate therefore gets a macro branch of its own, one
# buffer beside the gate and one beside each macro's clock pins, which clocks the macros about
# 35 ps ahead of the flops. The macros' read data has over 200 ps of clock-to-output, so the
# paths out of them gain what the paths into them lose.
set macro_report [open $reports_dir/cts_macro_clocks.rpt w]
foreach channel {0 1 2 3} {
    set gclk_net [[$gate($channel) findITerm GCLK] getNet]
    set channel_pins {}
    dict for {macro pins} $macro_clock_pins {
        foreach item $pins {
            if {[lindex $item 1] == $channel} {
                [lindex $item 0] connect $gclk_net
                lappend channel_pins [pin_name [lindex $item 0]]
            }
        }
    }
    lassign [inst_xy $gate($channel)] gate_x gate_y
    set branch_buffer [clock_buffer $clock_macro_cell clk_macro_branch [list [expr {$gate_x + 1.5}] $gate_y] \
        -load_pins $channel_pins]
    lappend hand_placed $branch_buffer
    dict for {macro pins} $macro_clock_pins {
        set macro_pins [lmap item $pins {expr {[lindex $item 1] == $channel ? [lindex $item 0] : [continue]}}]
        if {[llength $macro_pins] == 0} {
            continue
        }
        lassign [[lindex $macro_pins 0] getAvgXY] found pin_x pin_y
        set side [expr {[string match *MY [[$block findInst $macro] getOrient]] ? 1.0 : -1.0}]
        set buffer [clock_buffer $clock_macro_cell clk_macro [list [expr {$pin_x / 1000.0 + 2.5 * $side}] [expr {$pin_y / 1000.0}]] \
            -load_pins [lmap iterm $macro_pins {pin_name $iterm}]]
        lappend hand_placed $buffer
        puts $macro_report [format "%-48s %-24s %s" $macro [$buffer getName] [$branch_buffer getName]]
    }
}
close $macro_report
detailed_placement

# ======================================================================
# Propagated clocks, scan feed balance
# ======================================================================

# Port budgets count from each clock's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

foreach inst $hand_placed {
    set_dont_touch [get_cells [$inst getName]]
}
balance_scan_feeds $reports_dir/cts_scan_feeds.rpt -placement
detailed_placement
estimate_parasitics -placement

# The balance moved the mean arrival of clk_scan, so its port budgets are found again.
read_mode_constraints
estimate_parasitics -placement

# ======================================================================
# Setup repair in every mode at SS and FF
# ======================================================================

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports_dir/cts_legality.rpt

# ======================================================================
# Reports and checkpoint
# ======================================================================

estimate_parasitics -placement
report_scene_slacks $reports_dir/cts_slack.rpt
report_clock_trees $reports_dir/cts_clocks.rpt {rate_a rate_b scan_shift}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -path_delay max -scene $scene -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded > $reports_dir/cts_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded > $reports_dir/cts_hold_$scene.rpt
}
report_design_area
report_cell_usage -file $reports_dir/cts_cells.json

save_stage 6_cts
