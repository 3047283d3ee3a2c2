..
   ------------------------------------------------------------------
   crossing_bounds.rst   Crossing bounds from their launching registers
   ------------------------------------------------------------------

==========================================
Crossing exceptions by launching register
==========================================

1 Run
=====

The timing-constraint checks of sign-off ran twice on one routed layout of
the committed design (commit b0dbb4e, built by ``make signoff`` from a clean
clone), once with the constraints before the change and once after, with
``signoff run signoff/zurna_dbe.toml -D layout=LAYOUT --only
sdc,constrained,exceptions -j 1``. The two runs took 64 and 67 minutes, side
by side on one core each. The endpoint counts below are sign-off's own, from
its record of the constraints as read at SS. A timing session of the
project's own, on the routed layout of run record "First whole sign-off of
the routed GDS", listed the start and end register of every path between two
clocks in each mode. A second one, on the layout of this run, counted the
timing endpoints that each case analysis holds constant, by lifting it alone
and counting again.

2 Cause
=======

Each crossing exception named two clocks, so it matched every path between
them, and its reason listed only some of the crossings that it covered. In
rate A the bound from clk_cfg to clk_a matched 754 endpoints, which the
listing sorts as below.

=====================================================  =========  ===================================
Launching registers                                    Endpoints  In the reason
=====================================================  =========  ===================================
rate request (CONTROL.rate)                            1          yes
channel enable bits                                    4          yes
slip toggle                                            1          yes
configuration snapshot, load flag and generation       740        yes
configuration handshake requests                       4          no
tap read-back handshake acknowledges                   4          no
=====================================================  =========  ===================================

The bound from clk_a to clk_cfg matched 594 endpoints in rate A, among them
the STATUS core-in-reset bit and the four read-back requests, which its
reason left out, and the bound from clk_b to clk_a, given for the mux token,
also took the drain flag of branch B. Every endpoint was a synchronizer's
first stage or held data behind one, so no path was wrongly bounded. But a
path from any other register between the same two clocks would have been
bounded at one period as well, and passed unseen.

3 Fix
=====

Every crossing of the specification's table now has its own maximum delay
and false path for hold, from the registers that launch it to the
destination clock. A path between two clocks that starts anywhere else is
timed against the nearest edges of the two clocks, tens of picoseconds
apart, and fails. The drain flag of the branch that runs the core and the
crossings between the register port and the core are left out of the modes
in which both ends share one clock, as before. The reset pins and the chain
ends were already bounded port by port and did not change.

4 Results
=========

The clock-wide bounds and the ones that replace them are listed below, with
the endpoints that each matches in rate_a, rate_b and scan_shift. Every
bound comes with a false path for hold on the same endpoints.

=====================================  ===========  ==============================================  ============
Before, from and to                    Endpoints    After, launching registers                      Endpoints
=====================================  ===========  ==============================================  ============
clk_cfg to clk_a                       754, 1, 1    rate request to clk_a                           1, 1, 1
clk_cfg to clk_b                       1, 754, 1    rate request to clk_b                           1, 1, 1
clk_b to clk_a                         2, 1, 1      token of branch B to clk_a                      1, 1, 1
clk_a to clk_b                         1, 2, 1      token of branch A to clk_b                      1, 1, 1
\                                                   drain flag of branch A to the core clock        \-, 1, 1
\                                                   drain flag of branch B to the core clock        1, \-, 1
\                                                   channel enable bits to the core clock           4, 4, \-
\                                                   slip toggle to the core clock                   1, 1, \-
\                                                   configuration requests to the core clock        4, 4, \-
\                                                   configuration snapshots to the core clock       740, 740, \-
\                                                   read-back acknowledges to the core clock        4, 4, \-
clk_a to the register clock            594, 1, 2    rate bit of branch A to the register clock      1, 1, 1
clk_b to the register clock            1, 594, 2    rate bit of branch B to the register clock      1, 1, 1
\                                                   core-in-reset bit to the register clock         1, 1, \-
\                                                   configuration acknowledges to the register      4, 4, \-
                                                    clock
\                                                   read-back requests to the register clock        4, 4, \-
\                                                   adapted-tap copies to the register clock        584, 584, \-
=====================================  ===========  ==============================================  ============

Sign-off's totals before and after are listed below.

============================  ==========  ==========
Figure                        Before      After
============================  ==========  ==========
Exceptions                    30          52
Excepted endpoints            5,604       5,604
Timed endpoints               63,754      63,754
sdc, constrained, exceptions  P, P, P     P, P, P
============================  ==========  ==========

The excepted endpoints are the same, since each clock pair's crossings are
now split over exceptions of their own. The setup and hold slack of every
endpoint, in every mode at SS and FF, was the same in the timing sessions of
the two runs. The case analysis, which did not change, holds the endpoints
below.

==============================  ======  ======  ==========
Case analysis                   rate_a  rate_b  scan_shift
==============================  ======  ======  ==========
test_mode                       4       4       5
scan_en                         9,951   9,951   9,951
enable input of a mux branch    0       0       \-
==============================  ======  ======  ==========

The four are the channel gates' test enables, and in scan shift the fifth is
the first stage of the register side's core-reset synchronizer. The 9,951
are the endpoints that the case analysis on scan_en held in this run. The
layouts of release 1.4 and of its ECO have 9,955 scan flops, each with its
scan enable on scan_en (the chain lengths of the layout's scan report). A mux
branch enable stops a clock and holds no data pin.

5 Other effects, not run
========================

Synthesis reads the rate A constraints. In both syntheses the paths from
clk_cfg into clk_a were held to the same bound, but the netlist changed:
49,839 cells against 50,532, with the synthesis estimate of the worst path
at -117.3 ps against -60.8 ps. The layout stages ran with the new
constraints only up to placement (``make place LAYOUT_THREADS=2``, 41 s),
which found every named register. The scan-swap stage warns 20 times that a
bound is dropped, once for each bound whose named flops it replaces, for
example the hold false path from ``u_regs.u_register_file.rate_select`` into
clk_a. That stage times nothing after the swap, and the stages after it read
the constraints again on the new flops without a warning. The clock trees
and routing were not run with the new constraints, and no slack check of
sign-off ran with them apart from the timing sessions above. The runs' table
of figures still holds 30 exceptions, so the record check of the next whole
sign-off will differ until that run is recorded.
