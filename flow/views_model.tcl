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
regsub {^/\* generated-by:[^\n]*\*/\n} $model "/* [file tail $liberty_out]   Timing model of $design_name, mode $view_mode at [string toupper $view_corner].\n   Written by make views from the routed layout. Generated, do not edit. */\n" model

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
