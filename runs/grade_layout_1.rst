..
   ------------------------------------------------------------------
   grade_layout_1.rst   First layout of the speed grade
   ------------------------------------------------------------------

====================================
Speed grade layout, first attempt
====================================

1 Changes
=========

The release 1.3 layout misses ``rate_a_fast`` by 26.1 ps on 63 endpoints,
all in the decimator and estimator arithmetic (run record "Rate A at 1.125
GHz on the release 1.3 layout"). The paths need sizing and SLVT cells only,
so the first attempt changes the flow and nothing else:

* every layout stage from placement on times ``rate_a_fast`` at SS and FF
  as a fifth mode, so that timing-driven placement, the repair after the
  tree and the repair on global routes all see the grade;
* repair after the tree keeps 5 ps of setup margin (``flow/settings.tcl``),
  because the global-route estimate moved the worst path by up to 11 ps
  against the extracted wires in release 1.3.

Synthesis, the RTL, the outline, the pins, the macro places and
orientations, the clock trees and the hold plan are release 1.3's. The
synthesized netlist is byte for byte release 1.3's. The run was the
commit's ``make layout`` on an empty layout folder, 8 threads on
``taskset -c 0-7``, about 85 minutes beside other jobs.

2 Flow slacks
=============

The layout flow's own slacks at SS, in ps, are given below for release 1.3
and for this run. The routed figures are on wires extracted from the DEF,
as sign-off extracts them.

==========================  ===============  ===============
Stage, setup at SS          Release 1.3      This run
==========================  ===============  ===============
placement, rate_a           +11.10           +66.55
placement, rate_a_fast      \-               +15.83
global route, rate_a_fast   \-               +23.08
routed, rate_a              +24.44           +81.90
routed, rate_a_fast         \-               +31.18
routed, hold, every mode    +2.31            +2.60
==========================  ===============  ===============

Global routing left 15 tracks of overflow on 15 edges after its last pass
(release 1.3: 27), and the detailed router ended with no violation.

3 Result
========

==============================  ==================  ==================
Figure                          Release 1.3         This run
==============================  ==================  ==================
Cells (no fill or taps)         56,422              56,542
Cell area without macros        8,498.6 um2         8,498.2 um2
SLVT share                      5.8%                13.9%
Hold cells                      2,037               1,872
Longest scan chain              694                 694
==============================  ==================  ==================

The hold cells are counted by ``make hold-cells`` on the routed layout
(1,847 delay cells and 25 buffers; 980 bind in rate A at FF and 877 in
scan capture at FF). The SLVT share comes from the finish stage's cell
report. The cell area is nearly unchanged while the SLVT share rose from
5.8% to 13.9%, so the repair met the grade mostly by swapping LVT cells for
SLVT cells of the same size.

.. image:: grade_layout_1.png
   :width: 800

The picture is the routed layout from the GDS merge, scaled by ``make
doc-picture``'s command.

4 Sign-off
==========

The sign-off command ran once on this build, after ``make views``, from
the working tree of commit 300cd18 (``signoff run signoff/zurna_dbe.toml
--out build/signoff_full``, about 65 minutes on ``taskset -c 0-8``). It is a
trial run, not a release run. Its verdict::

   SIGNOFF FAIL zurna_dbe (not signed off): 26 passed; failed: gatesim, slack, rebuilt, record;
   not applicable: frozen, antenna, levels, faults

The grade's setup is met at every corner, and every base-grade figure that
the run judges holds:

==================================  ==================  ==================
Figure (sign-off)                   Release 1.3         This run
==================================  ==================  ==================
Setup, rate_a_fast, SS              -26.1 ps (R26)      +31.3 ps
Output setup, rate_a_fast, SS       \-                  +168.6 ps
Setup, rate_a, SS                   +24.7 ps            +82.0 ps
Hold, every mode                    +2.2 ps             -1.25 ps (scan, SS)
Power, rate A workload, SS          140.2 mW            140.7 mW
Cell area without macros            8,498.6 um2         8,498.2 um2
Static IR drop, worst rail          2.54%               2.54%
==================================  ==================  ==================

The four failures are these.

* ``slack``: hold misses by 1.25 ps at SS in scan shift and scan capture,
  on three endpoints, the worst from ``u_ctrl2.config_acknowledge`` to the
  first stage of channel 2's acknowledge synchronizer in the register
  port. The flow read scan shift's SS hold as +5.96 ps with every mode and
  corner in one session. Timed one corner at a time, as sign-off times it,
  on the flow's own extracted SPEF the same path reads -1.25 ps, and on
  sign-off's SPEF -1.25 ps as well, so the wires agree and the difference
  lies in the multi-corner session. The hold ECO stage now times every mode
  at each corner alone and pads each endpoint under 1 ps.
* ``gatesim``: the final netlist fails every run from the random start of
  seed 3: ``channel 1: ATAP 0 reads -1576 after the power-up rst_cfg_n,
  expected 0``. The synthesized netlist passes all twelve runs, and
  release 1.3's final netlist passed the same draw. The tap receiver's
  request synchronizer and the core-side request have no reset that acts
  before the core clock runs, so a random start with channel 1's request
  high lets the receiver take a copy after rst_cfg_n. This was read from
  the RTL and not shown in a simulation of its own; it is open.
* ``rebuilt``: the run started before the models of ``rate_a_fast`` were
  committed to ``views/``.
* ``record``: the fifth mode adds timed and excepted endpoints (116,260
  against 94,999; 8,422 against 5,636), three exceptions (56 against 53)
  and the sum of maximum delays (19.163 ns against 18.274 ns). These are to
  be renewed with ``--record`` at the release run.

``make grade-power`` on this run's report gives the speed grade's upper
bound: 148.8 mW and 16.9 mV (2.68%) against 3% per rail. The own checks
were not run on this layout.

5 Hold ECO with single-corner timing
====================================

The hold ECO stage (``flow/eco.tcl``) now also writes the routed layout
as a DEF and times every mode at each corner alone on the flow's extracted
wires, five sessions a corner side by side (``flow/hold_single.tcl``), and
every endpoint under 1 ps gets a delay cell as the input-port ends do. On
this layout the single-corner sessions listed five endpoints that the
multi-corner session had passed, all in scan shift and scan capture at SS
(the acknowledge synchronizer at -1.23 ps and four tap copy registers at
-0.62 to +0.16 ps), beside the input-port ends the stage already pads. The
stage placed 23 delay cells (18 on input-port paths, as in the first
attempt's run of the stage, and 5 on those register paths), and the router
ended with no violation. Only ``7_eco`` and ``8_finish`` ran again, so the
rest of the layout is the first attempt's. ``make hold-cells`` on the
result counts 1,877 hold cells (1,852 delay cells and 25 buffers), five
more than the first attempt's 1,872.

The sign-off command then ran once more on the whole build, after ``make
views`` and with the rebuilt views committed (``signoff run
signoff/zurna_dbe.toml --out build/signoff_full``, working tree of commit
84e24c9). Its verdict::

   SIGNOFF FAIL zurna_dbe (not signed off): 29 passed; failed: record;
   not applicable: frozen, antenna, levels, faults
   figures: ... cell_area_um2=8498.5 ... power_mw=140.74 period_ns=0.94118 setup_slack_ns=0.031256
            hold_slack_ns=0.001228 timed_endpoints=1.1626e+05 exceptions=56 excepted_endpoints=8422

Every mode passes setup and hold at every corner: rate_a_fast +31.3 ps and
rate_a +82.0 ps at SS, hold +1.2 ps (scan shift, SS). The record check
fails only on the figures that the fifth mode moves (timed endpoints
116,260 against 94,999, excepted endpoints 8,422 against 5,636,
exceptions 56 against 53, maximum delays 19.163 ns against 18.274 ns),
which the release run renews with ``--record``. ``make grade-power`` gives
the speed grade's upper bound at 148.8 mW and 16.9 mV (2.68%).

The project's own checks ran on this layout (``make checks`` with the
final DEF, SPEF and netlist):

=========================================  ==========================================================
Check                                      Result
=========================================  ==========================================================
insertion, rate match                      PASS: clk_a 317.3 ps latest in rate_a and rate_a_fast, clk_b 317.6 ps, match 0.3 ps, clk_tx 278.7 ps
skew, every mode                           FAIL: 80.8 ps over the 9,989 clk_scan registers in scan shift and scan capture (limit 80)
SLVT share                                 PASS: 13.9% (7,848 of 56,547 cells)
scan shift                                 PASS: 16 chains, 758 shift cycles
four-state outputs                         PASS: 17,185 samples
switch, base grade                         PASS: shortest pulse 470.331 ps, distortion 0.257 ps, 2,016 violations on listed stages
switch, speed grade                        PASS: shortest pulse 444.187 ps, distortion 0.257 ps, 2,196 violations on listed stages
=========================================  ==========================================================

The skew miss comes from the scan clock's three trees. The transmit tree
reaches its flops at 271.5 to 278.7 ps in the functional modes, where
release 1.3's reached them by 227.2 ps, and its clk_scan feed now carries
five delay cells against seven, leaving it 9.5 ps late against the core at
SS where release 1.3's was 0.6 ps early (``cts_scan_feeds.rpt``). The
configuration feed is 4.1 ps late against 8.6 ps early. Why the transmit
tree is 50 ps longer was not traced.

The final netlist's simulation from random start seed 3 passed on this
netlist, so the first attempt's failure depended on the start state that
the seed gives each register. The power-up take of the tap receiver read
from the RTL above stays a possible cause and was not shown.

6 Next
======

Before the release run: the transmit tree's length and the scan feeds'
balance (the skew miss), the power-up take of the tap receiver in a
simulation of its own, and the figures of ``runs/signoff.csv`` renewed by
``--record`` in the one-pass release run.
