..
   ------------------------------------------------------------------
   route_signoff_timing.rst   First routed layout and its timing sign-off
   ------------------------------------------------------------------

=====================================
First routed layout, timing sign-off
=====================================

1 Run
=====

The three-tap netlist (49,843 cells) was taken from placement to a merged GDS
with ``make gds LAYOUT_DIR=build/route_work``, and the timing groups of
sign-off were run on it with ``signoff run signoff/zurna_dbe.toml --only
slack,electrical,clocks -D layout=build/route_work``. The layout took four
rounds, each a full run from the clock tree on. Stage times on 8 threads for
the last round are listed below (while two sign-off runs used the machine).

==========================================  ==========
Stage                                       Time (s)
==========================================  ==========
Floorplan to placement (5 stages)           14
Clock trees and post-tree repair            177
Global route, repair, detailed route        171
Fill, final checks, DEF, netlist            57
GDS merge and picture                       67
==========================================  ==========

2 Failures and fixes
====================

The first round failed two items. The slew check found the net behind the
test_mode port buffer at 0.433 ns against the Liberty limit of 0.32 ns::

    fail slew/rate_a/SS: 11 pins over; worst _073352_/A2 0.4331 ns (at most 0.32)

That net reaches the clock mux's scan branch, both test muxes and the four
gates' SE pins. Every mode holds test_mode by case analysis, so the repair
left it whole. The clock tree and routing stages now lift the case analysis
of test_mode and scan_en for their design repair and read the constraints
again, as the placement stage does.

The same round missed hold at a scan input in scan shift at FF by 0.5 ps::

    fail hold/scan_shift/FF: -0.000496 ns, scan_in[10] to u_ch3...partial_sum[2]/SI

Scan inputs count from the clock's mean arrival, and the ungated flops came
13 ps ahead of the gated ones after routing, which pulled the mean and the
reference register early. A second buffer on the ungated branch, in place of
the gate that its path lacks, brought the two groups together.

The second round missed hold by 0.3 ps on a tap read-back bit in scan shift
at SS, where the core and configuration trees both run on clk_scan::

    fail hold/scan_shift/SS: -0.000299 ns, u_ctrl1.readback_taps[29] to u_regs...adapted_taps[29]/D

The flow's own extraction gave that path 8.2 ps, so its reading and sign-off's
differ by about 8 ps on paths between trees. The hold margin of the repairs
went from 10 to 15 ps, which added about 700 hold buffers.

The third round passed, with 1.6 ps of hold left in scan shift at SS. The
scan feeds are balanced on global-route wires, and after extraction the
configuration tree arrived 20 ps and the transmit tree 15 ps after the core
in scan shift, which the paths between trees paid. The routing stage now
measures the trees again on extracted wires, takes one buffer off each
delay chain (about 20 ps each), and routes the touched feed net again. The
clk_scan skew went from 33.8 to 21.6 ps.

==============================  ==========  ==========  ==========  ==========
Sign-off figure                 Round 1     Round 2     Round 3     Round 4
==============================  ==========  ==========  ==========  ==========
Setup slack, worst (A, SS)      25.8 ps     26.4 ps     26.1 ps     26.1 ps
Hold slack, worst               -0.5 ps     -0.3 ps     +1.6 ps     +8.4 ps
Hold, scan shift at SS          13.5 ps     -0.3 ps     +1.6 ps     +17.9 ps
Port register skew, worst       28.8 ps     16.4 ps     15.7 ps     21.7 ps
Pins over their slew limit      11          0           0           0
slack, electrical, clocks       F, F, P     F, P, P     P, P, P     P, P, P
==============================  ==========  ==========  ==========  ==========

3 Last round
============

The flow's figures for the last round are given below, with the hold margin
at 15 ps, as setup / hold WNS per scene (TNS is 0 in every scene). The
repairs added 8,578 hold buffers after the tree and 1,001 on global routes.

==================  ==============  ==============  ==============
Scene               Clock tree      Global route    Extracted
==================  ==============  ==============  ==============
rate_a SS           +14.7 / +36.2   +12.9 / +36.7   +21.1 / +36.5
rate_a FF           +290.7 / +14.6  +298.4 / +15.0  +315.1 / +12.8
rate_b SS           +263.9 / +36.2  +258.6 / +36.7  +263.4 / +36.5
rate_b FF           +381.2 / +14.6  +383.9 / +15.0  +386.0 / +12.8
scan_shift SS       +596.9 / +15.2  +567.9 / +21.3  +579.8 / +25.9
scan_shift FF       +750.9 / +14.6  +736.3 / +15.0  +741.4 / +11.8
==================  ==============  ==============  ==============

Global routing ended with no overflow (11 gcell edges over the adjusted
capacity, all with free tracks), detailed routing with no violation, and the
kit has no antenna rules. The placement, macros, grid and routing groups of
sign-off pass on this layout (wire length 399,733 um, 60.2% utilization).

4 Not run
=========

The GDS was not put through the DRC and LVS decks, and the project's own
insertion and skew scripts were not run on sign-off's parasitics. A whole
sign-off was not run.
