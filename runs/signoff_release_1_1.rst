..
   ------------------------------------------------------------------
   signoff_release_1_1.rst   Whole sign-off of release 1.1
   ------------------------------------------------------------------

======================
Release 1.1 sign-off
======================

1 Run
=====

A clean checkout of commit f6a77ae ran ``make signoff SIGNOFF_FLAGS=--record``
in 48 minutes on 8 cores: synthesis, the layout to the GDS, the hand-off
views with their checks, every check of the sign-off command, the
equivalence proof of the routed netlist, and the project's own checks. The
RTL and the flow are those of release 1.0. The commit adds the testbench
runs odelay_events and reset_release, checks in the resets and gating runs,
and the changed switch testbench and judge (run records "Mutant draws and
DRC draws after release 1.0" and "Timing checks of the 200-switch
simulation"). The final DEF was byte for byte that of release 1.0's clean
build of commit 638e4cf, and ``--record`` left ``runs/signoff.csv``
unchanged, so no figure moved.

2 Sign-off command
==================

The verdict was ``SIGNOFF PASS zurna_dbe: 28 passed; not applicable: lock,
frozen, antenna, levels, faults, record``. Lines from the report::

    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        75 of 75 items passed
    PASS  drc          3 of 3 items passed
    figures: bench_cycles_per_sample=2 bench_latency_cycles=20 synth_cells=49837
             die_area_um2=26708 cell_area_um2=8687.6 power_mw=140.77
             setup_slack_ns=0.032748 hold_slack_ns=0.008664 timed_endpoints=63782
             exceptions=53 excepted_endpoints=5604

The bench ran its twelve runs, and gatesim ran each of them on the
synthesized and routed netlists from three random start states and from
all ones. Coverage stayed at 100% of 466 lines and 168 branches. The
recorded mutant draw caught 30 of 30 and 19 of 20, with mutant 101 the
survivor, as at release 1.0. The layout figures are those of the run record
"Release sign-off": setup +32.7 ps, hold +8.7 ps, IR drop 14.7 mV on VDD and
16.0 mV on VSS, 140.8 mW in the workload.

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
switch      PASS    shortest mux pulse 470.361 ps (470), clk_a distortion 0.227 ps (0.5),
                    937 timing-check violations, all on the listed synchronizer stages
==========  ======  ===============================================================

``make checks-bad`` then ran on the same build in 5 minutes and ended with
``checks-bad: every check failed on its bad input``. The switch judge failed
on each of its new bad inputs, a violation on ``u_west.q_capture[0]``
(``2 timing-check violations, 1 outside the synchronizer stages``), a
violation line cut short and a log without its count, and passed the same
log with its violation on a listed stage.

4 Release run
=============

``signoff run signoff/zurna_dbe.toml --release --out build/signoff_release``
then ran on the same build in 21 minutes, with ``runs/signoff.csv``
unchanged and an empty ``signoff/pending``. Its verdict::

    PASS  rebuilt      5 of 5 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS zurna_dbe: 29 passed; not applicable: lock, frozen, antenna, levels, faults

5 Not checked
=============

Eight survivors of the new mutant draws (seeds 23 and 29) were not
analysed. The switch run applies no reset assertion within 0.5 ns before an
edge of a domain that it clears, and does not model what a metastable first
stage passes on. The DRC deck ran on 58 of the die's 288 windows in this
run, and on three more draws of 58 before it. Scan capture is not a
signed-off mode. The Liberty models leave the reset and scan ports
unconstrained, because the model writer drops set_max_delay bounds.
