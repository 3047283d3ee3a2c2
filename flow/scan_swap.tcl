# ----------------------------------------------------------------------
# scan_swap.tcl   Mux-D scan flops in place of the plain flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan
apply_timing_setup

set block [ord::get_db_block]
set db    [ord::get_db]

# ======================================================================
# Scan enable and its inverse
# ======================================================================

proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan_swap: the netlist has no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net $scan_enable_port]
set scan_enable_low ""

# ======================================================================
# Swap
# ======================================================================

# Moves the named pins of one instance onto another.
proc move_pins {from to pins} {
    foreach {old_pin new_pin} $pins {
        set net [[$from findITerm $old_pin] getNet]
        if {$net ne "NULL"} {
            [$to findITerm $new_pin] connect $net
        }
    }
}

set swapped  [dict create]
set muxed    {}
set excluded {}
set flops    {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]

    set reason ""
    foreach {pattern why} $scan_excluded {
        if {[string match $pattern $name]} {
            set reason $why
            break
        }
    }
    if {$reason ne ""} {
        lappend excluded [list $name $master $reason]
        continue
    }

    # plain flops: same drive and flavour, with QN as before
    if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master -> edge drive flavour]} {
        set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
        set group [$inst getGroup]
        $inst rename ${name}_swapped
        set scan [odb::dbInst_create $block $scan_master $name]
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        move_pins $inst $scan {CLK CLK D D QN QN}
        [$scan findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        dict incr swapped "$master -> [$scan_master getName]"
        continue
    }

    # SDFH has no reset: a flop with one keeps it and takes its scan data through a mux
    if {[regexp {^DFFASRHQNx1_(ASAP7_75t_\w+)$} $master -> flavour]} {
        if {$scan_enable_low eq ""} {
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_$flavour] scan_enable_inverter]
            set scan_enable_low [odb::dbNet_create $block scan_enable_low]
            [$inverter findITerm A] connect $scan_enable
            [$inverter findITerm Y] connect $scan_enable_low
        }
        set mux [odb::dbInst_create $block [$db findMaster AO22x1_$flavour] ${name}_scan_mux]
        set mux_out [odb::dbNet_create $block ${name}_scan_d]
        [$mux findITerm A1] connect $scan_enable
        [$mux findITerm B1] connect $scan_enable_low
        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL"} {
            [$mux findITerm B2] connect $data
        }
        [$inst findITerm D] disconnect
        [$inst findITerm D] connect $mux_out
        [$mux findITerm Y] connect $mux_out
        lappend muxed $name
        continue
    }

    error "scan_swap: $name is a $master, which has no scan version here"
}

# ======================================================================
# Report and checkpoint
# ======================================================================

set report [open $reports_dir/scan_swap.rpt w]
puts $report "Swapped flops"
dict for {change count} $swapped {
    puts $report [format "  %-52s %6d" $change $count]
}
puts $report ""
puts $report "Flops with a reset, scan data through an AO22 mux: [llength $muxed]"
foreach name $muxed {
    puts $report "  $name"
}
puts $report ""
puts $report "Flops left out of scan: [llength $excluded]"
foreach item [lsort -index 0 $excluded] {
    puts $report [format "  %-60s %-28s %s" {*}$item]
}
close $report

save_stage 2_scan_swap
