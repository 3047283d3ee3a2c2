..
   ------------------------------------------------------------------
   hold_plan.rst   Hold repair on routed wires, gated flops in scan shift
   ------------------------------------------------------------------

==========================================
Hold plan and gated flops in scan shift
==========================================

1 Run
=====

The layout of the current netlist (50,516 cells from synthesis) was built
with ``make layout`` from the floorplan to the GDS, once with the flow as it
stood (before) and once with the changes below (run R14). Both were timed by
``signoff run signoff/zurna_dbe.toml --only slack,clocks,electrical``, and R14
by ``make checks`` on its final DEF, SPEF and netlist. The hold buffers of
both layouts were counted by ``scripts/hold_buffers.tcl`` (the worst path
through each buffer chain, every mode at SS and FF, on the flow's SPEF) and
summed by ``scripts/hold_summary.py``. The layout took 14 minutes on 8
threads.

2 Causes
========

The scan shift SDC held test_mode at its pin, so every channel gate's SE pin
was held at 1 and the timer passed no rising edge through the gates. The
5,540 gated flops were untimed in scan shift in the flow, in the skew check
and in sign-off's reference-register choice. The SDC now holds test_mode's
loads and leaves the SE pins free (specification, section 2.2). The skew
check then measured all 10,011 registers in every mode.

The layout before carried 10,804 hold buffers (8,241 BUFx2 and 2,563 BUFx4,
862 um2), nearly all inserted after the tree on placement estimates. Counted
by the worst path through each chain on the routed layout::

    data/register    clk_scan  clk_scan      3468
    logic/register   clk_scan  clk_scan      1852
    scan_in/register clk_a     clk_a         1386
    data/port        clk_tx    clk_tx        1218
    data/port        clk_scan  clk_scan      1084
    macro/register   clk_a     clk_a           40

Most chains ended with far more slack than the 15 ps margin: 2,637 buffers
on flop D pins from registers sat in chains with 30 to 40 ps left, and 1,776
more with 50 ps or more. The placement estimate had put the core tree 77 ps
(SS) later than the routed wires did, so repair after the tree delayed paths
between the configuration and core trees, and the scan hops between leaf
buffers, for skews that the routed trees did not have. Only 40 buffers sat
on macro inputs, so the macros' early clock already served them. The flow's
final hold read 12.0 ps at FF against sign-off's 12.1 ps on register paths,
and up to 8 ps better than sign-off's on port paths, because the port budgets
had been found before the extracted wires were read.

3 Fixes
=======

- Placement times every mode at SS and FF and buffers the ports, so that its
  repair sees rate-B ports and scan shift. Placement hold at FF read -14.3 ps
  with ideal clocks and is left to the later stages.
- No hold repair after the tree. Hold is repaired on global routes, after the
  clk_scan feeds are balanced there, with a 5 ps margin, and again on
  extracted wires after detailed routing with 2 ps, where only the new buffers
  move and their nets are routed again.
- The port budgets are found again once the extracted wires are read.
- Hold repair may use the HB delay cells.
- Clock wires are estimated as M6, on which they are routed.

4 Results
=========

The slacks below are sign-off's. The counts, area and utilization are the
flow's, and the clock figures the project checks' (before: the flow's report).

==========================================  ============  ============
Figure                                      Before        R14
==========================================  ============  ============
Hold buffers                                10,804        4,718
Hold buffer area (um2)                      862.4         379.1
Hold buffers on flop D pins                 6,121         3,864
Hold buffers on scan inputs (SI)            1,990         104
Hold buffers on macro inputs                40            263
Hold buffers on inner pins, output ports    2,653         487
Utilization after the tree                  60%           57%
Utilization, final                          61%           59%
Placed cells (sign-off)                     66,043        59,869
Cell area, macros aside (um2, sign-off)     9,287.4       8,784.4
Power on the workload (mW, sign-off)        141.3         140.0
Setup slack, worst (rate A, SS)             +18.0 ps      +22.3 ps
Hold slack, worst (rate A and B, FF)        +12.1 ps      +6.95 ps
Hold slack, scan shift FF                   +12.1 ps      +7.9 ps
Hold slack, scan shift SS                   +23.4 ps      +25.9 ps
Core insertion, clk_a / clk_b latest        321.1 ps      322.4 / 323.5 ps
Rate match, mean                            4.2 ps        1.2 ps
Skew, worst domain (skew check)             fails         66.9 ps
Router violations                           0             0
==========================================  ============  ============

The skew check gave on R14 (SS, late derates, the flow's SPEF)::

    rate_a      clk_a     tree      7391    255.5    322.4     66.9
    rate_a      clk_cfg   tree      2078    171.9    177.5      5.6
    rate_a      clk_tx    tree       516    197.7    203.7      6.1
    rate_b      clk_b     tree      7391    256.7    323.5     66.9
    scan_shift  clk_scan  tree      9985    318.9    385.8     66.9
    skew PASS: worst 66.9 ps (rate_a clk_a tree), limit 80 ps, 13 domains, 10011 registers in each mode

On global routes 1,379 endpoints missed hold and took 4,413 buffers. On the
extracted wires no endpoint missed, but the repair padded 288 that met with
little slack (249 buffers), which a margin just under 0 would leave out. The
flow's final hold (8.0 ps at FF) was within 1.1 ps of sign-off's. All six
project checks passed on R14.

Of the buffers left, 3,548 serve paths that bind in scan shift at FF. The
configuration tree arrives about 46 ps ahead of the ungated core flops at FF
(210.5 against 256.3 ps) while the feeds are balanced to the core mean at SS,
and the tap and delay snapshots into each channel's control pay it. Balancing
the configuration feed to the ungated flops would halve that gap within the
skew limit. The first feed balance on global routes also measures the nets it
has just changed without routes, and left the configuration tree 44 ps early
there, so many of those chains kept 50 ps or more after routing. The input
ports (1,025 buffers) pay the lack of common-path credit between a port's
reference register and its capturing flop.

A whole ``signoff run signoff/zurna_dbe.toml --out build/so_final`` on R14
passed 27 checks and failed ``record`` alone, on the cell area (8,784 against
9,160 um2), the wire length (386,453 against 399,731 um) and the exception
count (31 against 30, since test_mode's loads are held by two case analyses).
``runs/signoff.csv`` now holds this run's figures. ``make checks`` passed all
six checks on R14 and ``make checks-bad`` saw every check fail on its bad
input.

5 Not run
=========

The scan chains were not reordered after the tree. The whole sign-off was
not repeated after ``runs/signoff.csv`` was updated. The configuration feed
balance and a second balance pass on global routes were found but not run.
