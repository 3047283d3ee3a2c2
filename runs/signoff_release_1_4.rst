..
   ------------------------------------------------------------------
   signoff_release_1_4.rst   Whole sign-off of release 1.4
   ------------------------------------------------------------------

======================
Release 1.4 sign-off
======================

1 Run
=====

Release 1.4 was built from commit 7ea2779 in a clean clone, on an empty
build folder, by one ``make signoff SIGNOFF_FLAGS=--record`` started on
nine cores (``taskset -c 0-8``), with the thread counts fixed in
``tools/``. The layout and the views took until about 21:48, and the sign-off checks
ended at 23:10. Once the trial build beside it had finished, at 21:53, the
run's processes were given cores 0 to 14 (0 to 12 from 21:56 to 22:56,
while CI ran on the other two). Thread counts do not follow the cores, so
the results do not depend on this.
``signoff run signoff/zurna_dbe.toml --release`` started on the same build
once the sign-off checks of ``make signoff`` had written the new record,
beside its equivalence proof and own checks, from a checkout where the
specification's locked limits could be compared. Later commits change only
records and documents.

The RTL and the synthesized netlist are release 1.3's. The grade's clock
rows in ``constraints/clocks.tcl`` and its entries in the sign-off
configuration were read against sections 17.1 and 17.2 of the
specification before the run and agree (design review DR-32). The layout is the
speed grade's (run records "Speed grade layout, first attempt" and "Scan
clock skew on the speed grade layout"), and the same scripts had built it
once before in the working tree, as the trial build of those records.

2 Sign-off command
==================

The verdict of ``make signoff`` was ``SIGNOFF PASS zurna_dbe: 29 passed;
not applicable: frozen, antenna, levels, faults, record``. The record check
does not judge a run with ``--record``; it wrote the 15 recorded figures to
``runs/signoff.csv``, which is committed with this record. Lines from the
report::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        123 of 123 items passed
    PASS  sdc          51 of 51 items passed
    N/A   record       15 figures were written to runs/signoff.csv
    figures: bench_cycles_per_sample=2 bench_latency_cycles=20 synth_cells=49837
             die_area_um2=26708 core_area_um2=24749 cell_area_um2=8498.5
             wire_length_um=3.8714e+05 power_mw=140.74 period_ns=0.94118
             setup_slack_ns=0.031256 hold_slack_ns=0.001034 timed_endpoints=1.1626e+05
             exceptions=56 excepted_endpoints=8422 max_delays_ns=19.163

Against release 1.3 the record moved in the figures that the fifth mode
adds (timed endpoints 116,259 against 94,999, excepted endpoints 8,422
against 5,636, exceptions 56 against 53, maximum delays 19.163 ns against
18.274 ns) and in those of the new layout (setup +31.3 ps, now the speed
grade's, against +24.7 ps; hold +1.0 ps against +2.2 ps; power 140.74 mW
against 140.19 mW).

The per-mode figures of the report are listed below (ps).

=============  ============  ============  ============  ============
Mode           Setup, SS     Setup, FF     Hold, SS      Hold, FF
=============  ============  ============  ============  ============
rate_a         +82.0         +327.1        +3.0          +2.2
rate_a_fast    +31.3         +276.4        +3.0          +2.2
rate_b         +326.5        +421.1        +4.6          +2.2
scan_shift     +585.1        +747.3        +3.9          +1.0
scan_capture   +585.1        +747.3        +3.9          +1.0
=============  ============  ============  ============  ============

Power is 140.7 mW, the static drop 14.7 mV (2.33%) on VDD and 16.0 mV
(2.54%) on VSS, the cell area 8,498.5 um2 and the utilization 57.5%.
``make grade-power`` on this report gives the speed grade's upper bound,
148.8 mW and 16.9 mV (2.68%), and ``make grade-power-bad`` fails on its bad
report as it must.

The final DEF and netlist are byte-equal to the trial build of run record
"Scan clock skew on the speed grade layout", and of the 157 figures of the
two sign-off reports only the simulator's run time differs.

3 Equivalence and own checks
============================

The routed netlist was proved equal to the RTL with scan_en held at 0
(``Verdict: EQUIVALENT (exit 0)``).

Five of the six own checks passed in ``make signoff`` (``checks: 5 passed,
1 failed``). The switch check failed there on two runs, SS with minimum
delays at each grade, by their time-out and not by a judged figure: the
release run of section 4 had started at 23:16 on the same cores, and the
load reached 20 on 15 cores. A time-out counts as a failure, so
``make signoff`` ended with exit 2. ``make check-switch`` was then run once
more on the same build, three runs at a time on three cores of their own
(``taskset -c 12-14``, 23:43 to 00:24), and passed at both grades::

    insertion PASS: clk_a 317.3/303.3 ps, clk_a at rate_a_fast 317.3/303.3 ps, clk_b 317.6/303.6 ps (latest/mean, limit 350), match 0.3 ps (limit 25), clk_tx 278.7 ps (limit 350)
    skew PASS: worst 75.7 ps (scan_shift clk_scan tree), limit 80 ps, 21 domains, 10015 registers in each mode
    slvt PASS: SLVT 7849 of 56547 cells, 13.9% (limit 25%)
    scan PASS: 16 chains, 758 shift cycles
    xstate PASS: 17185 samples of every output, none unknown (RTL in four states)
    switch PASS: rate_a, 6 runs ..., shortest pulse 470.3310 ps (limit 470), clk_a duty-cycle distortion up to 0.2570 ps at TT_max (budget 0.5, within); 2010 timing-check violations, all on the synchronizer stages
    switch PASS: rate_a_fast, 6 runs ..., shortest pulse 444.1870 ps (limit 444), clk_a duty-cycle distortion up to 0.2570 ps at TT_max (budget 0.35, within); 2192 timing-check violations, all on the synchronizer stages

Every line equals that of the trial build (run record "Scan clock skew on
the speed grade layout"). The one-pass rule of the release therefore holds
for the layout, the views and the sign-off command, and the switch check
needed a second run on the same build.

4 Release run
=============

The release run started at 23:16 on the same build, after the sign-off
checks of ``make signoff`` had renewed the record, and beside its own
checks. It gave ``SIGNOFF PASS zurna_dbe: 30 passed; not applicable:
frozen, antenna, levels, faults`` in 46 minutes (its longest check, sdc,
2,758 s), with ``PASS  lock  3 of 3 items`` and ``PASS  record  17 of 17
items`` among the passes. Of its 157 report figures only the simulator's
run time differs from the ``make signoff`` run.

5 Not run or left open
======================

The DRC draws and the mutant draws with seeds were not repeated on this
build. The gaps and the open survivor of run record "Testbench gaps of
release 1.2", section 7, remain. The SRAM views are typical only. The
power-up copy of the adapted taps (design review DR-37) is not fixed:
sign-off's draw of random starts passed on this netlist, and 35 of 200
seeds failed on an earlier final netlist of the grade.
