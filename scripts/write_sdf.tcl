# ----------------------------------------------------------------------
# write_sdf.tcl   Netlist and SDF of the layout at one corner
# ----------------------------------------------------------------------

set def_file     $::env(CHECK_DEF)
set spef_file    [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc_file     $::env(CHECK_SDC)
set corner       $::env(CHECK_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set sdf_file     $::env(CHECK_SDF)
set netlist_file $::env(CHECK_NETLIST)

# ======================================================================
# Layout and the corner's libraries
# ======================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_def $def_file

# ======================================================================
# Drivers and loads of the mode, without its case analysis and derates
# ======================================================================

# The simulation sets test_mode and the mux enables itself, and wants the
# cells' own delays, so the case analysis and the OCV derates are taken out.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_pins -quiet {u_clock_mux.u_nand_a/B u_clock_mux.u_nand_b/B}]
unset_timing_derate

# The enables change only while their branch clock is low, and test_mode
# is held for a whole mode, so no clock edge passes through the mux NANDs'
# B and C pins. Their arcs are cut so that the timer does not merge the
# slower edges of the enable flops and the test_mode tree into the clock
# edges at u_nand_out.
set_disable_timing -from B -to Y [get_cells {u_clock_mux.u_nand_a u_clock_mux.u_nand_b}]
set_disable_timing -from C -to Y [get_cells {u_clock_mux.u_nand_a u_clock_mux.u_nand_b}]
set_disable_timing -from B -to Y [get_cells u_clock_mux.u_nand_s]
set_disable_timing -from C -to Y [get_cells u_clock_mux.u_nand_s]

if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF [file tail $spef_file]"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ======================================================================
# Netlist and delays
# ======================================================================

write_verilog $netlist_file
write_sdf -digits 4 -no_timestamp -no_version $sdf_file
puts "write_sdf: [file tail $def_file], $corner, $parasitics"
