..
   ------------------------------------------------------------------
   grade_skew_eco.rst   Scan clock skew on the speed grade layout
   ------------------------------------------------------------------

=========================================
Scan clock skew on the speed grade layout
=========================================

1 Cause
=======

The skew check failed on the speed grade's first layout after its hold ECO
(run record "Speed grade layout, first attempt"), with 80.8 ps against 80 ps
in scan shift and scan capture. The arrival tables of the check, sorted by
tree, are given below (clk_scan at SS with late derates, one corner loaded,
8_finish.spef, in ps).

============================  ==================  ==================
Tree in scan shift            Release 1.3         First attempt
============================  ==================  ==================
core, earliest (SRAM clock)   312.8               311.8
core, latest flop             373.5               373.2
transmit                      363.4 to 370.0      369.6 to 376.8
configuration                 373.3 to 381.5      386.2 to 392.6
skew                          68.7                80.8
============================  ==================  ==================

The latest pin is a configuration tree flop (the register port's snapshot
of channel 1) and the earliest is the clock pin of channel 3's output delay
SRAM. The record of the first attempt put the miss on the transmit tree,
which was wrong: that tree ends 15.8 ps before the configuration tree.

The flow balances the configuration tree's clk_scan feed against the mean
of the ungated core flops, late at SS by as much as it is early at FF, with
every corner loaded in one session. Its own skew figure counts flops only.
On this layout the flow read the configuration tree's latest flop at
385.9 ps and the clk_scan skew at 41.1 ps (``finish_clocks.rpt``), where
the check, timing one corner alone and counting the SRAM clock pins, reads
392.6 ps and 80.8 ps. The route stage's last trim left the configuration
chain at ten buffers, 7.9 ps late on its own measure and under half a
buffer (20.1 ps), so nothing came off (``route_scan_trim.rpt``).

2 Fix
=====

The hold ECO stage (``flow/eco.tcl``) now times clk_scan in scan shift at
every register and macro clock pin, at SS with one corner loaded, in a
session of its own (``flow/skew_single.tcl``), before it looks for hold
ends. Where a tree's latest pin lies more than 76 ps after the earliest pin
outside it, the far-end buffers of its test mux's delay chain take their
SLVT twin, one at a time, until it does not. The twin has the same
footprint and pins, so no wire changes.

The first version of the stage removed buffers down to a 70 ps target. It
took one buffer off the configuration chain, and the skew fell to 64.9 ps,
but the tree moved about 9 ps earlier at FF. The single-corner hold pass
then found 446 endpoints under 1 ps in scan shift and scan capture at FF,
nearly all on the snapshot paths from the register port into the channel
controls (``tap_prog`` and the delay registers), worst -7.27 ps. With 1,877
hold cells already, that would have broken the limit of 2,037, so the
version was not kept. Timed alone on the routed layout before the ECO,
those paths had 1 to 8 ps of hold at FF (1 endpoint under 2 ps, 33 under
4 ps, 310 under 8 ps).

The stage's report (``eco_scan_skew.rpt``) on the speed grade layout:

===============  ===================  ===================
Tree (ps)        Before the trim      After the trim
===============  ===================  ===================
core             311.8 to 373.2       311.8 to 373.2
transmit         369.6 to 376.8       369.6 to 376.8
configuration    386.2 to 392.6       381.1 to 387.5
skew             80.8                 75.7
===============  ===================  ===================

One of the configuration chain's ten buffers went to SLVT, 5.1 ps earlier
at SS and 2.0 ps at FF. The hold pass that follows placed 23 delay cells, as
the stage did before the trim. Only ``7_eco`` and ``8_finish`` ran again.

3 Trial sign-off
================

The sign-off command ran once on the trial build in the working tree, after
``make views`` and with the rebuilt views committed (``signoff run
signoff/zurna_dbe.toml --out build/signoff_full``, working tree of commit
7ea2779, on six cores beside the release build). Its verdict::

   SIGNOFF FAIL zurna_dbe (not signed off): 29 passed; failed: record;
   not applicable: frozen, antenna, levels, faults
   figures: ... cell_area_um2=8498.5 ... power_mw=140.74 period_ns=0.94118 setup_slack_ns=0.031256
            hold_slack_ns=0.001034 timed_endpoints=1.1626e+05 exceptions=56 excepted_endpoints=8422

Setup is as before the trim (rate_a_fast +31.3 ps and rate_a +82.0 ps at
SS). Hold fell from +1.2 ps to +1.0 ps, in scan shift and scan capture at
FF, where the configuration tree now arrives 2.0 ps earlier; the
functional modes keep +2.2 ps. The netlist simulation passed all 24 runs,
the three random starts included, and the record check failed only on the
figures that the fifth mode moves. ``make hold-cells`` counts 1,877 hold
cells (1,852 delay cells and 25 buffers), as before the trim.

4 Own checks
============

``make checks`` on the trial build (final DEF, SPEF and netlist) passed all
six::

   insertion PASS: clk_a 317.3/303.3 ps, clk_a at rate_a_fast 317.3/303.3 ps, clk_b 317.6/303.6 ps (latest/mean, limit 350), match 0.3 ps (limit 25), clk_tx 278.7 ps (limit 350)
   skew PASS: worst 75.7 ps (scan_shift clk_scan tree), limit 80 ps, 21 domains, 10015 registers in each mode
   slvt PASS: SLVT 7849 of 56547 cells, 13.9% (limit 25%)
   scan PASS: 16 chains, 758 shift cycles
   xstate PASS: 17185 samples of every output, none unknown (RTL in four states)
   switch PASS: rate_a, ... shortest pulse 470.3310 ps (limit 470), clk_a duty-cycle distortion up to 0.2570 ps at TT_max (budget 0.5, within); 2010 timing-check violations, all on the synchronizer stages
   switch PASS: rate_a_fast, ... shortest pulse 444.1870 ps (limit 444), clk_a duty-cycle distortion up to 0.2570 ps at TT_max (budget 0.35, within); 2192 timing-check violations, all on the synchronizer stages

``make checks-bad`` passed with the new base-grade distortion case (a
run 0.01 ps over 0.5 ps fails for that reason).

5 Not done
==========

The flow's own clk_scan skew figure (``report_clock_trees``) still leaves
out the SRAM clock pins, and the feed balance before the ECO is unchanged,
because changing them would rerun the layout from the tree. No other
target of the trim was tried.
