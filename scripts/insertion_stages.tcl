# ----------------------------------------------------------------------
# insertion_stages.tcl   Core and transmit insertion by tree stage
# ----------------------------------------------------------------------

set def_file     $::env(CHECK_DEF)
set spef_file    $::env(CHECK_SPEF)
set platform_dir $::env(PLATFORM_DIR)
set out_file     $::env(CHECK_OUT)

# ======================================================================
# Layout and SS libraries
# ======================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_def $def_file
set block [ord::get_db_block]

# ======================================================================
# Stage points
# ======================================================================

proc one_pin {pattern} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] != 1} {
        error "insertion_stages: $pattern matches [llength $pins] pins"
    }
    return $pins
}

proc rise_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value > 1e6} {
        error "insertion_stages: no rising arrival at [get_full_name $pin]"
    }
    return $value
}

# Register clock pins below an instance's output, through buffers and inverters only
proc leaves_below {inst} {
    set leaves {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach out [$load getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master] || [[$load getMaster] isBlock]} {
                lappend leaves [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $leaves
}

proc stats {pins} {
    set values [lmap pin $pins {rise_arrival $pin}]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [regexp {^u_gate[0-3][./]} [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 4} {
    error "insertion_stages: [llength $gates] channel gates found, 4 expected"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

# ======================================================================
# Core tree
# ======================================================================

# One mode a session, since the port delays of two modes can't be read into one. The SDC runs at
# the top level and may reuse any name, so the names that follow are set after it.
set ::clock_tree_built 1
read_sdc constraints/$::env(CHECK_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
set mode       $::env(CHECK_MODE)
set core_clock [dict get {rate_a clk_a rate_b clk_b} $mode]
set branch     [dict get {rate_a u_nand_a rate_b u_nand_b} $mode]

# The enables change only while their clock is low, so their arcs would add data arrivals to the clock edge.
foreach cell {u_nand_a u_nand_b} {
    set_disable_timing -from B -to Y [get_cells u_clock_mux?$cell]
}

set out [open $out_file w]
puts $out "# layout [file tail $def_file], SPEF [file tail $spef_file], SS, late derates, rising edges"

set points [list \
    "pin to the mux input"     [one_pin "u_clock_mux?$branch/A"] \
    "mux, NANDs and buffer"    [one_pin "u_clock_mux?u_buf_out/Y"] \
    "root and trunk to centre" [one_pin "clk_trunk_centre*/Y"]]
puts $out "# mode $mode"
puts $out [format "%-28s %10s %10s" stage "stage ps" "arrival ps"]
set previous 0.0
foreach {stage pin} $points {
    set arrival [rise_arrival $pin]
    puts $out [format "%-28s %10.1f %10.1f" $stage [expr {$arrival - $previous}] $arrival]
    set previous $arrival
}

foreach gate $gates {
    set name [$gate getName]
    set gate_in [rise_arrival [get_pins $name/CLK]]
    set gate_out [rise_arrival [get_pins $name/GCLK]]
    lassign [stats [leaves_below $gate]] count mean latest
    puts $out [format "%-28s %10.1f %10.1f" "branch to $name" [expr {$gate_in - $previous}] $gate_in]
    puts $out [format "%-28s %10.1f %10.1f" "  channel gate" [expr {$gate_out - $gate_in}] $gate_out]
    puts $out [format "%-28s %10.1f %10.1f  %d sinks, mean %.1f" "  leaves, latest" \
        [expr {$latest - $gate_out}] $latest $count $mean]
}
proc clocked_by {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {$clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
            lappend pins $pin
        }
    }
    return $pins
}

set core [lmap pin [clocked_by $core_clock] {
    expr {[string match u_clock_mux* [get_full_name $pin]] ? [continue] : $pin}
}]
lassign [stats $core] count mean latest
puts $out [format "%-28s %10s %10.1f  %d sinks, mean %.1f" "every core register" "" $latest $count $mean]

# ======================================================================
# Transmit tree
# ======================================================================

set tx_pins [clocked_by clk_tx]
lassign [stats $tx_pins] count mean latest
set mux_out [one_pin "u_tx_test_mux?u_nand_out/Y"]
puts $out "# clk_tx, $mode constraints"
puts $out [format "%-28s %10s %10.1f" "test mux output" "" [rise_arrival $mux_out]]
puts $out [format "%-28s %10s %10.1f  %d sinks, mean %.1f" "every transmit register" "" $latest $count $mean]
puts $out "# end"
close $out
puts "insertion_stages: written $out_file"
