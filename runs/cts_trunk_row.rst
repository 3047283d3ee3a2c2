..
   ------------------------------------------------------------------
   cts_trunk_row.rst   Core trunk moved to the gate row
   ------------------------------------------------------------------

================================
Core clock trunk on the gate row
================================

1 Run
=====

The clock tree stage (``flow/cts.tcl``) was first run from the placement of
the three-tap netlist (49,843 cells), then taken through global and detailed
routing. Insertion is the latest rising arrival at a core flop from the clk_a
or clk_b pin at SS with late derates, as the trial measured it. Placement
figures use the timer's estimate of the wires, routed figures the extraction
rules of the kit.

2 Cause
=======

The clock tree trial reached the channel gates at 220 ps against the
specification's 165 ps. Its latest launch path shows where the time went::

    64.77  u_clock_mux.u_nand_out/Y
    87.78  clk_trunk_root/Y         (mux to the trunk row, 29 um north)
   134.03  clk_trunk_repeater/Y
   169.90  clk_trunk_centre/Y
   203.48  clk_trunk_west/Y
   249.11  u_gate0.u_icg/GCLK       (gate at the column centre, 30 um south)

The gates stand on the macros' middle row, while the trial's trunk ran on a
row above the quantizer and jitter stacks. Every path climbed 29 um to that
row and came down 30 um to its gate: 245 um of trunk to the far gate, where
the straight distance is 187 um. The trunk also had four buffer stages ahead
of the gate (root, repeater, centre, branch), each about 23 ps of cell delay.
The timer prices the long trunk wires of a placement at the platform's clock
wire value of 51 ohm/um, well above M6 and M7, so the placement figures
overstate the trunk.

3 Fix
=====

- The trunk keeps to the gate row. Its wires cross the stacks above M4, and
  its buffers stand just east of a quantizer and jitter stack, where the
  column's logic begins, so that centre and branches lie one column width
  apart.
- The repeater is gone. Root and centre are BUFx24 (the input load of a
  BUFx12f, twice its drive), the branches BUFx16f.
- Clock nets above the leaves route on M6 and M7 only.
- The trees below the gates are rooted on BUFx24 and built from BUFx12f to
  BUFx24.
- Each gate has a macro branch of its own (a buffer at the gate, one at each
  macro), which clocks the macros about 35 ps ahead of their flops. The
  first version fed the macros two levels above the flops, 20 ps ahead, and
  hold into the macros (50 ps) then failed at about 400 macro pins before
  repair.
- The ungated flops first arrived 13 ps ahead of the gated ones after
  routing. A second buffer on their branch stands in for the channel gate.

4 Results
=========

The figures below compare the trial with the routed layout.

======================================  ==========  ==========  ==========
Figure                                  Trial       Routed      Limit
======================================  ==========  ==========  ==========
Core insertion, clk_a, latest flop      363.0 ps    306.4 ps    350 ps
Core insertion, clk_b, latest flop      365.7 ps    308.6 ps    350 ps
Core mean, rate B against rate A        2.7 ps      2.2 ps      25 ps
Core skew                               43.7 ps     21.6 ps     80 ps
Trunk at the channel gates (SS, late)   220 ps      170 ps      165 ps
clk_tx insertion, latest flop           200.7 ps    205.6 ps    350 ps
clk_scan skew in scan shift             not built   21.6 ps     80 ps
======================================  ==========  ==========  ==========

The trunk figure is sign-off's (the branch buffer's output at 167.8 ps, the
mux output at 57.3 ps), 5 ps over its stage budget, which the leaf trees make
up. The same tree read 349.0 ps at placement and 334.1 ps on global routes, so
the placement estimate is about 40 ps pessimistic for this trunk. Before the
ungated branch got its second buffer, the routed insertion was 299.1 ps with
26.8 ps of skew, the ungated flops being the earliest.

5 Not checked
=============

Insertion and skew in the table are the flow's own measure on its own
extraction. The project's insertion and skew scripts on sign-off's
parasitics were not run.
