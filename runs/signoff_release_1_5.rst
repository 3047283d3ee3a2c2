..
   ------------------------------------------------------------------
   signoff_release_1_5.rst   Whole sign-off of release 1.5
   ------------------------------------------------------------------

======================
Release 1.5 sign-off
======================

1 Run
=====

Release 1.5 is the functional ECO on release 1.4's routed layout (run
records "Functional ECO of the power-up tap copy" and "One layout pass for
four faults"). It was built from commit 8bb3c2b in a clean clone, on an
empty build folder, by one ``make signoff SIGNOFF_FLAGS="--record -j 12"``
held to cores 0 to 14 (``taskset -c 0-14``), with the thread counts fixed in
``tools/`` and nothing else running on the machine. It started at 01:28:55
and ended at 04:31:31 with exit 0:

* synthesis of release 1.4's RTL, its layout and its GDS merge, to 02:47;
* synthesis of the patched RTL, the ECO stages and their GDS merge, to
  02:59;
* the ECO's views with their checks, to 03:06;
* the sign-off command, 03:06 to 03:55 (longest check ``sdc``, 2,901 s);
* the equivalence proof of the routed ECO netlist, 03:55 to 03:56;
* the project's own checks, to 04:31.

The first attempt, from commit ca4bf43 on an empty build folder, stopped in
seven of the sign-off command's checks (design, bench, coverage, mutants,
netlist simulation, power and IR) with ``there is no file
build/eco/src/tb/dbe_tb_pkg.sv``. ``make signoff`` built the patched RTL and
constraints, which the layout needs, but not the patched testbench copy.
Working builds had that copy from ``make eco-function``. Commit 8bb3c2b makes
``signoff`` depend on ``eco-source`` as well, and the build was started
again from an empty folder. The record that the failed run wrote is not
used.

``signoff run signoff/zurna_dbe_eco.toml --release -j 8`` then ran on the
same build, after ``make signoff`` had ended, on cores 0 to 8. CI ran on a
clean clone of 8bb3c2b at the same time, on cores 9 to 14 (section 4).

2 Sign-off command
==================

The verdict of ``make signoff`` was ``SIGNOFF PASS zurna_dbe_eco: 30
passed; not applicable: antenna, levels, faults, record``. With
``--record``, the record check does not judge the run. It wrote the 15
recorded figures to ``runs/signoff.csv``, which is committed with this
record. Lines from the report::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      11 of 11 items passed, 19 s
    PASS  design       14 of 14 items passed, 259 s
    PASS  frozen       7 of 7 items passed, 354 s
    PASS  bench        19 of 19 items passed, 354 s
    PASS  coverage     3 of 3 items passed, 369 s
    PASS  slack        123 of 123 items passed, 752 s
    PASS  power        7 of 7 items passed, 1013 s
    PASS  gatesim      24 of 24 items passed, 1256 s
    PASS  ir           2 of 2 items passed, 1302 s
    PASS  mutants      2 of 2 items passed, 1425 s
    PASS  sdc          51 of 51 items passed, 2901 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_cycles_per_sample=2 bench_latency_cycles=20 synth_cells=50067
             die_area_um2=26708 core_area_um2=24749 cell_area_um2=8500.9
             wire_length_um=3.879e+05 power_mw=141.74 period_ns=0.94118
             setup_slack_ns=0.011843 hold_slack_ns=0.000789 timed_endpoints=1.1626e+05
             exceptions=57 excepted_endpoints=8434 max_delays_ns=19.563

The frozen check against release 1.4's final DEF, as this build rebuilt it,
found 0 changes of ports, pins, pin order, outline, placement and clock tree.
The goals give 27 cells added (at most 27), 5 removed (at most 5, each
listed under ``except``), 0 moved (at most 0) and 73 nets rerouted (at most
73). Mutants: 30 of 30 caught and 19 of 20 control mutants, survivor 101 as
before.

This is the first single sign-off run that takes the testbench with the
checks of the smp_valid mask and the LMS guard. The working build's run
(run record "One layout pass for four faults") took the earlier testbench.

The worst slacks by mode and corner, from this run's report, against
release 1.4's sign-off (run record "Release 1.4 sign-off"), in ps:

==============  ======  ===========  ===========  ==========  ==========
Mode            Corner  Setup        Setup        Hold        Hold
                        release 1.4  release 1.5  release 1.4 release 1.5
==============  ======  ===========  ===========  ==========  ==========
rate_a          SS      +82.0        +62.6        +3.0        +1.7
rate_a          FF      +327.1       +317.6       +2.2        +2.2
rate_a_fast     SS      +31.3        +11.8        +3.0        +1.7
rate_a_fast     FF      +276.4       +276.4       +2.2        +2.2
rate_b          SS      +326.5       +238.7       +4.6        +2.7
rate_b          FF      +421.1       +317.6       +2.2        +2.2
scan_shift      SS      +585.1       +585.1       +3.9        +4.4
scan_shift      FF      +747.3       +747.3       +1.0        +0.8
scan_capture    SS      +585.1       +585.1       +3.9        +4.4
scan_capture    FF      +747.3       +747.3       +1.0        +0.8
==============  ======  ===========  ===========  ==========  ==========

At TT the worst setup slacks are +289.1 ps (rate_a), +238.4 ps
(rate_a_fast) and +289.8 ps (rate_b). The worst setup path at SS in both
rate A grades is the LMS update guard of channel 0. At FF in rate_a, and at
TT and FF in rate_b, it is the tap-copy request of channel 0 to its
synchronizer, with its 400 ps bound. At TT in both rate A grades and at FF
at the speed grade, it is the smp_data output path, as in release 1.4.

Power on the workload is 141.7 mW (release 1.4: 140.7 mW). The static drop
is 14.8 mV (2.35%) on VDD and 16.1 mV (2.56%) on VSS (release 1.4: 2.33% and
2.54%). The cell area without macros is 8,500.9 um2 (release 1.4: 8,498.5
um2), and 56,569 cells are placed. ``make grade-power`` on this report gives
the speed grade's upper bound, 149.9 mW and 17.0 mV (2.70%), against 148.8
mW and 2.68% for release 1.4.

The layout's figures equal those of the working build's run. The power
group (141.74 mW against 140.75 mW), the drop and the simulation time
differ, because the workload is the testbench's, and the new testbench
powers up in the order of the integration notes (5,074.6 ns of workload
against 5,093.3 ns). The record therefore moved in ``power_mw`` only
(140.748 to 141.739).

This build's final DEF of release 1.4 (equal to release 1.4's own build
byte for byte, run record "Functional ECO of the power-up tap copy",
section 6), its ECO DEF, the routed and the
synthesized ECO netlists, the LEF and the ten Liberty models are byte-equal
to the working build's. The committed views equal the rebuilt ones, which the
``rebuilt`` check also found.

3 Equivalence and own checks
============================

The routed ECO netlist was proved equal to the patched RTL with scan_en
held at 0 (``Verdict: EQUIVALENT (exit 0)``).

The own checks all passed in the same ``make signoff``, with nothing else on
the machine (``checks: 7 passed, 0 failed``, then the four-state check on
the ECO's synthesized netlist and the reset order)::

    insertion PASS: clk_a 317.5/303.4 ps, clk_a at rate_a_fast 317.5/303.4 ps, clk_b 317.8/303.7 ps (latest/mean, limit 350), match 0.3 ps (limit 25), clk_tx 278.7 ps (limit 350)
    skew PASS: worst 75.7 ps (scan_shift clk_scan tree), limit 80 ps, 21 domains, 10015 registers in each mode
    slvt PASS: SLVT 7849 of 56569 cells, 13.9% (limit 25%)
    scan PASS: 16 chains, 758 shift cycles (build/eco/layout/final.v, chains of build/layout/reports/scan_chains.rpt)
    xstate PASS: 17185 samples of every output, none unknown (RTL in four states)
    xstate PASS: 17185 samples of every output, none unknown (build/eco/layout/final.v in four states)
    switch PASS: rate_a, 6 runs ..., shortest pulse 470.3310 ps (limit 470), clk_a duty-cycle distortion up to 0.2570 ps at TT_max (budget 0.5, within); 1906 timing-check violations, all on the synchronizer stages
    switch PASS: rate_a_fast, 6 runs ..., shortest pulse 444.1870 ps (limit 444), clk_a duty-cycle distortion up to 0.2570 ps at TT_max (budget 0.35, within); 2079 timing-check violations, all on the synchronizer stages
    xstate PASS: 17185 samples of every output, none unknown (build/eco/synth/zurna_dbe.v in four states)
    reset order PASS: every lag below 444.4 ps in 6 reports

The reset order's worst lags are 60.6 ps on the layout and 360.2 ps with the
paths at their bound (rate_a and rate_a_fast at FF), as on the working
build. The hold cells were not counted again: the ECO adds none, and the
start DEF is release 1.4's, whose count is 1,877.

4 Release run and CI
====================

The release run started at 04:31:49 on the same build, once ``make
signoff`` had exited, on cores 0 to 8 with ``-j 8``. It gave ``SIGNOFF PASS
zurna_dbe_eco: 31 passed; not applicable: antenna, levels, faults`` in 64
minutes (its longest check, sdc, 3,841 s)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      11 of 11 items passed, 26 s
    PASS  frozen       7 of 7 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 2076 s
    PASS  sdc          51 of 51 items passed, 3841 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zurna_dbe_eco: 31 passed; not applicable: antenna, levels, faults

Of its 162 report figures, only the simulator's run time differs from the
``make signoff`` run's.

CI (``.ci/run`` with an empty HOME) ran on a clean clone of 8bb3c2b at the
same time, on cores 9 to 14, and passed in 27 minutes (``7 passed, 0
failed``).

5 Not run or left open
======================

* The DRC draws and mutant draws with other seeds were not repeated on this
  build.
* The own checks were not repeated for release 1.4's layout: release 1.5
  replaces it.
* The gaps, the survivor 101 and the limitations that the README lists
  under releases 1.3 and 1.4 remain, and so do the points that run record
  "One layout pass for four faults" lists in its section 6 after the first.
* The SRAM views are typical only.
