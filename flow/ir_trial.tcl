# ----------------------------------------------------------------------
# ir_trial.tcl   Static IR drop of the grid at SS
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The trial trees spread the clock power over their buffers, where ideal clocks put it all on the root.
load_stage 6_cts_trial
apply_timing_setup
apply_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# ======================================================================
# Power: Liberty at SS, plus the macro power that sign-off adds
# ======================================================================

# Every net toggles at one rate, because propagated densities run away in the deep adders.
set_power_activity -global -activity $data_activity
set_power_activity -input -activity $data_activity

# Clock pins toggle twice in each cycle of their own clock, which ideal clocks do not show.
# Activity counts in cycles of the fastest clock.
set fastest [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {wclk rclk clk} {
            if {[$inst findITerm $name] ne "NULL"} {
                lappend clock_pins [get_pins [$inst getName]/$name]
            }
        }
    }
}
foreach pin [lsort -unique $clock_pins] {
    set periods [lmap clock [get_property $pin clocks] {get_property $clock period}]
    if {[llength $periods] > 0} {
        set_power_activity -pins $pin -activity [expr {2.0 * $fastest / [tcl::mathfunc::min {*}$periods]}] -duty 0.5
    }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

set macro_total   0.0
set macro_liberty 0.0
set report [open $reports_dir/ir_trial.rpt.new w]
puts $report "Static IR drop at SS, $supply_voltage V, fed over the $supply_pin_layer supply pins"
puts $report ""
puts $report [format "%-52s %10s %10s %10s" macro "Liberty" "added" "total mW"]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_added_power $master]} {
        continue
    }
    set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set total [expr {$liberty + [dict get $macro_added_power $master]}]
    set_pdnsim_inst_power -inst [$inst getName] -power $total
    set macro_total [expr {$macro_total + $total}]
    set macro_liberty [expr {$macro_liberty + $liberty}]
    puts $report [format "%-52s %10.3f %10.3f %10.3f" [$inst getName] [expr {$liberty * 1e3}] \
        [expr {[dict get $macro_added_power $master] * 1e3}] [expr {$total * 1e3}]]
}
set design_total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts $report ""
puts $report [format "%-40s %10.2f mW" "macros with the added power" [expr {$macro_total * 1e3}]]
puts $report [format "%-40s %10.2f mW" "design at Liberty power" [expr {$design_total * 1e3}]]
puts $report [format "%-40s %10.2f mW" "design with the added macro power" \
    [expr {($design_total - $macro_liberty + $macro_total) * 1e3}]]
puts $report ""

# ======================================================================
# Drop on each rail
# ======================================================================

set worst_pct 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL \
        -voltage_file $reports_dir/ir_$net.csv -error_file $reports_dir/ir_$net.errors
    set csv [open $reports_dir/ir_$net.csv]
    set drop 0.0
    gets $csv
    while {[gets $csv line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {![string is double -strict $voltage]} {
            continue
        }
        set here [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
        set drop [expr {max($drop, $here)}]
    }
    close $csv
    set pct [expr {100.0 * $drop / $supply_voltage}]
    set worst_pct [expr {max($worst_pct, $pct)}]
    puts $report [format "%-6s worst drop %8.2f mV %6.2f %%  (limit %.1f %%)" $net [expr {$drop * 1e3}] $pct $ir_drop_limit_pct]
}
close $report
file rename -force $reports_dir/ir_trial.rpt.new $reports_dir/ir_trial.rpt

if {$worst_pct > $ir_drop_limit_pct} {
    error "ir_trial: worst drop $worst_pct % is over the $ir_drop_limit_pct % limit"
}
