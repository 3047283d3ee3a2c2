# ----------------------------------------------------------------------
# cts_trial.tcl   Core clock trunk and trees on the placed block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 5_place
apply_timing_setup
apply_routing_layers

# Clock wires are estimated as M5 runs, the layer class the trunk is routed on.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ======================================================================
# Clock nets by source
# ======================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

set tree_nets   {}
set root_net    ""
set flop_clocks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]]} {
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
        dict lappend flop_clocks $channel [$inst findITerm CLK]
    } elseif {[regexp {^u_clock_mux[./]u_buf_out$} $source]} {
        set root_net $net
    } elseif {[regexp {^u_(tx|cfg)_test_mux[./]} $source]} {
        if {$net ni $tree_nets} {
            lappend tree_nets $net
        }
    }
}
if {$root_net eq "" || [array size gated_net] != 4} {
    error "cts_trial: the core clock root or a channel gate was not found"
}

# ======================================================================
# Macro clock pins leave the channel nets until the trees stand
# ======================================================================

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {wclk rclk clk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend macro_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}

# ======================================================================
# Trunk: mux, centre, a branch for each pair of columns, channel gates
# ======================================================================

# The trunk runs just above the quantizer and jitter stacks, which end lower than the product and
# output stacks. So the row there is free on every column edge, where the tree branches.
set core [$block getCoreArea]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2000.0}]
set stack_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_(qline|jline)_ram} [$inst getName]]} {
        set stack_top [expr {max($stack_top, [[$inst getBBox] yMax] / 1000.0)}]
    }
}
set trunk_y [expr {$stack_top + $macro_halo_y + 0.5}]

proc pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Each gate takes the trial's gate cell, where one is set, to compare drive strengths.
foreach channel {0 1 2 3} {
    set gate($channel) [driver_of $gated_net($channel)]
    if {$clock_gate_cell ne ""} {
        replace_cell [$gate($channel) getName] $clock_gate_cell
    }
    set gate_pin($channel) [$gate($channel) findITerm CLK]
    lassign [pin_xy $gate_pin($channel)] gate_x($channel) gate_y($channel)
}

# Inserts one trunk buffer and returns it as a database instance.
proc trunk_buffer {name location args} {
    set buffer [insert_buffer -buffer_cell $::clock_trunk_cell -location $location \
        -buffer_name $name -net_name $name {*}$args]
    return [[ord::get_db_block] findInst [get_name $buffer]]
}

set mux_out [driver_of $root_net]
lassign [pin_xy [$mux_out findITerm Y]] mux_x mux_y

# root buffer beside the mux takes every load of its output buffer
set root_buffer [trunk_buffer clk_trunk_root [list [expr {$mux_x + 2.0}] $mux_y] -net [$root_net getName]]
set root_out [[$root_buffer findITerm Y] getNet]

# a repeater halfway, then the centre buffer on the die's middle line
set repeater [trunk_buffer clk_trunk_repeater [list [expr {($mux_x + $core_middle_x) / 2.0}] $trunk_y] \
    -net [$root_out getName]]
set repeater_out [[$repeater findITerm Y] getNet]
set centre_buffer [trunk_buffer clk_trunk_centre [list [expr {$core_middle_x + 0.5}] $trunk_y] \
    -net [$repeater_out getName]]
set centre_out [[$centre_buffer findITerm Y] getNet]

# a branch for each pair of columns, halfway between their gates
set branch_pins(west) [list [pin_name $gate_pin(0)] [pin_name $gate_pin(1)]]
set branch_pins(east) [list [pin_name $gate_pin(2)] [pin_name $gate_pin(3)]]
set branch_x(west) [expr {($gate_x(0) + $gate_x(1)) / 2.0}]
set branch_x(east) [expr {($gate_x(2) + $gate_x(3)) / 2.0}]
foreach side {west east} {
    set branch($side) [trunk_buffer clk_trunk_$side [list $branch_x($side) $trunk_y] \
        -load_pins $branch_pins($side)]
}

# the ungated flops hang on their own branch from the centre
set ungated_pins {}
foreach iterm [$centre_out getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ni [list $branch(west) $branch(east)]} {
        lappend ungated_pins [pin_name $iterm]
    }
}
set ungated_buffer [trunk_buffer clk_trunk_ungated [list [expr {$core_middle_x + 1.0}] $trunk_y] \
    -load_pins $ungated_pins]
set ungated_net [[$ungated_buffer findITerm Y] getNet]

detailed_placement
foreach inst [list $root_buffer $repeater $centre_buffer $branch(west) $branch(east) $ungated_buffer] {
    $inst setPlacementStatus FIRM
}

# ======================================================================
# Trees below the gates, the ungated branch and the port clocks
# ======================================================================

set clock_nets [list [$ungated_net getName]]
foreach channel {0 1 2 3} {
    lappend clock_nets [$gated_net($channel) getName]
}
foreach net $tree_nets {
    lappend clock_nets [$net getName]
}

clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_tree_cells -root_buf $clock_trunk_cell
detailed_placement

# ======================================================================
# Macro clock pins on a leaf buffer of their own, beside the nearest leaf
# ======================================================================

# A macro clock pin loads a leaf net as much as fifty flops, so each macro gets a copy of the
# nearest leaf buffer, fed from that buffer's own input, and arrives with the flops around it.
set report [open $reports_dir/cts_macro_clocks.rpt w]
set macro_pins [dict create]
foreach item $macro_clock_pins {
    lassign $item iterm old_net
    dict lappend macro_pins [[$iterm getInst] getName] $item
}
set copies 0
dict for {macro items} $macro_pins {
    lassign [lindex $items 0] first_pin old_net
    set channel ""
    foreach candidate {0 1 2 3} {
        if {$old_net eq [$gated_net($candidate) getName]} {
            set channel $candidate
        }
    }
    if {$channel eq ""} {
        error "cts_trial: [pin_name $first_pin] was on $old_net, no channel gate's net"
    }
    lassign [$first_pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance ""
    foreach flop_pin [dict get $flop_clocks $channel] {
        lassign [$flop_pin getAvgXY] found flop_x flop_y
        set distance [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $flop_pin
            set best_distance $distance
        }
    }
    set leaf_buffer [driver_of [$best getNet]]
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] clk_macro_[incr copies]]
    set copy_net [odb::dbNet_create $block clk_macro_net_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $copy setLocation [expr {int($pin_x) - [[$copy getMaster] getWidth] - 500}] [expr {int($pin_y)}]
    $copy setPlacementStatus PLACED
    foreach item $items {
        [lindex $item 0] connect $copy_net
        puts $report [format "%-52s %-24s %-24s" [pin_name [lindex $item 0]] [$copy getName] [$leaf_buffer getName]]
    }
}
close $report
detailed_placement

global_connect
check_placement -verbose -report_file_name $reports_dir/cts_legality.rpt
save_stage 6_cts_trial
