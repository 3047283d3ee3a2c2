..
   ------------------------------------------------------------------
   signoff_release_1_6.rst   Whole sign-off of release 1.6
   ------------------------------------------------------------------

======================
Release 1.6 sign-off
======================

1 Run
=====

Release 1.6 is release 1.5's functional ECO on release 1.4's routed layout,
extended by the tx_out_valid mask (run record "Transmit valid in reset").
Its record comes from the working build's ``make signoff
SIGNOFF_FLAGS="--record -j 7"`` at commit 81db8af, committed as 9308db4,
which changes ``runs/signoff.csv`` alone.

The release build ran in a clean clone of 81db8af on an empty build folder,
with the thread counts fixed in ``tools/``:

* ``make eco-source eco-layout eco-views`` on cores 0 to 7, from 07:37 to
  09:27, beside the working build's sign-off on cores 8 to 14. It
  synthesized release 1.4's RTL, rebuilt its layout and GDS merge,
  synthesized the patched RTL and built the ECO stages, their GDS merge and
  the ECO's views with their checks. Release 1.4's final DEF, the
  synthesized ECO netlist, the ECO's final DEF and netlist, the LEF and the
  ten Liberty models are byte-equal to the working build's, and the views to
  the committed ones.
* The clone was then brought to 9308db4 by a fast-forward that changed
  ``runs/signoff.csv`` alone, and ``make signoff SIGNOFF_FLAGS="--release -j
  10"`` ran on cores 0 to 11 from 09:59. It rebuilt nothing (``views: 25
  views in build/eco/views, 22 checks passed``, then the sign-off command),
  and ran the sign-off command, the equivalence proof of the routed ECO
  netlist and the project's own checks.
  The sign-off command ran from 09:59 to 10:59, the equivalence proof to
  11:00 and the own checks to 11:35, with exit 0.

Two earlier attempts were stopped. The first clone, of 224c420, was
stopped during synthesis when the comment on the mask in
``flow/eco_patch.tcl`` was found to misplace the register's wire, and was
cloned again at 81db8af, whose patch script differs in that comment only.
The first ``make signoff --release`` was stopped after its first checks,
because its lock check had nothing to compare and gave N/A: the clone lay
away from the locked limits. The locked limits were linked beside the clone, and
the run started again on the same build.

CI (``.ci/run`` with an empty HOME) ran on a clean clone of 9308db4, one
folder deeper so that no locked limits lie beside it, on cores 12 to 14
(section 4).

2 Sign-off command
==================

The verdict of ``make signoff`` was ``SIGNOFF PASS zurna_dbe_eco: 31
passed; not applicable: antenna, levels, faults``, in 61 minutes (09:59 to
10:59; its longest check, sdc, 3,614 s). Lines from the report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 17 s
    PASS  frozen       7 of 7 items passed, 270 s
    PASS  bench        19 of 19 items passed, 766 s
    PASS  power        7 of 7 items passed, 965 s
    PASS  gatesim      24 of 24 items passed, 1245 s
    PASS  slack        123 of 123 items passed, 1334 s
    PASS  mutants      2 of 2 items passed, 1486 s
    PASS  sdc          51 of 51 items passed, 3614 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zurna_dbe_eco: 31 passed; not applicable: antenna, levels, faults

Of the report's 162 figures, only the simulator's run time (10.40 s against
10.75 s) differs from the working build's ``--record`` run, so the figures
and the worst slacks by mode and corner are those of run record "Transmit
valid in reset", section 4: setup +62.4 ps at rate_a SS and +11.7 ps at
rate_a_fast SS, hold +0.9 ps in the scan modes at FF, power 141.74 mW on the
workload, drop 2.56% on the worst rail, 8,501.1 um2 of cells without macros,
56,571 cells placed, 58 exceptions over 8,437 endpoints. The goals give 30
cells added, 6 removed, 0 moved and 80 nets rerouted, each at its target.
Mutants: 30 of 30 caught and 19 of 20 control mutants, survivor 101 as
before. ``make grade-power`` on the report gives the speed grade's upper
bound, 149.9 mW and 17.0 mV (2.70%).

3 Equivalence and own checks
============================

The routed ECO netlist was proved equal to the patched RTL with scan_en
held at 0 (``Verdict: EQUIVALENT (exit 0)``).

The own checks all passed in the same ``make signoff``, with their figures
equal to the working build's (run record "Transmit valid in reset",
section 4)::

    checks: 7 passed, 0 failed
    insertion PASS: clk_a 317.5/303.4 ps, clk_a at rate_a_fast 317.5/303.4 ps, clk_b 317.8/303.7 ps (latest/mean, limit 350), match 0.3 ps (limit 25), clk_tx 281.4 ps (limit 350)
    skew PASS: worst 75.7 ps (scan_shift clk_scan tree), limit 80 ps, 21 domains, 10015 registers in each mode
    slvt PASS: SLVT 7849 of 56571 cells, 13.9% (limit 25%)
    scan PASS: 16 chains, 758 shift cycles (build/eco/layout/final.v, chains of build/layout/reports/scan_chains.rpt)
    xstate PASS: 17185 samples of every output, none unknown (build/eco/layout/final.v in four states)
    switch PASS: rate_a, 6 runs ..., shortest pulse 470.3310 ps (limit 470), clk_a duty-cycle distortion up to 0.2570 ps at TT_max (budget 0.5, within); 1918 timing-check violations, all on the synchronizer stages
    switch PASS: rate_a_fast, 6 runs ..., shortest pulse 444.1870 ps (limit 444), clk_a duty-cycle distortion up to 0.2570 ps at TT_max (budget 0.35, within); 2081 timing-check violations, all on the synchronizer stages
    xstate PASS: 17185 samples of every output, none unknown (build/eco/synth/zurna_dbe.v in four states)
    reset order PASS: every lag below 444.4 ps in 6 reports

4 CI
====

CI (``.ci/run``, empty HOME) on a clean clone of 9308db4, on cores 12 to
14 beside the release run, passed in 40 minutes (``7 passed, 0 failed``).
Its lock checks gave N/A, because no locked limits lay beside that clone.
CI on a clean clone of the declaring commit cf2b555, on cores 0 to 14 with
nothing else running, passed in 14 minutes (``7 passed, 0 failed``).

5 Not run or left open
======================

* The DRC draws and mutant draws with other seeds were not repeated on this
  build.
* The hold cells were not counted again: the ECO adds none, and the start
  DEF is release 1.4's, whose count is 1,877.
* The own checks were not repeated for release 1.4's layout: release 1.6
  replaces it.
* The points that the README lists as open under release 1.6 remain.
