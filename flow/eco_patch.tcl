# ----------------------------------------------------------------------
# eco_patch.tcl   Power-up copy guards patched into the routed layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ======================================================================
# Release 1.4's final database
# ======================================================================

# The patch needs no timing: equivalence proves it, and the last stage times it.
read_db $::env(ECO_START_DIR)/8_finish.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# Guard cells, in the main flavour
set take_guard_cell    AND2x2_ASAP7_75t_L
set capture_guard_cell AO32x1_ASAP7_75t_L
set slip_hold_cell     NAND2x1_ASAP7_75t_L
set slip_clear_cell    AND2x2_ASAP7_75t_L
set valid_mask_cell    NOR2x1_ASAP7_75t_L
set update_guard_cell  NAND2x2_ASAP7_75t_L
set tx_mask_cell       AOI21x1_ASAP7_75t_L

# A cell goes into the nearest run of filler cells within this many rows.
set search_rows 12

# An input whose driver lies farther from its guard gets a buffer beside the driver, so that the
# long wire does not load the driver's other pins. Without it, channel 0's configured inverter
# drove 76 um more wire and its pins broke the 320 ps slew limit at SS.
set feed_distance_limit 30.0
set feed_cell BUFx2_ASAP7_75t_L

# ======================================================================
# Queries
# ======================================================================

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# Loads of a net other than scan inputs
proc logic_loads {net} {
    set loads {}
    foreach iterm [loads_of $net] {
        if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        lappend loads $iterm
    }
    return $loads
}

# A buffer that feeds scan inputs alone
proc scan_feed {inst} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
        return 0
    }
    foreach iterm [loads_of [output_net $inst]] {
        if {![is_register [$iterm getInst]] || [[$iterm getMTerm] getName] ne "SI"} {
            return 0
        }
    }
    return 1
}

# The one logic load of a net on a cell of the given kind, and the net that it drives
proc only_load {net pattern} {
    set found [lmap iterm [logic_loads $net] {
        expr {[string match $pattern [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength [lsort -unique $found]] != 1} {
        error "eco: [$net getName] has [llength $found] loads on $pattern cells"
    }
    return [lindex $found 0]
}

# Nets of a buffer and inverter tree with their polarity against its root, 0 or 1
proc tree_nets {net {polarity 0}} {
    set found [list [list $net $polarity]]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
            lappend found {*}[tree_nets [output_net $inst] $polarity]
        } elseif {[string match INV* $master]} {
            lappend found {*}[tree_nets [output_net $inst] [expr {1 - $polarity}]]
        }
    }
    return $found
}

# The net of the given polarity in a tree whose driver lies nearest to an instance
proc nearest_tree_net {tree polarity near} {
    lassign [inst_center $near] x y
    set best ""
    foreach item $tree {
        lassign $item net item_polarity
        if {$item_polarity != $polarity} {
            continue
        }
        lassign [inst_center [[$net getFirstOutput] getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "eco: no net of polarity $polarity in the tree of [[lindex $tree 0 0] getName]"
    }
    return [lindex $best 1]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ======================================================================
# Nets of the guards, channel by channel
# ======================================================================

set core_reset_seen_n [pin_net [find_inst {u_regs.u_core_reset_sync.sync_stage2$_DFF_P_}] QN]

set channels {}
foreach channel {0 1 2 3} {
    set receiver "u_regs.g_channel\[$channel\].u_receiver"
    set control  "u_ctrl$channel"

    # Register side: the take term, ahead of its buffer tree
    set request_seen_n [pin_net [find_inst "$receiver.u_request_sync.sync_stage2\$_DFF_P_"] QN]
    set acknowledge_d  [pin_net [find_inst "$receiver.readback_acknowledge\$_DFFE_PP_"] D]
    set take_gates [lmap iterm [logic_loads $request_seen_n] {
        set gate [$iterm getInst]
        expr {[is_register $gate] || [output_net $gate] eq $acknowledge_d ? [continue] : $gate}
    }]
    if {[llength $take_gates] != 1} {
        error "eco: channel $channel has [llength $take_gates] take gates"
    }
    set take [output_net [lindex $take_gates 0]]

    # Core side: the acknowledge synchronizer's output, and the three terms of the guard
    set acknowledge_seen_n [pin_net [find_inst "$control.u_readback_sync.sync_stage2\$_DFF_P_"] QN]
    set request    [output_net [only_load [pin_net [find_inst "$control.readback_request\$_DFFE_PP_"] QN] INV*]]
    set configured [output_net [only_load [pin_net [find_inst "$control.configured\$_DFF_P_"] QN] INV*]]
    # The applied generation's enable: no load pending and no tap load, or the core in reset
    set generation_gate [[[pin_net [find_inst "$control.applied_generation\$_DFFE_PP_"] D] getFirstOutput] getInst]
    if {![string match AO32* [[$generation_gate getMaster] getName]]} {
        error "eco: channel $channel: applied_generation is not loaded through an AO32 cell"
    }
    set loads_done [pin_net $generation_gate A1]
    if {![string match AO21* [[[[$loads_done getFirstOutput] getInst] getMaster] getName]]} {
        error "eco: channel $channel: [$loads_done getName] is not driven by an AO21 cell"
    }

    dict set channels $channel [dict create take $take request_seen_n $request_seen_n \
        acknowledge_seen_n $acknowledge_seen_n request $request configured $configured loads_done $loads_done]
}

# Core reset, active high, from the reset synchronizer's test-mode gate
set core_reset_gate [only_load [pin_net [find_inst {u_reset_core.sync_stage2$_DFF_PN0_}] QN] AND*]
set core_reset_tree [tree_nets [output_net $core_reset_gate]]

# smp_valid: the output register's QN drives one inverter ahead of the port buffer
foreach channel {0 1 2 3} {
    set valid_n [pin_net [find_inst "u_east.smp_valid\[$channel\]\$_DFF_P_"] QN]
    set inverter [only_load $valid_n INV*]
    dict set channels $channel valid_n $valid_n
    dict set channels $channel valid_inverter $inverter
}

# LMS update: one OR gate per channel joins the QNs of products_valid, y_valid and the core copy
# of ADAPT. The channel reset reaches the columns too late for it, so the guard sits beside the
# channel control's ADAPT and channel reset registers and gives the gate !(adapt & !rst) in place of
# ADAPT's QN. Gating products_valid at the column missed setup by up to 134 ps at the speed grade.
foreach channel {0 1 2 3} {
    set products_valid_n [pin_net [find_inst "u_ch$channel.u_estimator.u_product_delay.products_valid\$_DFF_P_"] QN]
    set update_gates [lmap iterm [logic_loads $products_valid_n] {
        expr {[scan_feed [$iterm getInst]] ? [continue] : [$iterm getInst]}
    }]
    if {[llength $update_gates] != 1} {
        error "eco: channel $channel: products_valid has [llength $update_gates] logic loads"
    }
    set update_gate [lindex $update_gates 0]
    set adapt_register [find_inst "u_ctrl$channel.adapt\$_DFFE_PP_"]
    set adapt_tree [tree_nets [pin_net $adapt_register QN]]
    set adapt_pins [lmap iterm [$update_gate getITerms] {
        set net [$iterm getNet]
        expr {$net ne "NULL" && [$iterm isInputSignal] && [list $net 0] in $adapt_tree ? $iterm : [continue]}
    }]
    if {[llength $adapt_pins] != 1} {
        error "eco: channel $channel: the update gate has [llength $adapt_pins] inputs from ADAPT's QN"
    }
    dict set channels $channel update_load [lindex $adapt_pins 0]
    dict set channels $channel adapt [nearest_tree_net $adapt_tree 1 $adapt_register]
    dict set channels $channel adapt_register $adapt_register
    dict set channels $channel channel_reset_n [pin_net [find_inst "u_ctrl$channel.channel_reset\$_DFF_P_"] QN]
}

# tx_out_valid: the stage 2 valid register's QN drives one inverter ahead of the port buffer. The
# transmit reset has no net of its own, because synthesis folds the synchronizer's QN and the
# inverse of test_mode into the valid registers' next state.
set tx_valid_n [pin_net [find_inst {u_tx.south_valid$_DFF_P_}] QN]
set tx_valid_inverter [only_load $tx_valid_n INV*]
set tx_reset_seen_n [pin_net [find_inst {u_reset_tx.sync_stage2$_DFF_PN0_}] QN]
set tx_reset_gate [only_load $tx_reset_seen_n AOI21*]
set test_mode_n [pin_net $tx_reset_gate A2]
if {[pin_net $tx_reset_gate A1] ne $tx_reset_seen_n
        || [list $test_mode_n 1] ni [tree_nets [$block findNet test_mode]]} {
    error "eco: the transmit reset does not reach the valid registers as AOI21 of its QN and !test_mode"
}

# Slip toggle: its next state reads (E & reset_n & !toggle) | (toggle & !E), where E is the slip
# write or the reset. The toggle keeps its value through rst_cfg_n once the hold term reads
# !(E & reset_n), and it is cleared while STATUS[2] is 1 once its next state is gated by
# core_reset_seen_n.
set slip_gate [[[pin_net [find_inst {u_regs.u_register_file.slip_toggle$_DFFE_PP_}] D] getFirstOutput] getInst]
if {![string match AO32* [[$slip_gate getMaster] getName]]} {
    error "eco: the slip toggle is not loaded through an AO32 cell"
}
set slip_write_or_reset [pin_net $slip_gate A1]
set slip_reset_n [pin_net $slip_gate A2]
set slip_inverter [[[pin_net $slip_gate B2] getFirstOutput] getInst]
if {![string match INV* [[$slip_inverter getMaster] getName]] || [pin_net $slip_inverter A] ne $slip_write_or_reset
        || [llength [loads_of [output_net $slip_inverter]]] != 1} {
    error "eco: the slip toggle's hold term is not an inverter of its write term alone"
}

# ======================================================================
# Filler runs
# ======================================================================

# Filler cells by row, in order of x
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}
foreach y [dict keys $fillers] {
    dict set fillers $y [lsort -integer -index 0 [dict get $fillers $y]]
}
set row_height [[$db findMaster $take_guard_cell] getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# The run of fillers nearest to a point that a cell of this width fills exactly, else the
# nearest run that it fits; returns the run's start, its row and the fillers that it replaces.
proc nearest_run {x y width} {
    set best ""
    foreach row_y [dict keys $::fillers] {
        set rows_away [expr {abs($row_y - $y) / $::row_height}]
        if {$rows_away > $::search_rows} {
            continue
        }
        set items [dict get $::fillers $row_y]
        set count [llength $items]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $items $first 0]
            set covered 0
            set taken {}
            for {set next $first} {$next < $count && $covered < $width} {incr next} {
                lassign [lindex $items $next] item_x item_width item
                if {$item_x != $start + $covered} {
                    break
                }
                incr covered $item_width
                lappend taken $item
            }
            if {$covered < $width} {
                continue
            }
            set cost [expr {abs($start + $width / 2 - $x) + abs($row_y - $y) + ($covered == $width ? 0 : 2000)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $start $row_y $taken]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free sites within $::search_rows rows of ([micron $x], [micron $y])"
    }
    return [lrange $best 1 end]
}

# ======================================================================
# Patch
# ======================================================================

set changed_nets {}
set removed_fillers {}
set report [open $reports_dir/eco_patch.rpt w]
puts $report [format "%-22s %-20s %9s %9s  %s" cell master x y "replaced fillers"]

proc note_changed {net} {
    if {[$net getName] ni $::changed_nets} {
        lappend ::changed_nets [$net getName]
    }
}

# Creates a guard cell whose output takes the given loads, and places it beside the given cells.
# The pins listed in 'direct' take their input without a feed buffer.
proc add_guard {name master_name inputs loads near {direct {}}} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_out]
    foreach {pin input} $inputs {
        [$inst findITerm $pin] connect $input
        note_changed $input
    }
    foreach iterm $loads {
        note_changed [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    note_changed $net

    set points [lmap cell $near {inst_center $cell}]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    lassign [nearest_run $x $y [$master getWidth]] start row_y taken
    set names [lmap filler $taken {$filler getName}]
    foreach filler $taken {
        lappend ::removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
    }
    set items [dict get $::fillers $row_y]
    dict set ::fillers $row_y [lmap item $items {expr {[lindex $item 2] in $taken ? [continue] : $item}}]
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    puts $::report [format "%-22s %-20s %9.3f %9.3f  %s" $name $master_name [micron $start] [micron $row_y] $names]

    # Buffers beside far drivers
    lassign [inst_center $inst] guard_x guard_y
    foreach {pin input} $inputs {
        set driver [[$input getFirstOutput] getInst]
        lassign [inst_center $driver] driver_x driver_y
        set distance [micron [expr {abs($driver_x - $guard_x) + abs($driver_y - $guard_y)}]]
        if {$distance > $::feed_distance_limit && $pin ni $direct} {
            add_guard ${name}_[string tolower $pin]_feed $::feed_cell [list A $input] \
                [list [$inst findITerm $pin]] [list $driver]
        }
    }
    return $inst
}

foreach channel {0 1 2 3} {
    set nets [dict get $channels $channel]

    # Copy only while the core is out of reset
    set take [dict get $nets take]
    set take_loads [loads_of $take]
    set take_driver [[$take getFirstOutput] getInst]
    add_guard eco_take_guard_$channel $take_guard_cell [list A $take B $core_reset_seen_n] $take_loads \
        [list $take_driver]

    # Capture only once the taps are loaded: the acknowledge as seen, or the request already up
    # with the acknowledge not seen, reads (ack_n & configured & loads_done) | (ack_n & request)
    set acknowledge_seen_n [dict get $nets acknowledge_seen_n]
    set capture_loads [logic_loads $acknowledge_seen_n]
    set near [concat [list [[$acknowledge_seen_n getFirstOutput] getInst]] [lmap iterm $capture_loads {$iterm getInst}]]
    add_guard eco_capture_guard_$channel $capture_guard_cell \
        [list A1 $acknowledge_seen_n A2 [dict get $nets configured] A3 [dict get $nets loads_done] \
              B1 $acknowledge_seen_n B2 [dict get $nets request]] \
        $capture_loads $near
}

# Slip toggle kept through rst_cfg_n and cleared while the core is in reset. The hold inverter
# gives way to a NAND of the write term and reset_n. Keeping it behind an OR with the reset
# rerouted the reset net, and the held-wire session missed three end-of-line spacings to it.
set slip_hold [pin_net $slip_gate B2]
set removed_cells [list [$slip_inverter getName]]
note_changed $slip_write_or_reset
odb::dbInst_destroy $slip_inverter
add_guard eco_slip_hold_guard $slip_hold_cell [list A $slip_write_or_reset B $slip_reset_n] \
    [list [$slip_gate findITerm B2]] [list $slip_gate]
set changed_nets [lsearch -all -inline -exact -not $changed_nets [$slip_hold getName]]
odb::dbNet_destroy $slip_hold
set slip_next [output_net $slip_gate]
add_guard eco_slip_clear_guard $slip_clear_cell [list A $slip_next B $core_reset_seen_n] \
    [loads_of $slip_next] [list $slip_gate]

# smp_valid masked by the core reset, which is asserted without a clock. The mask takes the
# place of the inverter, as NOR(QN, reset).
foreach channel {0 1 2 3} {
    set nets [dict get $channels $channel]
    set inverter [dict get $nets valid_inverter]
    set port_feed [output_net $inverter]
    set feed_loads [loads_of $port_feed]
    set near [concat [list $inverter] [lmap iterm $feed_loads {$iterm getInst}]]
    set reset_net [nearest_tree_net $core_reset_tree 0 $inverter]
    lappend removed_cells [$inverter getName]
    note_changed [dict get $nets valid_n]
    add_guard eco_valid_guard_$channel $valid_mask_cell [list A [dict get $nets valid_n] B $reset_net] \
        $feed_loads $near
    odb::dbInst_destroy $inverter
    set changed_nets [lsearch -all -inline -exact -not $changed_nets [$port_feed getName]]
    odb::dbNet_destroy $port_feed
}

# No LMS update at a channel reset edge: the update gate reads !(adapt & !rst) for ADAPT's QN
foreach channel {0 1 2 3} {
    set nets [dict get $channels $channel]
    add_guard eco_update_guard_$channel $update_guard_cell \
        [list A [dict get $nets adapt] B [dict get $nets channel_reset_n]] [list [dict get $nets update_load]] \
        [list [dict get $nets adapt_register]]
}

# tx_out_valid masked by the transmit reset, which is asserted without a clock. The mask takes the
# place of the inverter, as AOI21(reset QN, !test_mode, valid QN), between the register and the
# port buffer. The register's QN runs the 42 um to it without a feed, because a buffer beside the
# register found no pin access among the held wires at the die's south edge.
set port_feed [output_net $tx_valid_inverter]
set feed_loads [loads_of $port_feed]
lappend removed_cells [$tx_valid_inverter getName]
note_changed $tx_valid_n
add_guard eco_tx_valid_guard $tx_mask_cell [list A1 $tx_reset_seen_n A2 $test_mode_n B $tx_valid_n] $feed_loads \
    [concat [list $tx_valid_inverter] [lmap iterm $feed_loads {$iterm getInst}]] [list B]
odb::dbInst_destroy $tx_valid_inverter
set changed_nets [lsearch -all -inline -exact -not $changed_nets [$port_feed getName]]
odb::dbNet_destroy $port_feed

global_connect
puts $report "\ncells removed $removed_cells"
puts $report "fillers removed [llength $removed_fillers]"
puts $report "nets changed [llength $changed_nets]"
foreach name $changed_nets {
    puts $report "  $name"
}
close $report

# Fill what the guards left of the runs
filler_placement $fill_cells
check_placement -verbose -report_file_name $reports_dir/eco_patch_legality.rpt

# ======================================================================
# Changed nets lose their wires
# ======================================================================

foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set file [open $results_dir/9_1_patch.nets w]
puts $file [join $changed_nets \n]
close $file
save_stage 9_1_patch
