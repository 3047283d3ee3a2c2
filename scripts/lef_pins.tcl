# ----------------------------------------------------------------------
# lef_pins.tcl   Block LEF read back, its pins and obstructions listed
# ----------------------------------------------------------------------

set tech_lef  $::env(CHECK_TECH_LEF)
set block_lef $::env(CHECK_LEF)
set out_file  $::env(CHECK_OUT)

read_lef -tech $tech_lef
read_lef -library $block_lef

# ======================================================================
# Every master read, its pins and obstructions, in microns
# ======================================================================

# The technology LEF brings no masters, so every one listed is the block file's.
set out [open $out_file.new w]
set masters 0
foreach lib [[ord::get_db] getLibs] {
    set scale [expr {double([$lib getDbUnitsPerMicron])}]
    foreach master [$lib getMasters] {
        incr masters
        puts $out [format "macro\t%s\t%s\t%.4f\t%.4f" [$master getName] [$master getType] \
            [expr {[$master getWidth] / $scale}] [expr {[$master getHeight] / $scale}]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    puts $out [format "pin\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [$mterm getName] \
                        [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] \
                        [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
                        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
                }
            }
        }
        foreach box [$master getObstructions] {
            puts $out [format "obstruction\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [[$box getTechLayer] getName] \
                [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
                [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
        }
    }
}
close $out
if {$masters == 0} {
    error "lef_pins: no master read from $block_lef"
}
file rename -force $out_file.new $out_file
