# ----------------------------------------------------------------------
# eco_route.tcl   Routes of the changed nets, every other wire held
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# Every wire that the patch left alone is held, and only the changed nets are routed. Their
# wiring is then spliced into the patched DEF.

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results_dir/9_1_patch.def
source $tracks_script

set block [ord::get_db_block]
set file [open $results_dir/9_1_patch.nets]
set changed_nets [split [string trim [read $file]] \n]
close $file

# ======================================================================
# Held wires
# ======================================================================

source [file join $flow_dir eco_hold.tcl]
lassign [hold_wires_except $changed_nets] held shapes
puts "eco route: $held nets held as [format %d $shapes] special shapes, [llength $changed_nets] nets to route"

# ======================================================================
# Changed nets
# ======================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -congestion_report_file $reports_dir/eco_route_congestion.rpt
detailed_route -output_drc $reports_dir/eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

set unrouted {}
foreach name $changed_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "eco route: not routed: $unrouted"
}
write_def $results_dir/9_2_route.def
