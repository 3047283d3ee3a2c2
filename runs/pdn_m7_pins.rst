..
   ------------------------------------------------------------------
   pdn_m7_pins.rst   Supply pins moved from M6 to M7 straps
   ------------------------------------------------------------------

=================
Supply pins on M7
=================

1 Run
=====

The block's supply pins were its M6 straps, and signals were routed on M7
above them, so the chip's grid could reach the pins only where M7 happened to
be free. The grid now has M7 straps, which are the block's only supply pins.

Candidate grids were compared on the IR trial (``make ir-trial``) and on the
first global route after the clock trees, from the unchanged netlist. The
chosen grid was then taken to a merged GDS with ``make layout
LAYOUT_DIR=build/layout_m7 LAYOUT_THREADS=4``, and five checks of sign-off
ran on it with ``signoff run signoff/zurna_dbe.toml --only
grid,ir,drc,lvs,routing -D layout=build/layout_m7 --out build/so_pdn`` (run
``so_pdn``). The figures before the change come from the unchanged flow and
its whole sign-off on the same netlist. Its first global route at 4 threads
gave exactly the figures of the 8-thread run.

2 Change
========

- M7 straps 0.544 um wide, in VSS/VDD pairs 0.096 um apart, at a pitch of
  13.12 um (205 M7 tracks) and an offset of 10.352 um from the core's
  corner. The 17 pairs are the block's pins, VSS centred at x = 14.672 +
  13.12 k um and VDD at 15.312 + 13.12 k um, from y = 2.151 to 113.409 um.
- M6 to M7 vias in arrays of 4 x 7 cuts at a cut pitch of 0.078 um, so that
  the cuts stand 46 nm apart (the deck's V6 spacing is 45 nm).
- The finish stage writes a LEF abstract of the block with the M7 pins.

The macros set the pitch. A 64x64 register file draws about 13 mA at SS, and
its current runs along 0.288 um M6 straps (1.3 ohm/um) to the nearest M7
strap. Straps at an even 10.88 um pitch, not phased to the macros, left the
worst stack A register file at 21.3 mV in the trial. Pairs phased over the
stacks brought it to about 16 mV at four or five pairs a column, and at
three or two a column the product-line register files of stack B lost their
pair and went over the limit. Four pairs a column take fewer tracks than
five for the same drop. Narrower straps (0.288 um) read almost the same in
the trial, which feeds the pins over their length, but the pins also carry
the current along their length to the chip's vias, so the widest width of
the kit's table was kept.

================================================  ==========  ==========  ==============
M7 straps (trial)                                 VDD (mV)    VSS (mV)    M7 resource
================================================  ==========  ==========  ==============
None, M6 pins (before)                            13.01       13.16       489,033
0.544 um, 10.88 um pitch, not phased              20.21       21.33       \-
0.544 um pairs, 5.248 um (ten a column)           15.15       15.45       \-
0.544 um pairs, 10.496 um (five a column)         15.83       16.27       431,409
0.288 um pairs, 10.496 um                         16.19       16.43       \-
0.544 um pairs, 13.12 um (four a column), chosen  15.97       16.41       441,797
0.544 um pairs, 17.472 um (three a column)        21.22       21.93       \-
0.544 um pairs, 26.176 um (two a column)          27.31       27.42       \-
================================================  ==========  ==========  ==============

The trial counts every data net at an activity of 0.2 and reads 3 to 6 mV
above sign-off. The M7 resource is the derated figure of the first global
route.

3 Results
=========

3.1 M7 tracks
-------------

The first global route after the clock trees reports the layers below
(``Routing resources analysis`` and ``Final congestion report``)::

    before  M7  Vertical  725811  489033  32.62%     M7  489033  94112  19.24%
    after   M7  Vertical  655839  441797  32.64%     M7  441797  85003  19.24%

The pairs take 9.6% of the M7 tracks. M7 carries less, and M5 takes up what
moved, so the M7 usage stays at 19.24%. The routed wire on M7 is counted from
the final DEFs, by the nets that reach a transmit register or an estimator
instance.

======================================  ==========  ==========
Figure                                  Before      After
======================================  ==========  ==========
M7 tracks before derating               725,811     655,839
M7 resource after derating              489,033     441,797
M7 demand                               94,112      85,003
M7 usage                                19.24%      19.24%
M5 demand                               86,958      92,381
Gcell edges over capacity (M6)          33          22
Routed M7 wire, all nets                27,737 um   26,965 um
Routed M7 wire, transmit bus            6,215 um    6,494 um
Routed M7 wire, estimators              5,268 um    5,042 um
Routed wire, transmit bus on M5 to M7   26,491 um   26,438 um
======================================  ==========  ==========

Every gcell edge over capacity has free tracks, and the transmit bus kept its
straight runs (its total wire fell by 53 um).

3.2 IR drop
-----------

Sign-off fed each net over its M7 pins; before the change it fed them over
the 21 M6 pins along their whole length. The limit is 18.9 mV on each rail.
From the report of ``so_pdn``::

    PASS  ir   2 of 2 items passed
          note: static, with ideal supplies: VDD over its 17 pin shapes on M7; VSS over its 17 pin shapes on M7
    drop/VDD   1.961 % (at most 3), 12.4 mV at u_ch0.u_estimator.u_pline_ram.u_macro (59, 78.72)
    drop/VSS   2.0786 % (at most 3), 13.1 mV at u_ch0.u_estimator.u_pline_ram.u_macro (59, 78.72)

======  ==============  ===============  =====================================  ================
Rail    Pins            Drop             Worst instance                         Place (um)
======  ==============  ===============  =====================================  ================
VDD     M6, before      10.4 mV, 1.66%   clkbuf_leaf_1_clk_trunk_ungated5757    (22.248, 55.89)
VDD     M7, ``so_pdn``  12.4 mV, 1.96%   u_ch0.u_estimator.u_pline_ram.u_macro  (59.0, 78.72)
VSS     M6, before      6.86 mV, 1.09%   clk_macro5795                          (209.088, 90.72)
VSS     M7, ``so_pdn``  13.1 mV, 2.08%   u_ch0.u_estimator.u_pline_ram.u_macro  (59.0, 78.72)
======  ==============  ===============  =====================================  ================

The worst instance is ch0's product-line register file, in stack B, whose
middle lies 4.6 um east of the nearest pair. The trial read 13.01 and 13.16 mV
before and 15.97 and 16.41 mV after, with stack A's jitter-line register
files worst.

The chip feeds the pins only where its M8 straps cross them. A copy of the
trial script was therefore run with its sources at points on every pin (0.5 um
squares), as the crossings of M8 straps would be, and the ir check of sign-off
once with
the crossings every 10.8 um (run ``so_pdn_points``: the 187 points of each net,
0.544 um squares on the pins, as its power sources in a copy of the
configuration).

==========================  ==========  ==========  ====================
Crossings along each pin    VDD (mV)    VSS (mV)    By
==========================  ==========  ==========  ====================
whole pin                   15.97       16.41       trial
every 5.4 um                16.78       17.69       trial
every 10.8 um               17.21       18.22       trial
every 21.6 um               25.25       25.86       trial
whole pin                   12.4        13.1        sign-off, ``so_pdn``
every 10.8 um               14.7        16.0        sign-off
==========================  ==========  ==========  ====================

Sign-off's worst instance is the same register file at both feeds. The chip's
straps of each net must therefore cross every pin at least every 10.8 um.

3.3 DRC and routing
-------------------

The router's checker found no violation after detailed routing and after
fill, and no antenna violation. In sign-off, grid, drc, lvs and routing
passed (``0 violations``, ``0 of 73538 signal nets open``, ``0 shorts``).
The deck ran on 58 of the 288 windows and found no V6 spacing or enclosure
marker. It did report 4,123 V6.M7.AUX.2 markers, every one on a cut of the
new M6 to M7 arrays; that rule (a via as wide as its M7) is among those that
sign-off leaves unjudged because stock blocks break it, as the existing
arrays break V5.M6.AUX.2 (4,244 markers) and V4.M5.AUX.2 (6,698).

3.4 Timing
----------

The slack, clocks and electrical checks of sign-off also passed on this
layout (``signoff run signoff/zurna_dbe.toml --only slack,clocks,electrical
-D layout=build/layout_m7 --out build/so_pdn_timing``). Setup is +20.0 ps
(+18.0 ps before) and hold +1.7 ps (+12.1 ps before)::

    hold/scan_shift/SS 0.001713 ns (at least 0), scan_in[14] to u_regs.g_channel[0].u_sender.snapshot[8]$_DFFE_PP_/SI

The same path had +23.4 ps before. After routing, the scan feed of the
configuration tree now has eight delay buffers where it had seven, so
clk_scan reaches the register 18.5 ps later, while the reference flop of the
port budget moved only 4.1 ps. The flow's own reading of that path is
+11.24 ps (+26.73 ps before).

4 Not run
=========

The project's own insertion and skew checks, the equivalence checks and a
whole sign-off were not run on this layout. The layout was built at 4
threads; the committed flow runs at 8, and its placement must be checked
again there. Sign-off's point-fed run used a copy of the configuration, and
the committed configuration feeds the pins over their whole length.
