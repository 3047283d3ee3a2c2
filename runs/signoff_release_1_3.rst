..
   ------------------------------------------------------------------
   signoff_release_1_3.rst   Whole sign-off of release 1.3
   ------------------------------------------------------------------

======================
Release 1.3 sign-off
======================

1 Run
=====

Release 1.3 was built from commit 2c0bcdf in a clean clone, on an empty
build folder, by one ``make signoff`` held to nine cores (``taskset -c
0-8``), with the thread counts fixed in ``tools/``. It ran from 05:41 to
08:07 (2 h 26 min). ``signoff run signoff/zurna_dbe.toml --release`` started on the same
build once the views were written, beside the sign-off checks of ``make
signoff``, on six other cores (``taskset -c 9-14``), from a checkout where
the specification's locked limits could be compared. Later commits change
only records and documents.

The RTL, the constraints and the layout scripts are those of release 1.2.
The content hashes of every layout stage's inputs equal those of the
rebuild of release 1.2 (run record "Release 1.2 rebuilt in one pass"),
apart from the GDS merge, which no longer writes time stamps. The final DEF
and netlist are release 1.2's byte for byte, and the GDS equals release
1.2's with its time stamps cleared. The views gained the models of
``scan_shift`` and ``scan_capture``, and the testbench the tests of run
record "Testbench gaps of release 1.2".

2 Sign-off command
==================

The verdict of ``make signoff`` was ``SIGNOFF PASS zurna_dbe: 30 passed; not
applicable: frozen, antenna, levels, faults``. The lock and record checks
ran, since the checkout could reach the locked limits. Lines from the
report::

    PASS  rebuilt      9 of 9 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        96 of 96 items passed
    PASS  sdc          42 of 42 items passed
    PASS  record       17 of 17 items passed
    figures: bench_cycles_per_sample=2 bench_latency_cycles=20 synth_cells=49837
             die_area_um2=26708 core_area_um2=24749 cell_area_um2=8498.6
             wire_length_um=3.8727e+05 power_mw=140.19 period_ns=0.94118
             setup_slack_ns=0.024655 hold_slack_ns=0.002175 timed_endpoints=94999
             exceptions=53 excepted_endpoints=5636 max_delays_ns=18.275

The rebuilt check compared the LEF and the eight committed Liberty models
with the ones just written. The recorded mutant draw scored 30 of 30 and 19
of 20 (survivor 101, argued), and coverage stayed at 100% of lines and
branches.

The figures were compared with the record and with the rebuild of release
1.2 by ``scripts/compare_release.py``, as ``make release-compare`` runs it
with that build as ``COMPARE_BUILD``. It gave ``compare PASS: 15 recorded
rows, 138 report figures, 2 files equal`` (the final DEF, and the GDS with
its time stamps cleared). No figure moved, so ``runs/signoff.csv`` was not
renewed.

3 Equivalence and own checks
============================

The routed netlist was proved equal to the RTL with scan_en held at 0
(``Verdict: EQUIVALENT (exit 0)``). The six own checks passed (``checks: 6
passed, 0 failed``), and every line of their output equals that of the
rebuild of release 1.2::

    insertion PASS: clk_a 317.9/304.2 ps, clk_b 318.2/304.6 ps (latest/mean, limit 350), match 0.3 ps (limit 25), clk_tx 227.2 ps (limit 350)
    skew PASS: worst 68.7 ps (scan_shift clk_scan tree), limit 80 ps, 13 domains, 10015 registers in each mode
    slvt PASS: SLVT 3262 of 56422 cells, 5.8% (limit 25%)
    scan PASS: 16 chains, 758 shift cycles (build/layout/final.v, chains of build/layout/reports/scan_chains.rpt)
    xstate PASS: 17185 samples of every output, none unknown (RTL in four states)
    switch PASS: 6 runs of 456 or more switch requests ..., shortest pulse 470.3050 ps (limit 470), clk_a duty-cycle distortion up to 0.2830 ps at TT_max (budget 0.5, within); ...; 2309 timing-check violations, all on the synchronizer stages

The 2,309 violations of the switch run are sorted in run record "Timing
checks of the 200-switch simulation", section 6.

4 Release run
=============

The release run gave ``SIGNOFF PASS zurna_dbe: 30 passed; not applicable:
frozen, antenna, levels, faults`` in 68 minutes (its longest check, sdc,
4,080 s), with ``PASS  lock  2 of 2 items`` and ``PASS  record  17 of 17
items`` among the passes. Its 138 report figures equal those of the ``make
signoff`` run (``compare PASS: 15 recorded rows, 138 report figures``). It
ran beside the equivalence proof and the own checks of ``make signoff``, not
after them.

5 Not run or left open
======================

The DRC draws and the mutant draws with seeds were not repeated on this
build: the layout is release 1.2's, whose DRC draws (seeds 5 and 6) passed,
and the draws on the final testbench are in run record "Testbench gaps of
release 1.2", section 7. The gaps and the open survivor listed there remain.
The SRAM views are typical only, and the hold margin stays +2.2 ps.
