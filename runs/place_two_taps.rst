..
   ------------------------------------------------------------------
   place_two_taps.rst   First placement, at two taps per phase
   ------------------------------------------------------------------

===================================
First placement, two taps per phase
===================================

1 Run
=====

The first full netlist, at ``ERR_TAPS`` = 2 (40,237 cells), went through
``make place cts-trial ir-trial`` with the rate-A constraints at SS. It was
the run on which the floorplan, grid, scan and placement scripts were first
used at full size.

2 Results and the fix that followed
===================================

Timing-driven global placement alone left the rate-A clock 66 ps short, in
the half-band's first adder and the error filter's first stage. A setup
repair after placement, which keeps logic and pins (``repair_timing -setup
-skip_pin_swap``), was added to the placement script; the same netlist then
placed with 25.2 ps to spare and no failing endpoint.

=============================  ===============  ==============
Figure                         Before repair    After repair
=============================  ===============  ==============
Setup WNS, rate A at SS        -66 ps           +25.2 ps
Setup TNS                      not recorded     0
=============================  ===============  ==============

The die was 219.24 x 109.62 um at 52.46% utilization at the floorplan. The
clock tree trial gave 344.1 ps (rate A) and 352.6 ps (rate B) to the latest
core flop with ICGx1 channel gates; the ICGx4 gates saved about 15 ps, and
that cell went into the RTL's gate wrapper. The IR drop was 2.21% on VDD and
2.36% on VSS.

3 Not run
=========

Routing and sign-off timing were not run. The reports of this run were not
kept; the figures are those the run printed.
