# ----------------------------------------------------------------------
# eco_repair.tcl   Changed nets rerouted around their spacing faults
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir eco_hold.tcl]

# The held-wire route does not see the end-of-line and corner spacing of a routed wire to held
# special wiring. This session checks the spliced layout, and where a changed net breaks such a
# rule it blocks the spot on that layer and routes that net again, every other wire held.

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results_dir/9_3_splice.def
source $tracks_script

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set file [open $results_dir/9_1_patch.nets]
set changed_nets [split [string trim [read $file]] \n]
close $file

# Each fault is blocked this far around its marker
set block_margin 0.1

# ======================================================================
# Faults of the changed nets
# ======================================================================

detailed_route -check_only -output_drc $reports_dir/eco_repair_before.rpt
set file [open $reports_dir/eco_repair_before.rpt]
set text [read $file]
close $file

set repair_nets {}
set blocks {}
foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)} $entry -> sources]
            || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $entry -> x1 y1 x2 y2 layer]} {
        error "eco repair: unparsed fault: [string range $entry 0 200]"
    }
    set nets [lmap item [regexp -all -inline {net:\S+} $sources] {string range $item 4 end}]
    set own [lmap name $nets {expr {$name in $changed_nets ? $name : [continue]}}]
    if {[llength $own] == 0} {
        error "eco repair: a fault involves no changed net: [string trim $entry]"
    }
    foreach name $own {
        if {$name ni $repair_nets} {
            lappend repair_nets $name
        }
    }
    lappend blocks [list $layer $x1 $y1 $x2 $y2]
}
puts "eco repair: [llength $blocks] faults, nets to route again: $repair_nets"

set file [open $results_dir/9_4_repair.nets w]
puts -nonewline $file [join $repair_nets \n]
close $file
if {[llength $repair_nets] == 0} {
    write_def $results_dir/9_4_repair.def
    return
}

# ======================================================================
# Route again with the spots blocked
# ======================================================================

lassign [hold_wires_except $repair_nets] held shapes
puts "eco repair: $held nets held as $shapes special shapes"
foreach name $repair_nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
set units [$block getDbUnitsPerMicron]
foreach item $blocks {
    lassign $item layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
        [expr {round(($x1 - $block_margin) * $units)}] [expr {round(($y1 - $block_margin) * $units)}] \
        [expr {round(($x2 + $block_margin) * $units)}] [expr {round(($y2 + $block_margin) * $units)}]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -congestion_report_file $reports_dir/eco_repair_congestion.rpt
detailed_route -output_drc $reports_dir/eco_repair_route.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

foreach name $repair_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "eco repair: $name is not routed"
    }
}
write_def $results_dir/9_4_repair.def
