..
   ------------------------------------------------------------------
   signoff_release_1_2.rst   Whole sign-off of release 1.2
   ------------------------------------------------------------------

======================
Release 1.2 sign-off
======================

1 Run
=====

The build began empty in a clean clone of commit 695e804, where ``make
layout views`` ran on 8 threads. The hold ECO stage, committed unchanged as
22bcd34, then ran in the same clone with the stages after routing, and
commit 2d0d544 added the hand-off views that this build wrote and the
layout picture. In that checkout, at 2d0d544, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt nothing, since no input's content had
changed, and ran every check of the sign-off command, the equivalence proof
of the routed netlist and the project's own checks. ``signoff run
signoff/zurna_dbe.toml --release`` ran beside it on the same build, from a
checkout where the specification's locked limits could be compared. The
layout is R21e of run record "Hold cells, scan chains and scan capture".

2 Sign-off command
==================

The verdict of ``make signoff`` was ``SIGNOFF PASS zurna_dbe: 28 passed;
not applicable: lock, frozen, antenna, levels, faults, record``, in 55
minutes beside the release run. Lines from the report::

    PASS  slack        96 of 96 items passed
    PASS  sdc          42 of 42 items passed
    PASS  constrained  33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_cycles_per_sample=2 bench_latency_cycles=20 synth_cells=49837
             die_area_um2=26708 core_area_um2=24749 cell_area_um2=8498.6
             wire_length_um=3.8727e+05 power_mw=140.19 period_ns=0.94118
             setup_slack_ns=0.024655 hold_slack_ns=0.002175 timed_endpoints=94999
             exceptions=53 excepted_endpoints=5636 max_delays_ns=18.275

The worst slacks by mode and corner:

============  ======  ===========  ===========================================================
Mode          Corner  Slack (ps)   Path
============  ======  ===========  ===========================================================
rate_a        SS      setup +24.7  ``u_ch0.u_decimator.u_sinc4.u_sample[9]`` to the half band
rate_a        SS      hold +2.4    ``mod_q[62]`` to ``u_west.q_capture[62]``
rate_a        FF      hold +2.7    ``tx_in_data[185]`` to ``u_tx.north_data[185]``
rate_b        SS      hold +3.4    ``mod_q[62]`` to ``u_west.q_capture[62]``
scan_shift    SS      hold +10.4   ``u_ctrl2.config_acknowledge`` to the sender's synchronizer
scan_shift    FF      hold +2.2    ``snapshot[130]`` to ``u_ctrl2.tap_prog[99]``
scan_capture  FF      hold +2.2    as scan_shift
============  ======  ===========  ===========================================================

``--record`` renewed ``runs/signoff.csv``: the cell area fell from 8,687.6
to 8,498.6 um2, power from 140.77 to 140.19 mW, setup from +32.7 to +24.7
ps and hold from +8.7 to +2.2 ps, and the timed endpoints rose from 63,782
to 94,999 with the fourth mode. The IR drop stayed at 14.7 mV on VDD and
16.0 mV on VSS, at the same macro.

3 Equivalence and own checks
============================

The routed netlist was proved equal to the RTL with scan_en held at 0
(``Verdict: EQUIVALENT (exit 0)``). The six own checks passed
(``checks: 6 passed, 0 failed``)::

    insertion PASS: clk_a 317.9/304.2 ps, clk_b 318.2/304.6 ps (latest/mean, limit 350), match 0.3 ps (limit 25), clk_tx 227.2 ps (limit 350)
    skew PASS: worst 68.7 ps (scan_shift clk_scan tree), limit 80 ps, 13 domains, 10015 registers in each mode
    slvt PASS: SLVT 3262 of 56422 cells, 5.8% (limit 25%)
    scan PASS: 16 chains, 758 shift cycles (build/layout/final.v, chains of build/layout/reports/scan_chains.rpt)
    xstate PASS: 17185 samples of every output, none unknown (RTL in four states)
    switch PASS: 6 runs of 456 or more switch requests (SS_min, SS_max, TT_min, TT_max, FF_min, FF_max), shortest pulse 470.3050 ps (limit 470), clk_a duty-cycle distortion up to 0.2830 ps at TT_max (budget 0.5, within); netlist and delays of build/layout/final.def; 2309 timing-check violations, all on the synchronizer stages

The scan check shifted through the new chains, the longest of 694 flops. The
200-switch run's timing-check violations rose from 937 to 2,309, all on the
listed synchronizer stages; they were not sorted further.

4 Release run and DRC draws
===========================

The first ``signoff run signoff/zurna_dbe.toml --release`` ran at 2d0d544,
before the renewed figures were committed, and failed the record check
alone: ``SIGNOFF FAIL zurna_dbe (not signed off): 29 passed; failed:
record``, with the cell area, timed endpoints and excepted endpoints off the
recorded figures. The lock was compared (``PASS  lock  3 of 3 items``).
The release run was started again at 63a24ac, which commits the renewed
figures, on the same build. It gave ``SIGNOFF PASS zurna_dbe: 30 passed; not applicable: frozen, antenna,
levels, faults``, with the lock and the record checks among the passes, in
59 minutes.

The DRC deck ran with two unused seeds on the release layout, one core
each, in 69 minutes: both passed (``PASS  drc  3 of 3 items passed``). The
markers of the three via rules that sign-off does not judge are counted
below, as in run record "Mutant draws and DRC draws after release 1.0".

====  ============  ============  ============
Seed  V4.M5.AUX.2   V5.M6.AUX.2   V6.M7.AUX.2
====  ============  ============  ============
5     6,800         4,416         3,654
6     6,437         4,513         4,795
====  ============  ============  ============

5 Figures against release 1.0
=============================

The targets of this release, measured on the routed, extracted layout, are
listed below beside release 1.0's figures (run record "Release sign-off").

================================================  ===========  ===========  ============
Figure                                            Release 1.0  Target       Release 1.2
================================================  ===========  ===========  ============
HB delay cells and other cells of hold repair     4,622        2,311        2,037
Longest scan chain (flops)                        2,080        700          694
Hold, every mode and corner (ps)                  +8.7         0            +2.2
Power in the workload, rate A, SS (mW)            140.8        140.8        140.2
Cell area without macros (um2)                    8,687.6      8,687.6      8,498.6
================================================  ===========  ===========  ============

Release 1.0's hold cells are 4,622 delay cells and 57 repair buffers (4,679
in the sort of its rebuild); release 1.2 has 1,991 and 46. Release 1.0's
chain report lists 2,080 flops in its register port chain, where the
documents gave 2,076.

6 Exceptions of every mode
==========================

The exception table of the specification (section 16.2) was counted again
on this layout. For every mode at SS, sign-off's timing check lists the
endpoints that each exception matches, and those of the ``make signoff``
run of section 2 were read back for the four modes. Every exception of
scan_capture matched the same endpoints as in scan_shift: the eight
crossings left in scan test, one endpoint each with its false path for
hold, the three reset pins into their synchronizers (two endpoints each),
rst_cfg_n into the two mux branches (one each) and the false path for hold
from the reset pins (eight). That is 32 excepted endpoints in each scan mode
and 2,786 in each rate mode, which add to sign-off's 5,636.

Case analysis matches no path. The endpoints that each one holds were
counted by ``scripts/case_endpoints.tcl``, a timing session on the final
DEF at SS with one mode's constraints::

    env PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 CHECK_DEF=build/layout/final.def \
        CHECK_SDC=constraints/scan_capture.sdc CHECK_OUT=scan_capture.txt \
        openroad -no_init -no_splash -exit scripts/case_endpoints.tcl

The session lifts every case analysis of the mode, sets all but one row's
again after a timing update, and lists the register, clock gate, macro and
port endpoints that are no longer constant. The clock-gating checks on the
NAND gates of the clock muxes are not counted. The four sessions took 3 to
5 minutes each, two at a time on two cores.

==============================  ======  ======  ==========  ============
Case analysis                   rate_a  rate_b  scan_shift  scan_capture
==============================  ======  ======  ==========  ============
test_mode                       4       4       1           1
scan_en                         9,955   9,955   9,955       \-
enable input of a mux branch    0       0       \-          \-
==============================  ======  ======  ==========  ============

The four are the channel gates' SE pins. In scan test, test_mode is held at
its loads, which leaves those pins free, and the one endpoint held is the D
pin of ``u_regs.u_core_reset_sync.sync_stage1``::

    mode scan_capture: 1 endpoints held constant by its case analysis
    case test_mode = 1, with its loads behind inverters at 0: 1 endpoints held by it alone
      u_regs.u_core_reset_sync.sync_stage1$_SDFF_PP0_/D

The specification had given 5 for test_mode in scan shift and 9,951 for
scan_en, both from the layout and constraints of run record "Crossing
exceptions by launching register", from before scan test held test_mode at
its loads. The netlists of release 1.1 and 1.2 both hold 9,955 scan flops
(design review DR-20). Why 9,951 were counted then was not traced.

7 Not run or left open
======================

- The hold margin fell from +8.7 to +2.2 ps. The ECO keeps 6 ps only on
  input port paths, and the register paths rest on the flow's extraction
  agreeing with sign-off's, which it now does to a few tenths of a ps on the
  path that was checked.
- The scan snapshots keep 1,206 hold cells and the transmit inputs 325
  (run record "Hold cells, scan chains and scan capture"). Feeding the
  configuration test mux's clk_scan from the core trunk, for common-path
  credit, was not tried.
- The 200-switch run's 2,309 timing-check violations were compared with
  release 1.1's 937 afterwards, in run record "Timing checks of the
  200-switch simulation", section 6.
- The case analysis counts of section 6 come from a timing session of the
  project's own, not from sign-off.
