# ----------------------------------------------------------------------
# pdn.tcl   Power grid: rails, core straps, macro straps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_scan_swap
apply_timing_setup
apply_routing_layers

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid: M1/M2 rails, M5/M6/M7 straps, M7 as the block's pins
# ======================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_m6_m7_cut_pitch

# ======================================================================
# Macro grid: M5 straps over each macro on its M4 supply pins
# ======================================================================

# The grid's halo stops short of the cut rows in y, so the rails at a macro's edge keep their vias up.
define_pdn_grid -name macros -macro -cells [list $regfile_master $ram_master] \
    -voltage_domains CORE -halo [list $macro_halo_x 0 $macro_halo_x 0]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing $strap_m5_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ======================================================================
# Checks and checkpoint
# ======================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports_dir/pdn_$net.rpt
}

save_stage 3_pdn
