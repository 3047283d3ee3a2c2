# ----------------------------------------------------------------------
# case_endpoints.tcl   Endpoints held by each case analysis, one mode
# ----------------------------------------------------------------------

set def_file     $::env(CHECK_DEF)
set sdc_file     $::env(CHECK_SDC)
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

set ::clock_tree_built 1
read_sdc $sdc_file

# ======================================================================
# Case analysis of the mode
# ======================================================================

# Each case: value and objects, as the mode's constraints set them. Each row of the
# specification's exception table lifts one or more of them.
if {$mode in {scan_shift scan_capture}} {
    set cases [list [list 1 $test_mode_high] [list 0 $test_mode_low]]
    set rows  [list [list "test_mode = 1, with its loads behind inverters at 0" {0 1}]]
    if {$scan_enable ne "free"} {
        lappend cases [list $scan_enable [get_ports scan_en]]
        lappend rows  [list "scan_en = $scan_enable" {2}]
    }
} else {
    set branch [expr {$core_clock eq "clk_a" ? "u_clock_mux.u_nand_b/B" : "u_clock_mux.u_nand_a/B"}]
    set cases [list [list 0 [get_ports test_mode]] [list 0 [get_ports scan_en]] [list 0 [get_pins $branch]]]
    set rows  [list [list "test_mode = 0" {0}] [list "scan_en = 0" {1}] [list "$branch = 0" {2}]]
}

# ======================================================================
# Constant endpoints by case
# ======================================================================

# Registers, clock gates, macros and output ports. The clock-gating checks on the NAND gates of
# the clock muxes are left out, since they are not timing endpoints of the data.
proc endpoint_kept {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return 1
    }
    set cell [get_cells -of_objects $pin]
    return [regexp {^(DFF|SDF|ICG|fake)} [get_property $cell ref_name]]
}

proc constant_endpoints {} {
    set held {}
    foreach pin [sta::endpoints] {
        if {[sta::pin_sim_logic_value $pin] in {0 1} && [endpoint_kept $pin]} {
            lappend held [get_full_name $pin]
        }
    }
    return [lsort $held]
}

# Every case is lifted and the others set again after a timing update. Lifting one case and
# setting it back leaves the timer's constants stale, and so does its first reading of the
# constraints.
proc constants_without {skipped} {
    foreach case $::cases {
        unset_case_analysis [lindex $case 1]
    }
    report_tns
    set index 0
    foreach case $::cases {
        if {$index ni $skipped} {
            set_case_analysis {*}$case
        }
        incr index
    }
    return [constant_endpoints]
}

set out [open $out_file w]
set all [constants_without {}]
puts $out "mode $mode: [llength $all] endpoints held constant by its case analysis"

foreach row $rows {
    lassign $row name skipped
    set without [constants_without $skipped]
    set freed {}
    foreach pin $all {
        if {[lsearch -sorted -exact $without $pin] < 0} {
            lappend freed $pin
        }
    }
    puts $out "case $name: [llength $freed] endpoints held by it alone"
    if {[llength $freed] <= 20} {
        foreach pin $freed {
            puts $out "  $pin"
        }
    }
}
close $out
