..
   ------------------------------------------------------------------
   signoff_release.rst   Whole sign-off of the release layout
   ------------------------------------------------------------------

==================
Release sign-off
==================

1 Run
=====

A clean checkout of commit 638e4cf ran ``make signoff
SIGNOFF_FLAGS=--record`` in 38 minutes on 8 threads: synthesis, the layout
to the GDS, the hand-off views with their checks, every check of the
sign-off command, the equivalence proof of the routed netlist, and the
project's own checks. Its final DEF was byte for byte the one built in the
working tree from the same commit, on which the switch test and insertion
records were taken. The run renewed ``runs/signoff.csv``.

The layout holds every change since the first sign-off: the clock mux's
weak branch gates and output buffer (DR-01), the ATAP reset flag, the core
and die frozen in the settings, the M7 supply pins, crossing bounds by
launching register, the scan-shift case analysis moved off the clock gates,
every mode timed from placement on, and hold repaired on global routes and
extracted wires with the kit's HB cells.

2 Sign-off command
==================

The verdict was ``SIGNOFF PASS zurna_dbe: 28 passed; not applicable: lock,
frozen, antenna, levels, faults, record``. The lock found nothing to compare
in this checkout, and ``record`` wrote the figures rather than comparing
them. Lines
from the report::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        75 of 75 items passed
    PASS  clocks       27 of 27 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=49837 die_area_um2=26708 cell_area_um2=8687.6
             wire_length_um=3.8827e+05 power_mw=140.77 setup_slack_ns=0.032748
             hold_slack_ns=0.008664 timed_endpoints=63782 exceptions=53
             excepted_endpoints=5604

The main figures are given below.

=============================================  ==================================================
Figure                                         Value
=============================================  ==================================================
Setup slack, worst over modes and corners      +32.7 ps (rate A, SS)
Hold slack, worst                              +8.7 ps (FF)
IR drop at SS, VDD                             14.7 mV (2.33%), worst at u_ch0.u_estimator.u_pline_ram (59.0, 78.7 um)
IR drop at SS, VSS                             16.0 mV (2.54%), same instance
Power in the workload, rate A                  140.8 mW (114.5 mW macros, 2.9 mW leakage)
Cells in the layout, taps and fill aside       58,716, of them 4,622 HB hold cells
Router and DRC deck violations                 0
=============================================  ==================================================

The IR drop is fed at the 187 points a net where the chip's M8 straps land
on the M7 pins. Among the notes: the SRAM timing and power views are typical
only, so their paths, power and IR drop are estimates; the DRC deck ran on
58 of the die's 288 windows, and 27,293 markers lie in 15 rule classes that
stock blocks break too and are not judged, among them V6.M7.AUX.2 on the
new M6 to M7 via cuts; 380 of 32,351 compare points of the RTL check rest on
20,000 random cycles; mutant 101 survives, as explained in
"Surviving mutants and short rst_cfg_n pulses"; the limits' clk_core*
entries match no clock.

3 Equivalence and own checks
============================

The routed netlist was proved equal to the RTL with no don't-care, scan_en
held at 0 (``EQUIVALENT (exit 0)``). The six own checks passed.

==========  ======  ===============================================================
Check       Result  Figure
==========  ======  ===============================================================
insertion   PASS    clk_a 317.7 ps, clk_b 317.9 ps latest (350); match 0.3 ps (25); clk_tx 222.7 ps
skew        PASS    worst 64.9 ps (80), 13 domains, 10,015 registers in each mode
slvt        PASS    3,583 of 58,716 cells, 6.1% (25%)
scan        PASS    16 chains, 2,144 shift cycles
xstate      PASS    no output unknown after the resets, 17,185 samples
switch      PASS    shortest mux pulse 470.361 ps (470), clk_a distortion 0.227 ps (0.5)
==========  ======  ===============================================================

4 Release run
=============

``signoff run signoff/zurna_dbe.toml --release --out build/signoff_release``
then ran on the same build in 19 minutes, with the renewed
``runs/signoff.csv`` and an empty ``signoff/pending``. Its verdict::

    PASS  rebuilt      5 of 5 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS zurna_dbe: 29 passed; not applicable: lock, frozen, antenna, levels, faults

5 Not checked
=============

The DRC deck ran on 58 of the die's 288 windows, and the markers in rule
classes that sign-off does not judge were not looked at, those of
V6.M7.AUX.2 on the M6 to M7 via cuts among them. Scan capture is not a
signed-off mode. The Liberty models leave the reset and scan ports
unconstrained, because the model writer drops set_max_delay bounds.
