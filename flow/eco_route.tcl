# ----------------------------------------------------------------------
# eco_route.tcl   Routes of the changed nets, every other wire held
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The router rips up and reroutes neighbours and clock trunks whatever their wire type says, so
# this session turns every wire that the patch left alone into special wiring, which it cannot
# move, and routes only the changed nets. Their wiring is then spliced into the patched DEF.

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

set held 0
set shapes 0
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $changed_nets} {
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set x [$point getX]
                set y [$point getY]
                if {[$shape getTechVia] ne "NULL"} {
                    odb::dbSBox_create $special_wire [$shape getTechVia] $x $y NONE
                } else {
                    odb::dbSBox_create $special_wire [$shape getVia] $x $y NONE
                }
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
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
