# ----------------------------------------------------------------
# synth.tcl   Synthesis of the block with gatesyn
# ----------------------------------------------------------------
# Run by tools/synth.mk, which sets SYNTH_TOP, SYNTH_FILES,
# SYNTH_INCLUDES, SYNTH_DEFINES, SYNTH_PARAMETERS, SYNTH_LIBERTY,
# SYNTH_LEF, SYNTH_SDC, SYNTH_OUT and SYNTH_THREADS in the environment.

set top     $env(SYNTH_TOP)
set out     $env(SYNTH_OUT)
set threads $env(SYNTH_THREADS)
file mkdir $out/reports

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------
# SYNTH_LIBERTY lists the standard cells of the main flavour first, since
# the first library sets the units, and the macros last, because their
# views are in ns and pF.
foreach library $env(SYNTH_LIBERTY) {
  read_liberty $library
}
foreach lef $env(SYNTH_LEF) {
  read_lef $lef
}
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ----------------------------------------------------------------
# Cells
# ----------------------------------------------------------------
# Small cells that the router reaches badly, scan flops (swapped in after
# the floorplan), flops whose Q output has no scan twin, and latches
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------
set read_options {}
foreach dir $env(SYNTH_INCLUDES) { lappend read_options -include $dir }
foreach define $env(SYNTH_DEFINES) { lappend read_options -define $define }
foreach parameter $env(SYNTH_PARAMETERS) { lappend read_options -parameter $parameter }
read_rtl -top $top {*}$read_options -ignore_assertions $env(SYNTH_FILES)

# Registers keep their names and are never joined across channels, so
# that sign-off's RTL comparison pairs them one to one. A register stores
# the source's value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------
synthesize -stages $out/stages

write_netlist -flat $out/$top.v

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------
report_results                    > $out/reports/results.txt
report_cell_usage -flat           > $out/reports/cell_usage.txt
report_design_area                > $out/reports/area.txt
report_estimate -path_count 4     > $out/reports/estimate.txt
report_checks -path_count 40      > $out/reports/paths.txt
report_check_types -violators     > $out/reports/electrical.txt

# Cell count by kind and threshold voltage
set area(cells)       0.0
set area(macros)      0.0
set count(total)      0
set count(buffer)     0
set count(inverter)   0
set count(tie)        0
set count(register)   0
set count(macro)      0
set count(LVT)        0
set count(RVT)        0
set count(SLVT)       0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr count(total)
  if {[get_property $cell is_macro]} {
    set area(macros) [expr {$area(macros) + [get_property $cell area]}]
    incr count(macro)
    continue
  }
  set area(cells) [expr {$area(cells) + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} { incr count(buffer) }
  if {[get_property $cell is_inverter]} { incr count(inverter) }
  if {[string match TIE* $master]} { incr count(tie) }
  if {[regexp {^(DFF|SDF)} $master]} { incr count(register) }
  switch -glob $master {
    *_ASAP7_75t_SL { incr count(SLVT) }
    *_ASAP7_75t_R  { incr count(RVT) }
    *_ASAP7_75t_L  { incr count(LVT) }
  }
}
set count(logic) [expr {$count(total) - $count(buffer) - $count(tie)}]
set cells        [expr {$count(total) - $count(macro)}]

set summary [open $out/reports/summary.txt w]
puts $summary "cells_total        $count(total)"
puts $summary "cells_logic        $count(logic)"
puts $summary "cells_buffer       $count(buffer)"
puts $summary "cells_inverter     $count(inverter)"
puts $summary "cells_tie          $count(tie)"
puts $summary "cells_register     $count(register)"
puts $summary "cells_macro        $count(macro)"
foreach flavour {LVT RVT SLVT} {
  puts $summary [format "share_%-12s %.1f" $flavour [expr {100.0 * $count($flavour) / $cells}]]
}
puts $summary [format "area_cells_um2     %.1f" $area(cells)]
puts $summary [format "area_macros_um2    %.1f" $area(macros)]
puts $summary [format "wns_ps             %.1f" [worst_slack -max]]
puts $summary [format "tns_ps             %.1f" [total_negative_slack -max]]
close $summary

# Worst setup path into each unit
set units {u_west u_east u_clock_mux u_reset_core u_reset_cfg u_reset_tx u_regs u_tx
           u_ctrl0 u_ctrl1 u_ctrl2 u_ctrl3}
foreach channel {u_ch0 u_ch1 u_ch2 u_ch3} {
  lappend units $channel.u_estimator $channel.u_decimator $channel.u_output_delay
}
set by_unit [open $out/reports/slack_by_unit.txt w]
file delete $out/reports/paths_by_unit.txt
foreach unit $units {
  set ends {}
  foreach pin [all_registers -data_pins] {
    if {[string match $unit.* [get_full_name $pin]]} { lappend ends $pin }
  }
  if {![llength $ends]} {
    puts $by_unit [format "%-28s no register" $unit]
    continue
  }
  set worst 1e30
  foreach pin $ends {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} { set worst $slack }
  }
  puts $by_unit [format "%-28s %6d ends  worst slack %9.1f ps" $unit [llength $ends] $worst]
  report_checks -to $ends -path_count 1 >> $out/reports/paths_by_unit.txt
}
close $by_unit
