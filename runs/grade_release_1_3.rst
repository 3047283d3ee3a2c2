..
   ------------------------------------------------------------------
   grade_release_1_3.rst   Speed grade timed on release 1.3
   ------------------------------------------------------------------

==================================================
Rate A at 1.125 GHz on the release 1.3 layout
==================================================

1 Run
=====

Before any change for the speed grade, the routed layout of release 1.3 (the
build of commit 2c0bcdf) was timed in ``rate_a_fast``: clk_a at 888.889 ps
with 26.667 ps of setup uncertainty, the port budgets of rate A, and the 5%
early and late derates of ``constraints/clocks.tcl``. Two runs read the same
layout:

* the sign-off command's slack check alone (``signoff run
  signoff/zurna_dbe.toml -D layout=... --only slack``), with its own
  extraction at SS, TT and FF;
* ``scripts/grade_paths.tcl`` in OpenROAD, on the final DEF with sign-off's
  extracted SS and FF SPEF files, which lists every endpoint under 20 ps by
  class, and ``scripts/grade_summary.py``, which totals the classes.

The classes are output ports, input ports, crossings (paths between two
clocks), the clock mux, memory paths (a macro at either end) and the core
arithmetic by unit, in that order of precedence.

2 Result
========

Both runs agree to the picosecond. Sign-off's slack check failed on setup
at SS alone::

   fail setup/rate_a_fast/SS: -0.026062 ns (at least 0), u_ch0.u_decimator.u_sinc4.u_sample[9]$_DFF_P_/QN
        to u_ch0.u_decimator.u_halfband.partial_sum[19]$_DFF_P_/D; 63 of 20879 endpoints miss, by 0.4367 ns in all
   figures: period_ns=0.94118 setup_slack_ns=-0.026062 hold_slack_ns=0.002175

The failing endpoints sort into two classes, both core arithmetic, at SS:

=========================  ========  ==========  ========  ====================
Class                      Failing   Worst (ps)  TNS (ps)  Endpoints under 20 ps
=========================  ========  ==========  ========  ====================
core ``u_decimator``       51        -26.06      -380.74   126
core ``u_estimator``       12        -12.25      -55.98    61
=========================  ========  ==========  ========  ====================

No endpoint of the other classes lies under 20 ps of setup slack: the
output ports, input ports, memory paths, crossings and the clock mux keep
more than 20 ps at the grade. Hold at FF is the base grade's (worst 2.71 ps,
on input ports), since the hold uncertainty and every hold path are
unchanged.

The worst path runs from the sinc4 output register through a chain of full
adders into the half-band's partial sum. Its launch clock arrives at 304.9
ps, the data takes 859 ps, and most of its cells are LVT full adders
(``FAx1_ASAP7_75t_L``).

3 Fixes by class
================

Only the core arithmetic of the decimator and the estimator needs a fix,
which the layout's own repair gives once it times the grade: sizing and
SLVT on those paths. The layout therefore times ``rate_a_fast`` as a fifth
mode from placement on, and repair after the tree keeps 5 ps of setup
margin. Nothing in the paths asks for a change of macro orientation, of the
tree's insertion (the output ports have room) or of the RTL, so none was
made.

4 Not checked
=============

The worst slack of each class above 20 ps was not listed. The memory paths
were timed with the macros' typical views and their 10% derate, as in
sign-off.
