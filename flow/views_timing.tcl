# ----------------------------------------------------------------------
# views_timing.tcl   Standalone SDC of one mode and corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set view_mode     $::env(VIEWS_MODE)
set view_corner   $::env(VIEWS_CORNER)
set mode_sdc      $::env(VIEWS_MODE_SDC)
set spef_file     $::env(VIEWS_SPEF)
set sdc_out       $::env(VIEWS_SDC_OUT)

# ======================================================================
# One corner's libraries, the routed database and its wires
# ======================================================================

# A session holds one corner only, since with several loaded the fast
# model takes the slow corner's clock-to-output delays.
switch $view_corner {
    ss      { set libraries $slow_libs }
    ff      { set libraries $fast_libs }
    default { error "views: unknown corner $view_corner" }
}
foreach lib $libraries {
    read_liberty $lib
}

# The corner's libraries, for the checks of the views
set list_file [open $::env(VIEWS_LIBRARIES).new w]
puts $list_file [join $libraries "\n"]
close $list_file
file rename -force $::env(VIEWS_LIBRARIES).new $::env(VIEWS_LIBRARIES)
read_db $results_dir/8_finish.odb
read_spef $spef_file

# ======================================================================
# Mode constraints
# ======================================================================

# The standalone SDC keeps the port drivers, as the block's own timing has them.
set ::clock_tree_built 1
read_sdc $mode_sdc

# ======================================================================
# Standalone SDC
# ======================================================================

# Early or late rising arrival of a clock at a register clock pin
proc clock_arrival_at {pin_name clock_name side} {
    set command [list report_arrival -digits 4 [get_pins $pin_name]]
    with_output_to_variable text $command
    set pattern "\\([string map {. \\.} $clock_name] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    if {![regexp $pattern $text -> early late]} {
        error "views: $clock_name does not reach $pin_name"
    }
    return [expr {$side eq "early" ? $early : $late}]
}

# Port budgets that count from a register's clock arrival are turned into
# plain delays from the clock port. The timer takes the reference pin's late
# arrival for input -max and output -min, and its early one for input -min
# and output -max; the same arrivals are added here. Output paths lose the
# reconvergence credit of the shared trunk, so they read a little pessimistic.
set written [file rootname $sdc_out].written
write_sdc -digits 4 $written
set source_file [open $written]
set lines [split [read $source_file] "\n"]
close $source_file
file delete $written

set resolved {}
set arrivals [dict create]
set reference_count 0
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
        continue
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
            $line -> command kind delay options pin_name targets]} {
        if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock_name]} {
            error "views: no clock in: $line"
        }
        set max [string match "* -max*" " $options"]
        set side [expr {($kind eq "input") == $max ? "late" : "early"}]
        set key [list $pin_name $clock_name $side]
        if {![dict exists $arrivals $key]} {
            dict set arrivals $key [clock_arrival_at $pin_name $clock_name $side]
        }
        set arrival [dict get $arrivals $key]
        set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "%s %.4f %s %s" $command $delay $options $targets]
        incr reference_count
    }
    lappend resolved $line
}

set sdc_file [open $sdc_out.new w]
puts $sdc_file "# [file tail $sdc_out]   Mode $view_mode at [string toupper $view_corner], written by make views"
puts $sdc_file "# from [file join [file tail [file dirname $mode_sdc]] [file tail $mode_sdc]] and the routed layout. Generated, do not edit."
puts $sdc_file "# Port budgets that counted from a register's clock arrival are plain delays here."
puts $sdc_file "# Reference arrivals (ps):"
dict for {key arrival} $arrivals {
    lassign $key pin_name clock_name side
    puts $sdc_file [format "#   %-8s %-5s %9.4f  %s" $clock_name $side $arrival $pin_name]
}
puts $sdc_file [join $resolved "\n"]
close $sdc_file
if {[regexp -line {reference_pin|^\s*source\s} [join $resolved "\n"]]} {
    error "views: $sdc_out still depends on a reference pin or a sourced script"
}
file rename -force $sdc_out.new $sdc_out
puts "views: $sdc_out with $reference_count port delays resolved over [dict size $arrivals] arrivals"
