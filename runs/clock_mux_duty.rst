..
   ------------------------------------------------------------------
   clock_mux_duty.rst   Clock mux duty cycle at SS, TT and FF
   ------------------------------------------------------------------

==============================
Clock mux duty cycle (DR-01)
==============================

1 Run
=====

The changed design was built twice from synthesis: through ``make place
cts-trial`` for the clock tree trial, and through ``make
build/layout/final.def`` for the routed layout. The 200-switch netlist
simulation (``check-switch``) ran on both, with the SDF of SS, TT and FF,
each once with the minimum and once with the maximum delays, at 1 fs. The
routed run used the layout's DEF and SPEF. The figures before the change come
from the same steps on the unchanged design.

2 Cause
=======

In rate A the high phase at the mux output is half a clk_a period plus the
fall delay minus the rise delay from the clk_a pin. The SDF of the unchanged
trial splits that difference as below (SS, minimum delays). The pin net fed
``u_nand_a`` and all 13 branch A flops (8.6 to 10.9 fF), so the pin driver
rose 1.38 ps slower than it fell, and the NAND pair won back only 0.36 ps.

=========================  ============  ============  ================
Stage                      Rise (ps)     Fall (ps)     High phase (ps)
=========================  ============  ============  ================
clk_a pin to u_nand_a/A    14.323        12.948        -1.375
u_nand_a, A to Y           12.650        19.874        +7.225
u_nand_out, A to Y         22.839        15.972        -6.867
Total                      49.885        48.868        -1.016
=========================  ============  ============  ================

``u_nand_out`` drove the trunk root, about twice the load of ``u_nand_a``,
and on the routed layout the buffer of the branch flops stood 16 um east of
``u_nand_a`` on the pin net, which was heavy there as well.

The SDF writer also let the timer merge the slew of the enable input of
``u_nand_a`` into the slew at ``u_nand_out/A``, although the enable never
changes while clk_a is high. With that slew merged, a buffer added on the
enable alone moved the SS minimum-delay result of a trial layout by 0.65 ps,
with the clock path untouched.
On the changed route the merged slew, from an enable net that also runs to
the register port, would shift the SS maximum-delay result by 2.6 ps. The
enable arcs are now cut in the SDF writer, as the test_mode arcs already
were. Written that way, the unchanged trial has a high-phase error of -1.47 ps
(SS, minimum delays) and -1.60 ps (SS, maximum delays).

3 Fix
=====

Each clock pin now drives only its branch gate and a BUFx12f beside it, which
clocks the branch's flops. ``u_nand_out`` drives only ``u_buf_out``, an SLVT
BUFx4f one row north and over a wire about as long as the one from
``u_nand_a``, and the trunk root follows it. The four NAND3x1 cells, their
names and pins, the handover and the drain logic are unchanged. The clock
tree stage takes the root from ``u_buf_out``, no longer buffers the mux flops
itself, and keeps the mux cells from repair.

The remaining error is the pin driver's own rise and fall difference (0.42 ps
at SS on the route) against the slew difference between the pin edge and the
output edge of ``u_nand_a``. An SLVT OR2x6 in place of the buffer, whose input
spans a wider capacitance range, gave 0.33 ps on the route, but added 4 ps
more to the trunk.

4 Results
=========

The switch runs gave the figures below. The distortion is the largest
deviation of a clk_a phase from half a period.

=========  ====================  ====================  ====================  ====================
Delays     Trial before          Trial after           Route before          Route after
           (shortest, dist. ps)  (shortest, dist. ps)  (shortest, dist. ps)  (shortest, dist. ps)
=========  ====================  ====================  ====================  ====================
SS min     469.571, 1.017        470.393, 0.195        469.595, 0.993        470.347, 0.241
SS max     469.762, 0.826        470.224, 0.364        469.196, 1.392        470.225, 0.363
TT min     469.935, 0.653        470.247, 0.341        469.373, 1.215        470.236, 0.352
TT max     470.438, 0.150        470.561, 0.027        469.734, 0.854        470.576, 0.012
FF min     470.346, 0.242        470.313, 0.275        469.908, 0.680        470.257, 0.331
FF max     470.401, 0.187        470.510, 0.078        470.087, 0.501        470.477, 0.111
=========  ====================  ====================  ====================  ====================

The check's last line on the routed layout::

    switch PASS: 6 runs of 260 or more switch requests (SS_min, SS_max, TT_min,
    TT_max, FF_min, FF_max), shortest pulse 470.2250 ps (limit 470), clk_a
    duty-cycle distortion up to 0.3630 ps at SS_max (budget 0.5, within)

The extra buffer costs the trunk about 3 ps on the route. The arrivals below
are at SS with the routed parasitics and late derates, except the gates,
which are the early arrivals of a capture path.

===========================  ===========  ==========
Point, rate A                Before (ps)  After (ps)
===========================  ===========  ==========
Trunk root output            89.0         92.2
Channel gate 0               157.8        158.5
Channel gate 3               155.1        159.6
===========================  ===========  ==========

The insertion check on the route gives 322.3 and 325.7 ps at the latest flop
(before 308.8 and 311.3 ps) and a rate match of 3.4 ps, and passes. Its means
moved by 10 ps, but the leaves below the gates move by several ps from run
to run: with ``u_buf_out`` two rows further north the means were 7 ps lower.
On the trial the root is 6 ps earlier in rate A and 0.6 ps later in rate B,
so the trial's rate match grows from 2.7 to 9.4 ps.

5 Other checks
==============

On the routed layout sign-off passed structure, crossings, equiv, rtl,
slack, electrical, clocks, design and bench (setup +18.0 ps and hold
+12.1 ps over every mode and corner, against +26.1 and +8.4 ps before), and
the project's SLVT share, scan shift, four-state, insertion and floorplan
checks passed. Skew still fails on the 5,540 gated flops that it cannot
measure in scan shift. Both equivalence proofs passed on the trial, and the
bench passed through sign-off. The floorplan check now follows a scan chain
through the clock inverters that repair may insert on a flop output, and it
still fails when such a chain is cut. DRC, LVS, power, IR drop and the whole
sign-off were not run on this layout.
