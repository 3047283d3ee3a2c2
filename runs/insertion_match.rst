..
   ------------------------------------------------------------------
   insertion_match.rst   Insertion by stage and rate match, final layout
   ------------------------------------------------------------------

================================================
Insertion and rate match on the final layout
================================================

1 Run
=====

The routed layout of commit 638e4cf was timed at SS (0.63 V, 100 C) with
its extracted parasitics and the late derates of each mode's constraints,
once in rate A and once in rate B. ``make insertion-stages`` gave the rising
arrival at each stage of the core tree (``scripts/insertion_stages.tcl``),
and ``make check-insertion`` the arrivals at every register
(``scripts/check_insertion.py``). The enable arcs of the mux's branch gates
are cut in the stage report, since the enables change only while their
clock is low.

2 Core tree by stage
====================

The stages of rate A are compared below with the budget of section 13.2 of
the specification. The gate and leaf rows give the range over the four
channels.

======================================  ===========  =============  ===========
Stage                                   Budget (ps)  Rate A (ps)    Rate B (ps)
======================================  ===========  =============  ===========
clk_a or clk_b pin to the mux input     10           6.0            6.0
mux, NANDs and output buffer            70           64.1           64.3
root buffer and trunk to the centre     80           73.3           73.3
trunk branch to the channel gate        35           29.1 to 31.4   29.1 to 31.4
channel clock gate                      35           23.8 to 27.8   23.8 to 27.8
leaf tree under the gate                110          95.2 to 104.8  95.2 to 104.8
latest gated register                   340          305.6          305.9
======================================  ===========  =============  ===========

Every stage lies within its share. The mux stage holds ``u_buf_out`` and
the weak branch gates that balance the clk_a duty cycle ("Clock mux duty
cycle at the tree root"), and its share was raised to 70 ps from the pin and
gate stages'. The latest gated register stays 34 ps inside the 340 ps
total. The latest core register is an ungated one at 317.7 ps, since the
ungated branch is balanced to the gated leaves with the gate's delay added.

3 Every register
================

The check's figures over every register of each clock are given below.

=========  =======  ===========  ===========  ==========
Clock      Flops    Mean (ps)    Latest (ps)  Limit (ps)
=========  =======  ===========  ===========  ==========
clk_a      7,379    299.9        317.7        350
clk_b      7,379    300.1        317.9        350
clk_tx     516      220.7        222.7        350
=========  =======  ===========  ===========  ==========

::

    insertion PASS: clk_a 317.7/299.9 ps, clk_b 317.9/300.1 ps (latest/mean,
    limit 350), match 0.3 ps (limit 25), clk_tx 222.7 ps (limit 350)

Rates A and B share every stage after the mux, so they differ by 0.3 ps at
the mean and 0.2 ps at the latest register, against the 25 ps limit. The
transmit tree reaches its test mux output at 63.6 ps and its latest
register at 222.7 ps. The 13 flops of each mux branch are clocked from a
buffer beside the pin, at 30 to 31 ps.

4 Not checked
=============

The stages were timed at SS only, the corner of the limit. The figures on
the macros' clock pins rest on the kit's typical-only views.
