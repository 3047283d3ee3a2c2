..
   ------------------------------------------------------------------
   clock_mux_duty_2.rst   Clock mux duty cycle at the tree root
   ------------------------------------------------------------------

=============================================
Clock mux duty cycle at the tree root (DR-01)
=============================================

1 Run
=====

The switch run measures at ``u_buf_out/Y``, which drives the tree root. On
the rebuilt routed layout of the frozen RTL it failed at SS with minimum
delays (low phase 469.912 ps, clk_a distortion 0.676 ps). The stage report
(``make mux-stages``) was run at SS, TT and FF on that layout and on every
attempt below. It times the mux with the constraints and cut arcs of the
switch run's SDF, and its sums to ``u_buf_out/Y`` equal the rise and fall
delays that the switch run measures. Cell trials were timed in the same
report with ``CHECK_SWAPS`` on a routed layout, with its parasitics kept.

Each attempt was built from synthesis to GDS with ``make layout
LAYOUT_THREADS=4``, and ``check-switch`` and ``check-insertion`` ran on its
final DEF, SPEF and netlist. These layouts were placed with four threads,
where the flow's own runs use eight. The mux cells are fixed, and the trial
of attempt 1 on the eight-thread layout came within 0.08 ps of its own
four-thread route.

In rate A the high phase at the mux output is half a clk_a period plus the
fall delay minus the rise delay from the clk_a pin. The error columns below
give that difference. In the delay tables each entry is the stage delay of
the rising clk_a edge, then of the falling edge, and in the slew tables the
slew at the stage output for the same two edges. All are in ps.

2 Cause
=======

The frozen design has the stage delays below.

==========================  =============  =============  =============  =============  =============  =============
Stage                       SS min         SS max         TT min         TT max         FF min         FF max
==========================  =============  =============  =============  =============  =============  =============
clk_a pin driver and wire   5.21 / 4.79    7.10 / 6.63    3.89 / 3.63    5.27 / 4.94    3.11 / 3.01    4.15 / 4.06
u_nand_a                    10.83 / 16.40  13.78 / 20.34  7.62 / 11.03   9.74 / 14.05   5.75 / 8.24    7.44 / 10.50
wire to u_nand_out          0.09 / 0.10    0.17 / 0.17    0.10 / 0.10    0.18 / 0.18    0.11 / 0.10    0.20 / 0.20
u_nand_out                  16.27 / 11.36  18.89 / 13.17  11.42 / 7.91   13.25 / 9.28   8.76 / 6.04    9.99 / 6.91
wire to u_buf_out           0.10 / 0.10    0.13 / 0.13    0.11 / 0.11    0.13 / 0.14    0.12 / 0.12    0.15 / 0.15
u_buf_out                   17.58 / 18.02  19.99 / 19.91  12.78 / 13.17  14.51 / 14.30  10.22 / 10.53  11.50 / 11.29
wire to the root            0.22 / 0.21    0.28 / 0.28    0.24 / 0.24    0.30 / 0.30    0.27 / 0.27    0.33 / 0.33
trunk root                  22.02 / 24.27  22.51 / 24.61  16.77 / 17.55  17.08 / 17.81  14.14 / 14.21  14.34 / 14.39
==========================  =============  =============  =============  =============  =============  =============

Its slews at each stage output were as follows.

==========================  =============  =============  =============  =============  =============  =============
Stage                       SS min         SS max         TT min         TT max         FF min         FF max
==========================  =============  =============  =============  =============  =============  =============
clk_a pin driver and wire   17.8 / 17.3    21.2 / 20.0    12.6 / 12.1    15.1 / 14.2    10.1 / 9.7     11.9 / 11.4
u_nand_a                    15.9 / 19.6    20.5 / 26.4    11.8 / 12.9    15.4 / 18.0    9.9 / 9.7      13.0 / 13.8
wire to u_nand_out          15.9 / 19.6    20.5 / 26.4    11.8 / 12.9    15.4 / 18.0    9.9 / 9.7      13.0 / 13.9
u_nand_out                  19.9 / 14.9    32.7 / 19.9    13.7 / 11.4    22.9 / 14.7    10.6 / 9.8     18.6 / 12.2
wire to u_buf_out           19.9 / 14.9    32.7 / 19.9    13.7 / 11.4    22.9 / 14.7    10.6 / 9.8     18.6 / 12.2
u_buf_out                   10.6 / 9.8     12.6 / 11.1    7.7 / 7.1      9.0 / 8.1      6.4 / 6.1      7.4 / 6.9
wire to the root            10.6 / 9.8     12.6 / 11.1    7.7 / 7.2      9.0 / 8.2      6.4 / 6.2      7.5 / 6.9
trunk root                  17.0 / 18.0    17.1 / 18.1    11.8 / 12.4    11.8 / 12.4    10.4 / 10.7    10.4 / 10.7
==========================  =============  =============  =============  =============  =============  =============

The NAND pair did not cancel. ``u_nand_out`` takes the slow rising edge of
``u_nand_a`` (19.6 ps at SS, minimum delays) where ``u_nand_a`` takes the pin
edge (17.8 ps), so the pair left +0.66 ps at SS. ``u_buf_out`` falls slower
than it rises and added +0.44 ps, and the pin driver took back 0.42 ps.

The SDF holds one delay per arc, so the timer writes the delay of
``u_buf_out`` for the slews at ``u_nand_out/Y`` merged over all three inputs.
With maximum delays the rising slew there comes from the scan branch on pin C
(32.7 ps against 23.3 ps for clk_a), and with minimum delays the falling slew
does (14.9 ps against 16.7 ps). Timed with the clk_b and scan arcs of
``u_nand_out`` cut, as the rate A edges are on the chip, the error is larger.

======================  =======  =======  =======  =======  =======  =======
Error to u_buf_out/Y    SS min   SS max   TT min   TT max   FF min   FF max
======================  =======  =======  =======  =======  =======  =======
SDF of the switch run   +0.677   +0.287   +0.034   -0.201   -0.028   -0.320
clk_a edges alone       +1.146   +1.588   +0.233   +0.747   +0.070   +0.451
======================  =======  =======  =======  =======  =======  =======

The switch run therefore understated the error of the rate A edges by 0.5 to
1.3 ps at SS. Both figures are judged below.

3 Attempt 1: BUFx6f_SL output buffer
====================================

Of 48 buffers in the three flavours tried for ``u_buf_out`` on the frozen
layout, only the SLVT BUFx6f kept the switch run within 0.5 ps (0.497 ps).
Its larger input loads ``u_nand_out`` more, which slows the rise of that gate
and shifts the error at SS towards zero.

The route of attempt 1 gave the stage delays below.

==========================  =============  =============  =============  =============  =============  =============
Stage                       SS min         SS max         TT min         TT max         FF min         FF max
==========================  =============  =============  =============  =============  =============  =============
clk_a pin driver and wire   5.16 / 4.74    7.04 / 6.58    3.85 / 3.60    5.23 / 4.91    3.08 / 2.98    4.12 / 4.04
u_nand_a                    10.61 / 16.11  13.57 / 20.03  7.47 / 10.82   9.58 / 13.84   5.63 / 8.09    7.32 / 10.33
wire to u_nand_out          0.15 / 0.15    0.26 / 0.26    0.15 / 0.15    0.28 / 0.28    0.16 / 0.16    0.30 / 0.30
u_nand_out                  16.96 / 11.85  19.73 / 13.91  12.03 / 8.36   13.96 / 9.85   9.30 / 6.47    10.59 / 7.41
wire to u_buf_out           0.11 / 0.11    0.14 / 0.14    0.12 / 0.12    0.15 / 0.15    0.14 / 0.14    0.17 / 0.17
u_buf_out                   16.40 / 16.90  18.64 / 18.58  11.99 / 12.37  13.53 / 13.38  9.64 / 9.92    10.80 / 10.59
wire to the root            0.22 / 0.22    0.28 / 0.28    0.24 / 0.24    0.30 / 0.30    0.28 / 0.27    0.34 / 0.34
trunk root                  21.54 / 23.90  21.96 / 24.14  16.44 / 17.26  16.69 / 17.46  13.92 / 13.99  14.08 / 14.12
==========================  =============  =============  =============  =============  =============  =============

Its slews at each stage output were as follows.

==========================  =============  =============  =============  =============  =============  =============
Stage                       SS min         SS max         TT min         TT max         FF min         FF max
==========================  =============  =============  =============  =============  =============  =============
clk_a pin driver and wire   17.7 / 17.3    21.1 / 19.9    12.6 / 12.0    15.0 / 14.1    10.0 / 9.6     11.9 / 11.3
u_nand_a                    15.6 / 19.1    20.2 / 25.9    11.6 / 12.6    15.2 / 17.7    9.8 / 9.5      12.9 / 13.7
wire to u_nand_out          15.6 / 19.1    20.2 / 26.0    11.6 / 12.6    15.2 / 17.8    9.8 / 9.5      12.9 / 13.7
u_nand_out                  21.4 / 15.9    34.5 / 20.9    14.9 / 12.2    24.3 / 15.5    11.7 / 10.7    19.9 / 13.1
wire to u_buf_out           21.4 / 15.9    34.5 / 20.9    14.9 / 12.2    24.3 / 15.5    11.7 / 10.7    19.9 / 13.1
u_buf_out                   9.3 / 8.9      11.0 / 9.9     6.7 / 6.4      7.8 / 7.2      5.6 / 5.5      6.5 / 6.1
wire to the root            9.4 / 9.0      11.0 / 9.9     6.8 / 6.5      7.8 / 7.2      5.7 / 5.5      6.5 / 6.1
trunk root                  16.2 / 17.7    16.2 / 17.7    11.5 / 12.1    11.5 / 12.1    10.2 / 10.5    10.2 / 10.5
==========================  =============  =============  =============  =============  =============  =============

The error to ``u_buf_out/Y`` in the two views is given below.

======================  =======  =======  =======  =======  =======  =======
Error to u_buf_out/Y    SS min   SS max   TT min   TT max   FF min   FF max
======================  =======  =======  =======  =======  =======  =======
SDF of the switch run   +0.464   +0.110   -0.189   -0.317   -0.184   -0.456
clk_a edges alone       +0.865   +1.405   -0.026   +0.541   -0.118   +0.276
======================  =======  =======  =======  =======  =======  =======

The switch run passed (shortest pulse 470.125 ps, distortion 0.463 ps at SS
with minimum delays), and insertion passed at 314.4 and 316.8 ps with a rate
match of 2.5 ps. The rate A edges alone still reached 1.41 ps at SS, so the
attempt misses the budget on the chip.

4 Attempt 2: NAND3xp33 gates, BUFx3_SL
======================================

Trials on the frozen layout covered the pin of ``u_nand_out`` that takes
branch A, NAND3x1, NAND3x2 and NAND3xp33 in both flavours for the branch and
output gates, and ten buffers. Branch A on pin B or C made ``u_nand_out``
rise 2 to 4 ps slower and left errors of 0.8 to 5 ps. With x1 and x2 gates no
trial kept both figures under 0.75 ps, and the best one for the rate A edges
alone (0.48 ps) left 1.1 ps in the switch run. Weak gates, with LVT NAND3xp33 for ``u_nand_a`` and ``u_nand_b``,
SLVT NAND3xp33 for ``u_nand_out`` and an SLVT BUFx3, gave 0.24 ps in the
switch run and 0.39 ps for the rate A edges alone. Unlike the NAND3x1, the
weak gates fall slower than they rise, and the buffer rises faster than it
falls, so the stages cancel as a chain. The scan branch gate stayed NAND3x1.

The route of attempt 2 gave the stage delays below.

==========================  =============  =============  =============  =============  =============  =============
Stage                       SS min         SS max         TT min         TT max         FF min         FF max
==========================  =============  =============  =============  =============  =============  =============
clk_a pin driver and wire   4.50 / 4.15    5.73 / 5.36    3.39 / 3.15    4.24 / 3.98    2.71 / 2.62    3.32 / 3.26
u_nand_a                    15.85 / 14.46  18.48 / 16.91  11.08 / 9.89   12.99 / 11.49  8.44 / 7.26    9.98 / 8.52
wire to u_nand_out          0.06 / 0.06    0.09 / 0.09    0.06 / 0.06    0.09 / 0.09    0.07 / 0.07    0.10 / 0.10
u_nand_out                  15.66 / 15.34  17.57 / 17.33  11.09 / 11.09  12.50 / 12.42  8.39 / 8.78    9.37 / 9.75
wire to u_buf_out           0.08 / 0.08    0.10 / 0.10    0.09 / 0.09    0.10 / 0.10    0.10 / 0.10    0.11 / 0.11
u_buf_out                   18.89 / 21.20  20.46 / 23.15  13.81 / 15.51  14.92 / 16.74  10.99 / 12.26  11.76 / 13.14
wire to the root            0.21 / 0.21    0.27 / 0.27    0.24 / 0.23    0.30 / 0.30    0.27 / 0.27    0.33 / 0.33
trunk root                  22.38 / 24.68  22.85 / 25.14  17.02 / 17.88  17.31 / 18.16  14.30 / 14.44  14.48 / 14.64
==========================  =============  =============  =============  =============  =============  =============

Its slews at each stage output were as follows.

==========================  =============  =============  =============  =============  =============  =============
Stage                       SS min         SS max         TT min         TT max         FF min         FF max
==========================  =============  =============  =============  =============  =============  =============
clk_a pin driver and wire   16.6 / 16.5    18.8 / 18.2    11.8 / 11.4    13.3 / 12.7    9.4 / 9.1      10.5 / 10.1
u_nand_a                    23.7 / 18.2    28.3 / 22.3    17.2 / 12.2    20.7 / 15.0    13.9 / 9.1     16.9 / 11.3
wire to u_nand_out          23.7 / 18.2    28.3 / 22.3    17.2 / 12.2    20.7 / 15.0    13.9 / 9.1     16.9 / 11.3
u_nand_out                  22.2 / 24.8    27.0 / 30.0    15.5 / 18.9    18.7 / 22.2    12.2 / 16.1    15.1 / 18.4
wire to u_buf_out           22.2 / 24.8    27.0 / 30.0    15.5 / 18.9    18.7 / 22.2    12.2 / 16.1    15.1 / 18.4
u_buf_out                   12.5 / 11.8    14.5 / 13.4    9.1 / 8.7      10.3 / 9.8     7.5 / 7.3      8.5 / 8.2
wire to the root            12.6 / 11.8    14.5 / 13.4    9.1 / 8.7      10.4 / 9.8     7.5 / 7.4      8.5 / 8.3
trunk root                  16.5 / 17.8    16.7 / 17.9    11.6 / 12.3    11.7 / 12.3    10.3 / 10.6    10.3 / 10.6
==========================  =============  =============  =============  =============  =============  =============

The error to ``u_buf_out/Y`` in the two views is given below.

======================  =======  =======  =======  =======  =======  =======
Error to u_buf_out/Y    SS min   SS max   TT min   TT max   FF min   FF max
======================  =======  =======  =======  =======  =======  =======
SDF of the switch run   +0.243   +0.504   +0.267   -0.024   +0.384   +0.236
clk_a edges alone       +0.537   +0.709   +0.432   +0.163   +0.463   +0.393
======================  =======  =======  =======  =======  =======  =======

On the route ``u_nand_out`` carried more wire than on the frozen layout. Its
delays rose by 1.2 ps and its output slews by 2 to 3 ps, which moved every
error by +0.2 to +0.4 ps. The switch run passed on the pulse rule (shortest
pulse 470.084 ps) with 0.504 ps of distortion at SS, maximum delays, just
over the budget, and the rate A edges alone reached 0.71 ps. Insertion passed
at 309.2 and 309.0 ps with a rate match of 0.2 ps.

5 Attempt 3: BUFx2_SL
=====================

On the route of attempt 2 the SLVT BUFx2, with its smaller input (0.40 to
0.53 fF against 0.47 to 0.63 fF), gave 0.25 ps in the switch run and 0.34 ps
for the rate A edges alone. The gates stayed as in attempt 2.

The route of attempt 3 gave the stage delays below.

==========================  =============  =============  =============  =============  =============  =============
Stage                       SS min         SS max         TT min         TT max         FF min         FF max
==========================  =============  =============  =============  =============  =============  =============
clk_a pin driver and wire   4.48 / 4.13    5.71 / 5.34    3.37 / 3.13    4.23 / 3.97    2.70 / 2.60    3.31 / 3.25
u_nand_a                    16.09 / 14.66  18.71 / 17.09  11.24 / 10.02  13.15 / 11.61  8.57 / 7.36    10.10 / 8.60
wire to u_nand_out          0.06 / 0.06    0.09 / 0.09    0.07 / 0.06    0.09 / 0.09    0.07 / 0.07    0.10 / 0.10
u_nand_out                  14.84 / 14.41  16.55 / 16.14  10.44 / 10.32  11.69 / 11.48  7.82 / 8.10    8.69 / 8.93
wire to u_buf_out           0.07 / 0.07    0.08 / 0.08    0.07 / 0.07    0.09 / 0.09    0.08 / 0.08    0.09 / 0.09
u_buf_out                   20.96 / 22.92  22.91 / 25.21  15.27 / 16.71  16.63 / 18.25  12.16 / 13.22  13.10 / 14.27
wire to the root            0.20 / 0.20    0.26 / 0.26    0.23 / 0.22    0.28 / 0.28    0.26 / 0.26    0.32 / 0.32
trunk root                  23.09 / 25.25  23.75 / 25.87  17.51 / 18.32  17.89 / 18.72  14.63 / 14.78  14.88 / 15.07
==========================  =============  =============  =============  =============  =============  =============

Its slews at each stage output were as follows.

==========================  =============  =============  =============  =============  =============  =============
Stage                       SS min         SS max         TT min         TT max         FF min         FF max
==========================  =============  =============  =============  =============  =============  =============
clk_a pin driver and wire   16.6 / 16.4    18.8 / 18.2    11.8 / 11.3    13.3 / 12.7    9.4 / 9.1      10.5 / 10.1
u_nand_a                    24.1 / 18.6    28.8 / 22.7    17.5 / 12.4    21.1 / 15.2    14.1 / 9.3     17.2 / 11.5
wire to u_nand_out          24.1 / 18.6    28.8 / 22.7    17.5 / 12.4    21.1 / 15.2    14.1 / 9.3     17.2 / 11.5
u_nand_out                  20.7 / 22.6    25.2 / 27.6    14.3 / 17.1    17.3 / 20.2    11.1 / 14.4    13.8 / 16.6
wire to u_buf_out           20.7 / 22.6    25.2 / 27.6    14.3 / 17.1    17.3 / 20.2    11.1 / 14.4    13.8 / 16.6
u_buf_out                   15.5 / 13.9    18.3 / 16.2    11.3 / 10.4    13.1 / 12.0    9.3 / 8.9      10.7 / 10.1
wire to the root            15.6 / 13.9    18.3 / 16.2    11.3 / 10.5    13.1 / 12.0    9.4 / 8.9      10.8 / 10.1
trunk root                  16.4 / 17.9    16.6 / 17.9    11.7 / 12.3    11.8 / 12.3    10.3 / 10.6    10.4 / 10.6
==========================  =============  =============  =============  =============  =============  =============

The error to ``u_buf_out/Y`` in the two views is given below.

======================  =======  =======  =======  =======  =======  =======
Error to u_buf_out/Y    SS min   SS max   TT min   TT max   FF min   FF max
======================  =======  =======  =======  =======  =======  =======
SDF of the switch run   -0.270   -0.091   -0.148   -0.378   +0.024   -0.148
clk_a edges alone       +0.083   +0.123   +0.061   -0.187   +0.126   +0.004
======================  =======  =======  =======  =======  =======  =======

The route again moved the error, by -0.1 to -0.25 ps, and both figures stay
within 0.4 ps. This is the committed design.

6 Results
=========

The switch run gave the shortest high and low phases below (ps), with the
distortion of clk_a.

=========  ====================  ====================  ====================  ====================
Delays     Frozen                Attempt 1             Attempt 2             Attempt 3
           (high, low, dist.)    (high, low, dist.)    (high, low, dist.)    (high, low, dist.)
=========  ====================  ====================  ====================  ====================
SS min     471.264, 469.912,     471.051, 470.125,     470.830, 470.346,     470.318, 470.858,
           0.676                 0.463                 0.242                 0.270
SS max     470.874, 470.302,     470.697, 470.479,     471.092, 470.084,     470.496, 470.680,
           0.286                 0.109                 0.504                 0.092
TT min     470.622, 470.554,     470.400, 470.776,     470.856, 470.320,     470.440, 470.736,
           0.034                 0.188                 0.268                 0.148
TT max     470.387, 470.789,     470.271, 470.905,     470.564, 470.612,     470.209, 470.967,
           0.201                 0.317                 0.024                 0.379
FF min     470.561, 470.615,     470.405, 470.771,     470.973, 470.203,     470.612, 470.564,
           0.027                 0.183                 0.385                 0.024
FF max     470.267, 470.909,     470.131, 471.045,     470.825, 470.351,     470.440, 470.736,
           0.321                 0.457                 0.237                 0.148
=========  ====================  ====================  ====================  ====================

The check's last line on the route of attempt 3::

    switch PASS: 6 runs of 456 or more switch requests (SS_min, SS_max,
    TT_min, TT_max, FF_min, FF_max), shortest pulse 470.2090 ps (limit 470),
    clk_a duty-cycle distortion up to 0.3790 ps at TT_max (budget 0.5,
    within)

The insertion check gave the figures below, at SS with the routed parasitics
and late derates.

===========  ====================  =================  ==============
Layout       clk_a latest / mean   clk_b latest /     Rate match
             (ps)                  mean (ps)          (ps)
===========  ====================  =================  ==============
Frozen       322.3 / 306.9         325.7 / 310.3      3.4
Attempt 1    314.4 / 301.2         316.8 / 303.7      2.5
Attempt 2    309.2 / 295.4         309.0 / 295.2      0.2
Attempt 3    320.3 / 303.8         320.2 / 303.8      0.0
===========  ====================  =================  ==============

The insertion stage report of attempt 3 puts the mux with its buffer at
64.6 ps in rate A, against 60.4 ps on the frozen layout, and the pin stage at
6.0 ps against 7.5 ps. The NAND pair alone takes 35.3 ps for the rising
edge at SS with maximum delays and no derates, just over its 35 ps share of
the insertion budget, while the whole tree keeps about 30 ps of margin. The
leaves move by several ps from run to run, so the latest registers differ by
more than the mux does.

7 Other checks
==============

The four-state reset simulation and sign-off's design and bench checks passed
on the changed RTL. A second build of the committed design gave the netlist
and switch figures of attempt 3 again, and on it sign-off's rtl and equiv
checks passed (with scan_en and test_mode at 0). On the route of attempt 3
sign-off's slack and electrical checks passed, with setup +24.1 ps and hold
+9.4 ps over every mode and corner, and the router left no violations.
Sign-off as a whole, DRC, LVS, IR drop, coverage, the mutants and the scan,
skew, SLVT and floorplan checks were not run on the changed design, and no
layout of it was built with the flow's eight threads. The weak
``u_nand_out`` is sensitive to the wire it drives: the route of attempt 2
moved the error by up to 0.4 ps from the trial, so a new placement near the
mux must be checked with the switch run.
