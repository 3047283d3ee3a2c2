# ----------------------------------------------------------------------
# eco_hold.tcl   Every wire but the named nets' held as special wiring
# ----------------------------------------------------------------------

# The router rips up and reroutes neighbours and clock trunks whatever their wire type says, so
# every wire that is not to be routed becomes special wiring, which it cannot move. Returns the
# count of nets and shapes held.
proc hold_wires_except {names} {
    set block [ord::get_db_block]
    set held 0
    set shapes 0
    set path_iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $names} {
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
    return [list $held $shapes]
}
