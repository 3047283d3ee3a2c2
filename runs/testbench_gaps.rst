..
   ------------------------------------------------------------------
   testbench_gaps.rst   Tests for the four gaps of the new draws
   ------------------------------------------------------------------

=================================
Testbench gaps of release 1.2
=================================

1 Runs
======

Four survivors of the mutant draws with seeds 23 and 29 showed gaps in the
testbench of release 1.2 (run record "Mutant draws and DRC draws after
release 1.0", section 6). For each one the rule that the design must keep
was first looked up in the Zurna-DBE specification and the interface
document, and stated there where it was missing. A test was then written
from that rule and added to an existing run, because the sign-off command
allows twelve runs and the bench already has twelve. The RTL did not change.

The sign-off command was run as listed below, each time held to two cores,
as ``signoff run signoff/zurna_dbe.toml`` with the options given.

=====================================  ===================================================================
Options                                Use
=====================================  ===================================================================
``--only bench``                       bench time before and after the tests
``--only bench``, in a copy            each survivor planted by hand, with the final testbench and with
                                       that of release 1.2
``--only lock,design,bench,coverage``  final testbench
=====================================  ===================================================================

Each mutant was planted in a copy of the repository outside it, which is
not kept, in the one instance that the draw names (a flag set from the
instance's hierarchical name, so that the other instances of the module
stay as designed). The sign-off command's mutant check was not run, and the
draws of seeds 23 and 29 were not repeated.

2 Rules
=======

The rule that each survivor breaks is listed below with the place where the
documents state it.

=========  ==========================================================  ============================================
Mutant     Rule                                                        Stated in
=========  ==========================================================  ============================================
23/11      q(n) and j(n) follow the codes by exactly QDELAY and        Zurna-DBE specification, sections 3.1 and 9
           JDELAY cycles, for every value from 0 to 127                (already stated)
23/106     A load command is never lost. A channel register write or   Zurna-DBE interface, section 4 (already
           load command while the core clock is stopped waits for      stated, and a new paragraph on the taps
           the clock, and the load is performed once it runs again,    that a load takes) and section 5, new row
           with the taps held at the command if no transfer was in     "A channel register write or load command
           flight. Taps written later wait for the next load.          while the core clock is stopped"
23/92      After a load command or an ADAPT change, STATUS[4 + c]      Zurna-DBE interface, section 3.3 (row
           stays 1 until the ATAP copy was taken after the core        [7:4] extended) and section 4 (new
           applied it, also when the load waits for a channel start    paragraph)
           of the same transfer. With ADAPT at 0, every ATAP read
           after a STATUS read with bit 4 + c at 0 returns the
           loaded taps.
29/90      When rst_core_n ends before rst_cfg_n, every channel stays  Zurna-DBE specification, section 8.1 (new
           in reset until its configuration arrives. No snapshot is    paragraph); the interface, section 6,
           launched before the third rising clk_cfg edge after         already keeps smp_valid at 0 until the
           rst_cfg_n rises, so no code taken in before that edge       first valid sample
           contributes to a valid sample.
=========  ==========================================================  ============================================

The verification plan (specification, section 15.1) names the new checks
under the delays, registers, rate_switch and resets runs.

3 Tests
=======

Each test is listed below with the run that holds it.

=========  ============  ==================================================================================
Mutant     Run           Drives and checks
=========  ============  ==================================================================================
23/11      delays        Four more phases of delays under traffic. Over them every channel takes each
                         QDELAY and each JDELAY of 0 to 3 once, with ODELAY 0 to 3 (channel 3 takes
                         JDELAY 1 with QDELAY 2 and ODELAY 2). Every valid sample is compared with the
                         channel model, and each phase needs 24 exact samples with the new delays.
23/106     rate_switch   New taps on every channel, then a switch to rate B with clk_b stopped. While
                         STATUS[1] reads 1 a load command for all four channels is written, and 20 STATUS
                         reads must show the switch and all four loads pending, with no core edge. New
                         taps are then written on every channel while the load waits. Once clk_b runs,
                         the samples are compared with the taps of the command and every ATAP word must
                         read them. A second load then brings the new taps, in the samples and ATAP.
23/92      registers     48 trials, 12 on each channel, with ADAPT at 0. A write of TAP w[0][0] starts a
                         transfer, and a QDELAY change and a load command follow during it, so that one
                         transfer carries both. STATUS and ATAP 0 are then read in turn, and each ATAP read
                         while STATUS[4 + c] is 1 must return the old or the loaded tap. After the first
                         STATUS read with bit 4 + c at 0, all twelve ATAP words must hold the loaded taps.
                         The writes of each channel start at each of twelve clk_cfg cycles counted from a
                         fixed edge, so that the launch meets the read-back loop, about six cycles long,
                         in each of its phases twice.
29/90      resets        12 releases under random codes with the sample check on: rst_core_n asserted,
                         rst_cfg_n 40 ns later, rst_core_n released 1.0 + 0.41 k ns after a clk_cfg edge
                         (k = 0 to 11) and rst_cfg_n 10 ns after that. The bench takes the channels as
                         released at the third rising clk_cfg edge after rst_cfg_n rises, so a valid sample
                         before that edge, or a first valid sample built from a code taken in before it,
                         fails. Each channel must then start exactly one run of valid samples.
=========  ============  ==================================================================================

The first form of the 23/92 test waited 0 to 11 clk_cfg cycles after the
end of the previous trial. It passed on the design and also on the mutant,
because each trial ends a fixed time after its own launch, so that the
launches of one channel met the read-back loop at one parity only. The
test was changed to count the cycles from a fixed edge before the results
of section 4 were taken.

4 Results
=========

On the RTL every run passed (``PASS  bench  19 of 19 items passed``). The
runs that gained a test print the lines below.

.. code-block:: text

   delays 2/1/2 on channel 3: first valid 62 cycles after the write, 26 samples exact
   load command with the core clock stopped: taken once clk_b ran, samples and ATAP follow it
   load with a channel start: ATAP held the loaded taps once STATUS cleared, 12 launch steps on each channel
   rst_core_n released before rst_cfg_n under traffic at 12 phases: one run per channel, no sample before the configuration

Each planted copy first ran with the testbench of release 1.2 and passed
(``PASS  bench  19 of 19 items passed``), as the draws had found, with the
mutant reported on in its one instance in all twelve runs. With the final
testbench each one failed the bench check in exactly the run that holds its
test, with the other 18 items passing. The first failing line of each is
given below.

=======  ============  ============  ========================================================================
Mutant   Run           Errors        First failing line
=======  ============  ============  ========================================================================
23/11    delays        1,647         ``channel 3: sample 4012 at edge 6288, expected 1786 (delays 1/0/0) or 3
                                     other hypotheses``
23/106   rate_switch   300           ``channel 0: sample -7365 at edge 2448, expected -7339 (delays 0/0/0)``
                                     (first form, mutant planted as in section 4.1)
23/92    registers     2             ``channel 1: ATAP 0 reads -467 after STATUS[5] read 0 following a load
                                     that started the channel (step 4), expected -303``
29/90    resets        12            ``channel 2: first valid sample at edge 20071 depends on codes taken
                                     before its start``
=======  ============  ============  ========================================================================

For 23/106 the bench prints its first 40 errors only, all sample
mismatches on channel 0. A copy of the bench that prints every error, built
in the same Verilator, shows 288 mismatches and all twelve ATAP words of
channel 0 reading the taps from before the load. For 23/92 the two errors
fall at steps 4 and 10, six cycles apart, the one phase of the read-back
loop in which a copy is taken between the accept of the transfer and the
load. For 29/90 both checks fail at steps 0 to 3, 10 and 11, each with the
line ``channel 2: 2 runs of valid samples after rst_core_n released before
rst_cfg_n (step k), expected 1``. At the other six steps the configuration
arrives before the early run's first sample, and the mutant cannot be seen.

4.1 The sign-off command's 23/106
---------------------------------

The planted copies above changed the condition of the whole launch block.
For 23/106 that also made the load flag follow the registers, so the load
was lost. The sign-off command plants the mutant in the snapshot alone and
leaves the load flag on its launch condition. The seed 23 draw, run again
on the testbench of this section's first form
(``--only mutants --seed 23 -j 3``, 501 s), caught 23/11 in the delays
run and 23/92 in the registers run, and 23/106 survived.

With that mutant the snapshot follows the registers while its request
waits for the core. It holds the same values unless a channel register is
written during the wait, which the first form of the test did not do. The
rule was therefore stated in full in the interface document (section 4:
a load takes the taps held at the command when no transfer is in flight,
and later taps wait for the next load), and the test gained the writes of
new taps during the wait, the check of the command's taps after the clock
runs again, and a second load of the new taps.

The command's mutant, planted by hand in channel 0's sender only (the
snapshot register enabled in every cycle, the load flag unchanged), in a
copy that is not kept, failed the extended test. On the unchanged RTL every
run passed (``PASS  bench  19 of 19 items passed``, 94 s on three cores).

=======  ============  ============  ========================================================================
Mutant   Run           Errors        First failing line
=======  ============  ============  ========================================================================
23/106   rate_switch   291           ``channel 0: sample -6870 at edge 2334, expected -6867 (delays 0/0/0) or
                                     4 other hypotheses``
=======  ============  ============  ========================================================================

The draws of seeds 23 and 29 run again on the final testbench are given in
section 7.

5 Bench time
============

The time of all runs together is the ``rtl_simulation_s`` figure of the
bench check, against the specification's 40 s. The watchdog of each run is
unchanged.

===========  =====================================  ============  =========  =============================
Testbench    Options                                All runs (s)  Check (s)  Longest run, simulated time
===========  =====================================  ============  =========  =============================
release 1.2  ``--only bench``                       4.68          79         odelay_events, 30 us (60 us)
first form   ``--only bench``                       4.80          74         registers, 41 us (60 us)
first form   ``--only lock,design,bench,coverage``  6.62          138        registers, 41 us (60 us)
final        ``--only bench``, three cores          5.27          94         registers, 41 us (60 us)
===========  =====================================  ============  =========  =============================

The first form is the testbench of commit 7d7ef76, the final one that of
commit 2c0bcdf, with the 23/106 test of section 4.1. Coverage of the final
testbench is judged by the sign-off run of release 1.3.

The last row shares its two cores with the coverage build, which runs
beside the bench. The registers run went from 29 to 41 us of simulated
time, the resets run from 21 to 23 us (30 us watchdog), the rate_switch run
from 4 to 6 us and the delays run from 9 to 10 us.

The check of the first form gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        19 of 19 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 149 s

with lines at 100% (466 of 466) and branches at 100% (168 of 168).

6 Changes against release 1.2
=============================

``git diff --stat 1e362be -- tb tests/cases design.json`` at commit 2c0bcdf gives:

.. code-block:: text

    tb/zurna_dbe_tb.sv | 168 +++++++++++++++++++++++++++++++++++++++++++++++++++--
    1 file changed, 164 insertions(+), 4 deletions(-)

``tests/cases/``, ``tb/dbe_tb_pkg.sv`` and the bench list of
``design.json`` are unchanged. The four removed lines are the delay plans of
the delays run, which grow from four phases to eight with the first four
rows as they were, and the bound of its phase loop. Every other change adds
lines. What each run gained is listed below.

============  ==============================================================  ===========================
Run           Added                                                           Task
============  ==============================================================  ===========================
delays        phases 4 to 7 of the delay plan, before the reference vectors   ``run_delays``
rate_switch   a load command while the core clock waits for a stopped clk_b,  ``run_rate_switch``
              new taps written during the wait, and a second load, placed
              before the final return to rate A
registers     48 loads that start their channel, before the last full-map     ``load_with_start``
              read
resets        12 releases of rst_core_n 10 ns before rst_cfg_n under          ``core_before_cfg_release``
              traffic, at the end of the run
============  ==============================================================  ===========================

No existing check, tolerance or vector was changed, and the other eight runs
are as they were.

7 Mutant draws
==============

The two new draws use seeds 37 and 41. Neither was drawn before: the
earlier draws are the recorded one (no seed) and seeds 7, 11, 13, 23 and 29.
Both seeds were named here, and committed, before either draw was run. Each
was run once with ``signoff run signoff/zurna_dbe.toml --only mutants --seed
N -j 3``, on the testbench of commit 7d7ef76. The 23/106 test was extended
after them (section 4.1), so they are not draws on the final testbench.

The draws on the final testbench use seeds 43 and 47, which were never
drawn before either. They are named here, and committed, before either draw
is run, and each is run once in the same way.

8 Not checked
=============

The mutants were planted by hand, each in a copy of the RTL, and not
through the sign-off command's mutant check, so the draw's own mutated
netlist was not simulated against the new tests. The 23/92 test catches its
mutant in one loop phase only, two trials of twelve on channel 1, and its
reach depends on the read-back loop staying near six clk_cfg cycles. The
29/90 test sees its mutant only at the phases where the early run's first
sample comes before the configuration, six of twelve here. The new rule on
STATUS[4 + c] also covers an ADAPT change, which no new test exercises. The
stopped-clock test covers a load command, and a register write during the
stop is covered by the rule only.
