# ----------------------------------------------------------------------
# views_model.tcl   Liberty timing model of one mode and corner
# ----------------------------------------------------------------------

# The model is written without port drivers, which would be counted into
# every arc. Its session writes the mode's SDC without them too.
set ::sdc_without_drivers 1
source [file join [file dirname [info script]] views_timing.tcl]

set liberty_out $::env(VIEWS_LIBERTY)

# ======================================================================
# Timing model
# ======================================================================

# The core reset masks smp_valid and the transmit reset masks tx_out_valid without a clock, and the
# constraints take those paths out of timing (specification, section 16.2). A model cannot carry a
# false path that starts inside the block, so the masks' arcs from the resets are disabled for it.
set_disable_timing -from B -to Y [get_cells -quiet {eco_valid_guard_?}]
set_disable_timing -from A1 -to Y [get_cells -quiet eco_tx_valid_guard]

set library_name ${design_name}_${view_mode}_${view_corner}
write_timing_model -library_name $library_name -cell_name $design_name $liberty_out.new

# ======================================================================
# Power
# ======================================================================

# Leakage goes on the cell. Dynamic power at the flow's data activity, with
# the power that the specification adds to each macro, is shared out over the
# clocks by the power of the registers and macros that each one clocks. Each
# clock pin takes its share as energy a cycle, half on each edge.
set_power_activity -global -activity $data_activity
set_power_activity -input -activity $data_activity
set scene [lindex [sta::scenes] 0]
lassign [sta::design_power $scene] internal_power switching_power leakage_power
set dynamic_power [expr {$internal_power + $switching_power}]

set instance_clocks [dict create]
set clock_pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
}
foreach pin $clock_pins {
    foreach clock [get_property $pin clocks] {
        set instance [get_full_name [$pin instance]]
        if {![dict exists $instance_clocks $instance]} {
            dict set instance_clocks $instance {}
        }
        if {[get_name $clock] ni [dict get $instance_clocks $instance]} {
            dict lappend instance_clocks $instance [get_name $clock]
        }
    }
}

set clock_power [dict create]
foreach clock [all_clocks] {
    dict set clock_power [get_name $clock] 0.0
}
set added_power 0.0
dict for {instance names} $instance_clocks {
    lassign [sta::instance_power [get_cells $instance] $scene] internal switching
    set power [expr {$internal + $switching}]
    set master [[[ord::get_db_block] findInst $instance] getMaster]
    if {[dict exists $macro_added_power [$master getName]]} {
        set added [dict get $macro_added_power [$master getName]]
        set power [expr {$power + $added}]
        set added_power [expr {$added_power + $added}]
    }
    foreach name $names {
        dict set clock_power $name [expr {[dict get $clock_power $name] + $power / [llength $names]}]
    }
}
set dynamic_power [expr {$dynamic_power + $added_power}]
set register_power [tcl::mathop::+ 0.0 {*}[dict values $clock_power]]
if {$register_power <= 0.0} {
    error "views: no register power to share dynamic power by"
}

# Watts times picoseconds, in the model's femtojoules
set energy_text {}
dict for {name power} $clock_power {
    set clock [get_clocks $name]
    set clock_period [get_property $clock period]
    set energy [expr {$dynamic_power * $power / $register_power * $clock_period * 1.0e3}]
    set port_name [get_full_name [lindex [get_property $clock sources] 0]]
    dict set energy_text $port_name [format %.3f [expr {$energy / 2.0}]]
}

set model_file [open $liberty_out.new]
set model [read $model_file]
close $model_file

# ======================================================================
# Pins without arcs
# ======================================================================

# The reset pins, and the chain heads in the functional modes, are bounded
# inside the block by a one-period maximum delay with no hold. The model
# writer turns that bound into a setup arc at the clock edge, which would
# ask the chip for a timing that the block does not need. Their timing
# groups are deleted from the written model.
set bound_patterns {rst_core_n rst_tx_n rst_cfg_n}
if {$view_mode in {rate_a rate_a_fast rate_b}} {
    lappend bound_patterns {scan_in[*]}
}

# Index of the brace that closes the group opened at $at
proc group_end {text at} {
    set depth 0
    while {[regexp -indices -start $at {[{}]} $text match]} {
        set at [lindex $match 0]
        if {[string index $text $at] eq "\{"} {
            incr depth
        } else {
            incr depth -1
        }
        if {$depth == 0} {
            return $at
        }
        incr at
    }
    error "views: unbalanced braces in the model"
}

set dropped {}
foreach pattern $bound_patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
        error "views: no port matches $pattern"
    }
    foreach port $ports {
        set pin_name [get_name $port]
        set opening "pin(\"$pin_name\") \{"
        set start [string first $opening $model]
        if {$start < 0} {
            error "views: the model has no pin $pin_name"
        }
        set end [group_end $model [expr {$start + [string length $opening] - 1}]]
        set pin_text [string range $model $start $end]
        while {[regexp -indices {\n[ \t]*timing\(\) \{} $pin_text match]} {
            set pin_text [string replace $pin_text [lindex $match 0] [group_end $pin_text [lindex $match 1]]]
            dict incr dropped $pin_name
        }
        set model [string replace $model $start $end $pin_text]
    }
}
puts "views: arcs dropped: [expr {[dict size $dropped] ? $dropped : {none}}]"

# ======================================================================
# Header
# ======================================================================

switch $view_mode {
    rate_a - rate_a_fast - rate_b {
        set notes {
   test_mode is static, held at 0 by case analysis, and scan_en is held at 0
   by case analysis, so neither has an arc. The chain heads scan_in are
   bounded inside the block only, since no scan flop takes them with
   scan_en at 0, and carry no arc. scan_out keeps its clock-to-output arcs,
   which the chip need not time.
   The reset pins carry no arc. Each is asserted asynchronously and released
   through a 2-flop synchronizer, the block closes the one-period bound from
   the pin to that synchronizer, and the chip's reset source needs no
   recovery or removal time. smp_valid also falls without a clock soon after
   rst_core_n falls, which the model does not describe.}
        if {$view_mode eq "rate_a_fast"} {
            append notes [format {
   This is the rate A speed grade, with clk_a at %.3f ps. Every other
   clock and every port budget is that of rate_a.} [get_property [get_clocks clk_a] period]]
        }
    }
    scan_shift - scan_capture {
        set notes {
   test_mode is static at 1, held at its loads by case analysis, and is
   timed to clk_scan only at the channel clock gates' test enables.}
        if {$view_mode eq "scan_shift"} {
            append notes {
   scan_en is held at 1 by case analysis and has no arc.}
        } else {
            append notes {
   scan_en is left to the tester and is timed to clk_scan at every scan flop.}
        }
        append notes {
   clk_tx and clk_cfg reach no register in scan test, and clk_a and clk_b
   only the clock mux's flops.
   The reset pins carry no arc. They have no effect in scan test, where
   test_mode holds every reset synchronizer output inactive, and the block
   closes the one-period bound from each pin to its synchronizer.}
    }
    default {
        error "views: no model notes for mode $view_mode"
    }
}
set header "/* [file tail $liberty_out]   Timing model of $design_name, mode $view_mode at [string toupper $view_corner].\n"
append header "   Written by make views from the routed layout. Generated, do not edit.\n$notes */\n"
if {![regsub {^/\* generated-by:[^\n]*\*/\n} $model [string map {\\ \\\\ & \\&} $header] model]} {
    error "views: the model has no generated-by line"
}

set marker "timing_model_type : extracted;"
set at [string first $marker $model]
if {$at < 0} {
    error "views: the model has no '$marker' line"
}
set leakage_pw [format %.1f [expr {$leakage_power * 1.0e12}]]
set at [expr {$at + [string length $marker]}]
set model "[string range $model 0 $at-1]\n    cell_leakage_power : $leakage_pw;[string range $model $at end]"

dict for {port_name half} $energy_text {
    set opening "pin(\"$port_name\") \{"
    set at [string first $opening $model]
    if {$at < 0} {
        error "views: the model has no clock pin $port_name"
    }
    set at [expr {$at + [string length $opening]}]
    set group "\n      internal_power() \{\n        related_pg_pin : \"VDD\";\n"
    append group "        rise_power(scalar) \{\n          values(\"$half\");\n        \}\n"
    append group "        fall_power(scalar) \{\n          values(\"$half\");\n        \}\n      \}"
    set model "[string range $model 0 $at-1]$group[string range $model $at end]"
}

set model_file [open $liberty_out.new w]
puts -nonewline $model_file $model
close $model_file
file rename -force $liberty_out.new $liberty_out
puts [format "views: %s, leakage %.4f mW, dynamic %.3f mW (%.3f added to macros) over %s" $liberty_out \
    [expr {$leakage_power * 1.0e3}] [expr {$dynamic_power * 1.0e3}] [expr {$added_power * 1.0e3}] \
    [dict keys $clock_power]]
