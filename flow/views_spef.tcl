# ----------------------------------------------------------------------
# views_spef.tcl   Extracted wires of the routed layout, one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set spef_file $::env(VIEWS_SPEF)

read_db $results_dir/8_finish.odb

# The kit has one set of extraction rules, so the slow and the fast file
# hold the same wires.
extract_routed $spef_file.new
file rename -force $spef_file.new $spef_file
