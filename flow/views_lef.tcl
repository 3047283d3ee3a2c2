# ----------------------------------------------------------------------
# views_lef.tcl   LEF abstract of the routed block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set lef_file $::env(VIEWS_LEF)

read_db $results_dir/8_finish.odb

# Every layer in use is blocked over the whole outline, so the chip routes
# over the block only above it and reaches the block through its pins.
write_abstract_lef -bloat_occupied_layers $lef_file.new

set lef_in [open $lef_file.new]
set text [read $lef_in]
close $lef_in
regsub {^# generated-by:[^\n]*\n} $text "# [file tail $lef_file]   Abstract of $design_name, written by make views\n# from the routed layout. Generated, do not edit.\n" text
set lef_out [open $lef_file.new w]
puts -nonewline $lef_out $text
close $lef_out
file rename -force $lef_file.new $lef_file
