# ----------------------------------------------------------------------
# views_spef.tcl   Extracted wires of the routed layout, one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set spef_file $::env(VIEWS_SPEF)

read_db $results_dir/8_finish.odb

# The kit has one set of extraction rules, so the slow and the fast file
# hold the same wires.
apply_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_file.new
file rename -force $spef_file.new $spef_file
