..
   ------------------------------------------------------------------
   README.rst   Table of runs
   ------------------------------------------------------------------

==============
Zurna-DBE runs
==============

Every run that decided something is listed below, with its record. Slacks
are at SS (0.63 V, 100 C) in rate A unless the record says otherwise; a dash
means the stage was not reached. The area is the die.

===  ====================  ========  ==============  ===========  ========  ==========  ========  ===  ===============  =============================
Run  Record                ERR_TAPS  Stage reached   WNS (ps)     TNS (ps)  Hold (ps)   Overflow  DRC  Area (um)        Decided
===  ====================  ========  ==============  ===========  ========  ==========  ========  ===  ===============  =============================
R01  model_lms             1, 2      model           \-           \-        \-          \-        \-   \-               PDELAY 16
R02  synth_err_taps        1, 2, 3   synthesis       -63 to -143  \-        \-          \-        \-   \-               ERR_TAPS 3
R03  place_two_taps        2         placement       +25.2        0         \-          0         \-   219.24 x 109.62  repair after placement
R04  bench_first           3         RTL bench       \-           \-        \-          \-        \-   \-               bench, coverage, mutants pass
R05  place_three_taps      3         CTS trial       -4.05        -4.05     -7.6 ideal  0         \-   231.12 x 115.56  trunk too slow (363 ps)
R06  cts_trunk_row         3         clock trees     \-           \-        \-          \-        \-   231.12 x 115.56  trunk on the gate row
R07  route_signoff_timing  3         routed GDS      +26.1        0         +8.4        0         0    231.12 x 115.56  hold margin 15 ps
R08  signoff_first         3         whole sign-off  +26.1        0         +8.4        0         0    231.12 x 115.56  SIGNOFF PASS, own checks miss
R09  clock_mux_duty        3         routed layout   +18.0        0         +12.1       0         0    231.12 x 115.56  clock mux loads (DR-01)
R10  bench_mutants         3         RTL bench       \-           \-        \-          \-        \-   \-               mutant 23 caught, DR-18 clear
R11  crossing_bounds       3         routed layout   \-           \-        \-          \-        \-   231.12 x 115.56  crossing bounds by register
R12  pdn_m7_pins           3         routed layout   +20.0        0         +1.7        0         0    231.12 x 115.56  supply pins on M7, 13.12 um
R13  clock_mux_duty_2      3         routed layout   +24.1        0         +9.4        \-        0    231.12 x 115.56  weak mux gates, BUFx2 (DR-01)
R14  hold_plan             3         routed layout   +22.3        0         +6.95       0         0    231.12 x 115.56  hold on routed wires, 4,718 buffers
R15  signoff_release       3         whole sign-off  +32.7        0         +8.7        0         0    231.12 x 115.56  SIGNOFF PASS, own checks pass
R16  switch_test           3         routed layout   \-           \-        \-          \-        \-   231.12 x 115.56  no mux pulse under 470 ps
R17  insertion_match       3         routed layout   \-           \-        \-          \-        \-   231.12 x 115.56  insertion 317.9 ps, match 0.3
R18  mutant_draws          3         RTL bench       \-           \-        \-          \-        \-   \-               10 survivors caught, 5 argued
R19  switch_timing_checks  3         routed layout   \-           \-        \-          \-        \-   231.12 x 115.56  timing checks judged
R20  signoff_release_1_1   3         whole sign-off  +32.7        0         +8.7        0         0    231.12 x 115.56  SIGNOFF PASS, release 1.1
R21  hold_cells_chains     3         routed layout   \-           \-        -0.37       0         0    231.12 x 115.56  hold ECO, chains of 694
R22  signoff_release_1_2   3         whole sign-off  +24.7        0         +2.2        0         0    231.12 x 115.56  SIGNOFF PASS, release 1.2
R23  testbench_gaps        3         RTL bench       \-           \-        \-          \-        \-   \-               four gaps caught, 23/106 redone
R24  rebuild_release_1_2   3         whole sign-off  +24.7        0         +2.2        0         0    231.12 x 115.56  1.2 rebuilt equal, GDS stamps
R25  signoff_release_1_3   3         whole sign-off  +24.7        0         +2.2        0         0    231.12 x 115.56  SIGNOFF PASS, release 1.3
R26  grade_release_1_3     3         routed layout   -26.1        -436.7    +2.2        \-        \-   231.12 x 115.56  grade misses in arithmetic
R27  grade_layout_1        3         trial sign-off  +31.3        0         +1.2        0         0    231.12 x 115.56  29 of 30 pass; skew 80.8 ps
R28  grade_skew_eco        3         trial sign-off  +31.3        0         +1.0        0         0    231.12 x 115.56  skew 75.7 ps; 29 of 30, record
R29  signoff_release_1_4   3         whole sign-off  +31.3        0         +1.0        0         0    231.12 x 115.56  SIGNOFF PASS, release 1.4
R30  eco_power_up          3         ECO trial       \-           \-        \-          0         0    231.12 x 115.56  two guards: frozen, equiv pass
R31  eco_power_up          3         ECO trial       \-           \-        \-          \-        3    231.12 x 115.56  slip OR2: 3 EOL violations
R32  eco_power_up          3         ECO sign-off    +31.3        0         +1.1        0         0    231.12 x 115.56  slew over 320 ps: feed buffers
R33  eco_power_up          3         ECO sign-off    +31.3        0         +1.1        0         0    231.12 x 115.56  SIGNOFF PASS on working build
R34  eco_four_faults       3         ECO trial       -133.7       \-        \-          0         5    231.12 x 115.56  LMS guard at ADAPT; repair
R35  eco_four_faults       3         ECO sign-off    +11.8        0         +0.8        0         0    231.12 x 115.56  SIGNOFF PASS on working build
R36  signoff_release_1_5   3         ECO sign-off    +11.8        0         +0.8        0         0    231.12 x 115.56  SIGNOFF PASS, release 1.5
R37  eco_tx_valid          3         ECO trial       \-           \-        \-          \-        \-   231.12 x 115.56  feed buffer without pin access
R38  eco_tx_valid          3         ECO sign-off    +11.7        0         +0.9        0         0    231.12 x 115.56  SIGNOFF PASS on working build
R39  signoff_release_1_6   3         ECO sign-off    +11.7        0         +0.9        0         0    231.12 x 115.56  SIGNOFF PASS, release 1.6
===  ====================  ========  ==============  ===========  ========  ==========  ========  ===  ===============  =============================

The synthesis WNS of R02 is the synthesis tool's own ideal-clock estimate.
The hold figure of R05 is with ideal clocks before any tree. From R07 on the
slacks are sign-off's, over every mode and corner, and the DRC count is the
router's; R08's DRC deck found no marker either. R13 was placed with four
threads, and of sign-off it ran the design, bench, rtl, equiv, slack and
electrical checks only. From R26 on the WNS is that of ``rate_a_fast``, the
tightest mode. R30 to R33 are ECO stages on R29's database; R30 and R31 ran
the frozen and equivalence checks and the stage's own router check only. R34 to
R36 are ECO stages on the same start, and R36 is the one-pass release build
of the ECO from a clean checkout. R37 to R39 extend that ECO on the same
start, and R39 is the release build of release 1.6 from a clean checkout.
