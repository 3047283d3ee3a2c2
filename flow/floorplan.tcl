# ----------------------------------------------------------------------
# floorplan.tcl   Die, macro stacks, pins, clock cells and taps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ======================================================================
# Netlist
# ======================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_slow_libraries
read_verilog $netlist_file
link_design $design_name
apply_timing_setup

set block [ord::get_db_block]

# ======================================================================
# Die and core
# ======================================================================

# The core is frozen in the settings, so that the outline no longer follows the netlist.
set row_height  0.27

# east and west margins are twice the north and south ones, so the die is 2:1 too
set core_x0     $margin_east_west
set core_y0     $margin_north_south
set core_x1     [format %.3f [expr {$core_x0 + $core_width}]]
set core_y1     [format %.3f [expr {$core_y0 + $core_height}]]
set die_width   [format %.3f [expr {$core_x1 + $margin_east_west}]]
set die_height  [format %.3f [expr {$core_y1 + $margin_north_south}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script
apply_routing_layers

# ======================================================================
# Channel columns and macro stacks
# ======================================================================

# column edges, ch0 westmost
set column_width [expr {($core_width - $west_band_width - $east_band_width) / 4.0}]
for {set column 0} {$column <= 4} {incr column} {
    set column_edge($column) [snap [expr {$core_x0 + $west_band_width + $column * $column_width}] $column_x_grid]
}

# macros by master and instance path
set macro_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ne $regfile_master && $master_name ne $ram_master} {
        continue
    }
    if {![regexp {^u_ch([0-3])[./].*u_(qline|jline|pline|oline)_ram} [$inst getName] -> channel line]} {
        error "floorplan: macro [$inst getName] ($master_name) has no place in the plan"
    }
    set macro_inst($channel,$line) $inst
    incr macro_count
}
if {$macro_count != 16} {
    error "floorplan: found $macro_count macros, the plan has 16"
}

# macro sizes
set db [ord::get_db]
set regfile_width  [micron [[$db findMaster $regfile_master] getWidth]]
set regfile_height [micron [[$db findMaster $regfile_master] getHeight]]
set ram_width      [micron [[$db findMaster $ram_master] getWidth]]
set ram_height     [micron [[$db findMaster $ram_master] getHeight]]

# stacks centred on the core's middle, on the M4 track and row grid
set stack_middle [expr {$core_y0 + $core_height / 2.0}]
set regfile_step [expr {ceil($regfile_height / $macro_y_grid) * $macro_y_grid}]
set ram_step     [expr {ceil($ram_height / $macro_y_grid) * $macro_y_grid}]
set stack_a_top  [expr {$regfile_step + $regfile_height}]
set stack_b_top  [expr {$ram_step + $regfile_height}]
set stack_a_y0   [snap [expr {$stack_middle - $stack_a_top / 2.0}] $macro_y_grid]
set stack_b_y0   [snap [expr {$stack_middle - $stack_b_top / 2.0}] $macro_y_grid]

for {set channel 0} {$channel < 4} {incr channel} {
    set west_x $column_edge($channel)
    set east_x $column_edge([expr {$channel + 1}])

    # stack A: jitter line below the quantizer line, mirrored so the pins face east
    place_macro -macro_name [$macro_inst($channel,jline) getName] -orientation $stack_a_orient \
        -location [list $west_x $stack_a_y0]
    place_macro -macro_name [$macro_inst($channel,qline) getName] -orientation $stack_a_orient \
        -location [list $west_x [expr {$stack_a_y0 + $regfile_step}]]

    # stack B: product line above the output RAM, pins facing west
    place_macro -macro_name [$macro_inst($channel,oline) getName] -orientation $stack_b_orient \
        -location [list [expr {$east_x - $ram_width}] $stack_b_y0]
    place_macro -macro_name [$macro_inst($channel,pline) getName] -orientation $stack_b_orient \
        -location [list [expr {$east_x - $regfile_width}] [expr {$stack_b_y0 + $ram_step}]]
}
foreach key [array names macro_inst] {
    $macro_inst($key) setPlacementStatus FIRM
}

# ======================================================================
# Bands: the port registers stay beside their pins
# ======================================================================

# West and east bands run the core's height. The placer keeps other cells out of a band, so the
# north and south ones are only as deep as their registers need at the band fill.
proc band_area {patterns} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set master [$inst getMaster]
                set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
                break
            }
        }
    }
    return $area
}
set band_length [expr {$column_edge(4) - $column_edge(0)}]
foreach band {north south} {
    set need [expr {[band_area [dict get $band_members $band]] / ($band_length * $band_fill)}]
    set band_depth($band) [expr {max(1, ceil($need / (2 * $row_height))) * 2 * $row_height}]
}
set band_box(west)  [list $core_x0 $core_y0 $column_edge(0) $core_y1]
set band_box(east)  [list $column_edge(4) $core_y0 $core_x1 $core_y1]
set band_box(north) [list $column_edge(0) [expr {$core_y1 - $band_depth(north)}] $column_edge(4) $core_y1]
set band_box(south) [list $column_edge(0) $core_y0 $column_edge(4) [expr {$core_y0 + $band_depth(south)}]]

foreach {band patterns} $band_members {
    set region [odb::dbRegion_create $block ${band}_band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $band_box($band) {expr {round($value * 1000)}}]
    set group [odb::dbGroup_create $region ${band}_band]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "floorplan: nothing matches the $band band's patterns"
    }
}

# ======================================================================
# Rows and taps
# ======================================================================

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ======================================================================
# Pins in the agreed order
# ======================================================================

set pin_file [open $pin_order_file]
while {[gets $pin_file line] >= 0} {
    regsub {#.*} $line {} line
    if {[llength $line] == 0} {
        continue
    }
    set edge [lindex $line 0]
    foreach word [lrange $line 1 end] {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend slots($edge) "$bus\[$bit\]"
            }
        } else {
            lappend slots($edge) $word
        }
    }
}
close $pin_file

if {[llength $slots(north)] != [llength $slots(south)]} {
    error "floorplan: north has [llength $slots(north)] pin slots and south [llength $slots(south)]"
}

foreach edge {north south west east} {
    set count [llength $slots($edge)]
    for {set slot 0} {$slot < $count} {incr slot} {
        set port [lindex $slots($edge) $slot]
        if {$port eq "-"} {
            continue
        }
        if {[$block findBTerm $port] eq "NULL"} {
            error "floorplan: pin order names $port, which the netlist lacks"
        }
        switch $edge {
            north - south {
                set x [expr {$core_x0 + ($slot + 0.5) * $core_width / $count}]
                set x [snap [expr {$x - $pin_track_offset}] $pin_track_pitch]
                set x [expr {$x + $pin_track_offset}]
                set y [expr {$edge eq "north" ? $die_height - 0.24 : 0.24}]
                place_pin -pin_name $port -layer $pin_layer_ns -location [list $x $y] \
                    -pin_size $pin_size_ns -force_to_die_boundary
            }
            west - east {
                set y [expr {$core_y1 - ($slot + 0.5) * $core_height / $count}]
                set y [snap [expr {$y - $pin_track_offset}] $pin_track_pitch]
                set y [expr {$y + $pin_track_offset}]
                set x [expr {$edge eq "west" ? 0.24 : $die_width - 0.24}]
                place_pin -pin_name $port -layer $pin_layer_ew -location [list $x $y] \
                    -pin_size $pin_size_ew -force_to_die_boundary
            }
        }
        set pin_side($port) $edge
    }
}
foreach bterm [$block getBTerms] {
    if {![info exists pin_side([$bterm getName])] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        error "floorplan: port [$bterm getName] is missing from the pin order"
    }
}

# ======================================================================
# Clock cells: mux at the west middle, a gate at each column centre
# ======================================================================

# Puts a cell on the free site nearest to a point, in its row's orientation, and holds it there.
proc place_fixed_cell {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    set placed {}
    foreach other [$block getInsts] {
        if {[$other isPlaced]} {
            lappend placed [$other getBBox]
        }
    }
    set best ""
    set best_distance ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set origin_x [lindex [$row getOrigin] 0]
        set last [expr {([$box xMax] - $width - $origin_x) / $site_width}]
        for {set site 0} {$site <= $last} {incr site} {
            set left [expr {$origin_x + $site * $site_width}]
            set distance [expr {abs($left + $width / 2 - $x)}]
            if {$best_distance ne "" && $distance >= $best_distance} {
                continue
            }
            set free 1
            foreach other_box $placed {
                if {[$other_box xMin] < $left + $width && [$other_box xMax] > $left \
                        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $left [$box yMin] [$row getOrient]]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "floorplan: no free site for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
    $inst setOrient [lindex $best 2]
    $inst setLocation [lindex $best 0] [lindex $best 1]
    $inst setPlacementStatus FIRM
}

proc find_inst {pattern {master_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one instance for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc pin_y {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Each clock pin reaches its branch gate and, one row further out, the buffer of its branch's flops.
# u_nand_out sits between the branch gates, and u_buf_out one row north of it and further east.
# The duty cycle of rate A rests on the load of u_nand_out, its wire to u_buf_out included, so a
# move of either cell must be checked with the switch run.
set mux_x   [expr {$core_x0 + 1.0}]
set mux_y   [expr {([pin_y clk_a] + [pin_y clk_b]) / 2.0}]
set outward [expr {[pin_y clk_a] > [pin_y clk_b] ? $row_height : -$row_height}]
place_fixed_cell [find_inst {u_clock_mux?u_nand_a}]     $mux_x [pin_y clk_a]
place_fixed_cell [find_inst {u_clock_mux?u_nand_b}]     $mux_x [pin_y clk_b]
place_fixed_cell [find_inst {u_clock_mux?u_buf_flop_a}] $mux_x [expr {[pin_y clk_a] + $outward}]
place_fixed_cell [find_inst {u_clock_mux?u_buf_flop_b}] $mux_x [expr {[pin_y clk_b] - $outward}]
place_fixed_cell [find_inst {u_clock_mux?u_nand_out}]   [expr {$mux_x + 1.0}] $mux_y
place_fixed_cell [find_inst {u_clock_mux?u_buf_out}]    [expr {$mux_x + 2.78}] [expr {$mux_y + $row_height}]
place_fixed_cell [find_inst {u_clock_mux?u_nand_s}]     [expr {$mux_x + 1.0}] [expr {$mux_y - $row_height}]

for {set channel 0} {$channel < 4} {incr channel} {
    set centre_x [expr {($column_edge($channel) + $column_edge([expr {$channel + 1}])) / 2.0}]
    place_fixed_cell [find_inst "u_gate$channel?*" ICG*] $centre_x $stack_middle
}

# ======================================================================
# Reports and checkpoint
# ======================================================================

set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set report [open $reports_dir/floorplan.rpt w]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.1f um2" "tap area" $tap_area]
puts $report [format "%-28s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $report [format "%-28s %10.3f um" "column width" $column_width]
for {set column 0} {$column <= 4} {incr column} {
    puts $report [format "%-28s %10.3f um" "column edge $column" $column_edge($column)]
}
puts $report [format "%-28s %10.3f um" "free north of stack A" [expr {$core_y1 - $stack_a_y0 - $stack_a_top}]]
puts $report [format "%-28s %10.3f um" "free north of stack B" [expr {$core_y1 - $stack_b_y0 - $stack_b_top}]]
puts $report [format "%-28s %10.3f um" "free south of stack A" [expr {$stack_a_y0 - $core_y0}]]
puts $report [format "%-28s %10.3f um" "free south of stack B" [expr {$stack_b_y0 - $core_y0}]]
foreach band {west east north south} {
    puts $report [format "%-28s %10s %s" "$band band region" "" [lmap value $band_box($band) {format %.3f $value}]]
}
close $report

save_stage 1_floorplan
