..
   ------------------------------------------------------------------
   signoff_first.rst   First whole sign-off of the routed layout
   ------------------------------------------------------------------

=======================================
First whole sign-off of the routed GDS
=======================================

1 Run
=====

The routed layout of the run record "First routed layout, timing sign-off"
(built with ``make gds LAYOUT_DIR=build/route_work`` from the committed flow)
went through every check of the sign-off command, with
``signoff run signoff/zurna_dbe.toml -D layout=build/route_work --record``,
in 22 minutes. The project's own checks then ran on the same layout with
sign-off's parasitics (``make checks`` with the final DEF, SPEF and netlist).
The routed layout is shown below.

.. image:: route_layout.png

2 Sign-off command
==================

The verdict was ``SIGNOFF PASS zurna_dbe: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Lines from the report::

    PASS  slack        75 of 75 items passed
    PASS  clocks       27 of 27 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  crossings    17 of 17 items passed
    figures: setup_slack_ns=0.026059 hold_slack_ns=0.008365 power_mw=141.41
             die_area_um2=26708 synth_cells=49827 wire_length_um=3.9973e+05

Among its notes: the SRAM timing views are typical only, so paths that touch
them are estimates; the DRC deck ran on 58 of the die's 288 windows; ASAP7
has no LVS deck, so metal and vias were traced to the cells' pins; 380 of
32,339 compare points of the RTL check rest on 20,000 random cycles (the
half-band's partial sums).

3 Own checks
============

Four of the six checks pass and two miss, so the design is not signed off.

==========  ======  ===============================================================
Check       Result  Figure
==========  ======  ===============================================================
insertion   PASS    clk_a 308.8 ps, clk_b 311.3 ps latest (350); match 2.5 ps (25); clk_tx 215.6 ps
skew        FAIL    worst 59.3 ps measured (80), but 5,540 gated flops unmeasured in scan_shift
slvt        PASS    6.0% of cells (25%)
scan        PASS    16 chains, every bit back after exactly the chain length
xstate      PASS    no output unknown after the resets, 17,185 samples
switch      FAIL    shortest mux pulse 469.196 ps (470), distortion up to 1.39 ps at SS (0.5)
==========  ======  ===============================================================

The skew miss is the check's own: the timer gives an ICG whose test enable is
held at 1 no rising clock arc, so the gated flops have no clk_scan arrival
in scan shift, and the check fails rather than skip them. The switch miss is
DR-01: the two NAND stages of the clock mux see different loads and input
slews, so the high phase of clk_a loses up to 1.4 ps. Both stand in
``signoff/pending``.

4 Clean checkout
================

One ``make signoff`` from a clean clone of the committed repository then
rebuilt the layout to its GDS and ran every check, in 32 minutes. It ended
``SIGNOFF PASS zurna_dbe: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults`` (lock is not applicable in a clone with no locked
copy beside it), and ``checks: 4 passed, 2 failed``, with the same figures as
above (shortest mux pulse 469.196 ps, 5,540 gated flops unmeasured by the
skew check), so ``make signoff`` exits with an error.
