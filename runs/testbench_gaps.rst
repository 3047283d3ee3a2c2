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

7.1 Seeds 37 and 41
-------------------

Both draws ran once, each on three cores, in a clone of commit 7d7ef76,
whose RTL and testbench are the ones that the check recorded. Their scores
as the check gave them are listed below.

====  ==========  ===========  ==========================  ========
Seed  All         Control      Survivors                   Time (s)
====  ==========  ===========  ==========================  ========
37    28 of 30    20 of 20     12, 22 (all)                410
41    28 of 30    19 of 20     12, 13 (all); 94 (control)  645
====  ==========  ===========  ==========================  ========

Both pass the bars of 85% and 70%, with 93.3% and 100% for seed 37 and
93.3% and 95% for seed 41. Seed 41 proved mutant 8 of its all draw
equivalent and drew another in its place. It counted control mutant 109 as
caught, because its reset_release run printed sample errors and did not
finish.

Each survivor was read against the RTL, the Zurna-DBE specification and the
interface document. Two are gaps, both outside the zero-delay functional
simulation that the mutant check runs, and three break no rule of the
documents.

=========  ===========================================  ==============================================================
Mutant     Change                                       Verdict
=========  ===========================================  ==============================================================
37/12      clk_b inverted at pin A of the clock mux's   Gap, seen with cell delays only. Branch B's flops switch on
           ``u_buf_flop_b`` (dbe_clock_mux.sv:61)       the rising edge of clk_b, so en_b changes while clk_b is
                                                        high. At each handover away from rate B en_b falls one clock
                                                        to output delay after a rising edge, and the mux output
                                                        carries a high pulse of that length. The first high pulse
                                                        after each handover to rate B is shortened by the same delay.
                                                        Without delays the extra pulse has no width, and the
                                                        testbench sees the same core edges. The 200-switch netlist
                                                        simulation catches it, because its pulse check fails on every
                                                        pulse at ``u_buf_out`` under the 470 ps minimum
                                                        (specification, section 7.1).
37/22      ``hold_off_count`` reset value 0 becomes 2   Argued, within the documents. After rst_cfg_n the first
           (dbe_register_port.sv:125)                   snapshots are launched at the fifth rising clk_cfg edge after
                                                        the pin rises instead of the seventh. The hold-off of four
                                                        cycles (HOLD_OFF_CYCLES) lets the core see a request that the
                                                        reset cut off fall before a new one is launched, because in
                                                        rate A the core clock can stop with that request still in the
                                                        core's synchronizer. After the release the mux restarts the
                                                        core clock within three falling clk_a edges, 3.3 ns after the
                                                        pin at most, and two or three core edges flush the
                                                        synchronizer. The register side performs nothing before the
                                                        third rising clk_cfg edge, at least 10 ns after the pin, so
                                                        the cut request has fallen in the core with either count. At
                                                        the ports the resent configuration arrives two clk_cfg cycles
                                                        earlier, in STATUS[7:4] and in a channel that it starts. The
                                                        documents give only the earliest edge (specification, section
                                                        8.1) and the 150 ns bound (interface, section 4).
41/12      bit 0 of ``6'd12`` inverted in ``pdelay <    Argued, equivalent. The bound becomes 13, so only PDELAY 12
           6'd12`` of channel 1's ``span``              changes the condition, and both branches then give 12. span is
           (dbe_product_delay.sv:33)                    the only use of the constant.
41/13      the clk_scan net stuck at 1 at pin A of      Gap, seen in scan test only. With test_mode at 0 the scan gate
           ``u_tx_test_mux.u_nand_scan``                gives 1 either way. With test_mode at 1 the transmit tree
           (dbe_test_mux.sv:22)                         stays at 1, and both transmit stages neither capture nor
                                                        shift. No testbench run sets test_mode, and sign-off's
                                                        equivalence proofs hold it at 0. The scan shift simulation of
                                                        the netlist catches the same fault in a layout (chains 8 and
                                                        9), but the mutant check runs the testbench only. The missing
                                                        test is a capture phase at the end of the tx_bus run, with
                                                        test_mode 1, scan_en 0 and clk_scan at 10 ns, inputs changed
                                                        3 ns after each clk_scan edge (interface, section 7).
                                                        tx_out_data and tx_out_valid, read 3 ns before each edge, must
                                                        equal tx_in_data and tx_in_valid of two edges earlier.
41/94      START_CYCLES 8 becomes 9 in channel 0        Argued, within the documents. Each start holds channel 0 in
           (dbe_channel_ctrl.sv:130)                    reset for nine core edges instead of eight, which is still at
                                                        least eight (specification, section 7.4), and its tap load
                                                        comes one edge later. Validity counts from the channel's own
                                                        release, so every valid sample still equals the arithmetic
                                                        and depends only on codes taken in after the start. The
                                                        output cycles are common to all channels, so the first valid
                                                        sample comes in the same output cycle or in the next one. The
                                                        specification bounds that sample from the start (section 5),
                                                        and the start from the write (150 ns), but fixes neither to
                                                        the cycle.
=========  ===========================================  ==============================================================

The verdicts were checked on copies that are not kept. The RTL and the
testbench were copied and built in Verilator 5.046, with each of the five
mutants planted behind a run-time flag in the one instance that its draw
names, so that the copy without a flag is the design. Probes in the copy's
top level timed each channel start against the first valid sample and each
first snapshot after rst_cfg_n against the core's request synchronizers.
The netlist runs took the routed netlist of release 1.2 and its delays from
the release 1.2 sign-off build (run record "Release 1.2 sign-off", section
3), with the mutant written into a copy of the netlist, and used the
options of the own checks. The results are listed below.

=======  ================================================  ================================  ================================
Mutant   Run on the copy                                   Design                            Mutant
=======  ================================================  ================================  ================================
all      the twelve testbench runs, with each flag alone   BENCH PASS in every run           BENCH PASS in every run, for each
                                                                                             of the five
37/12    200-switch netlist simulation, SS maximum         ``SWITCH PASS``, shortest pulse   ``switch FAIL``, 217 high pulses
         delays, ``u_buf_flop_b`` made an inverter that    470.471 ps, 157 timing-check      of 86.864 ps, 302 timing-check
         keeps the buffer's delays                         violations, all on the listed     violations, 6 of them outside
                                                           stages (release 1.2 build)        the listed stages
37/12    the clock mux alone, 40 switches, with 40 ps      shortest pulse 471 ps             20 high pulses of 55 ps, one at
         clock to output and 12 to 15 ps per gate                                            each handover from rate B
37/22    probe on the first snapshot after each release    launched 30.3 to 34.9 ns after    launched 20.3 to 24.9 ns after
         of rst_cfg_n                                      the pin, synchronizers at 0       the pin, synchronizers at 0
41/13    the transmit bus in scan capture, as in the       37 words compared, none wrong     all 37 wrong (unknown)
         missing test, 40 clk_scan cycles
41/13    scan shift simulation of the routed netlist,      ``scan PASS``, 16 chains          ``scan FAIL``, 2 of 16 chains
         pin A of ``u_tx_test_mux.u_nand_scan`` tied to 1  (release 1.2 build)               (8 and 9, 501 of 501 bits wrong)
41/94    probe from each start of channel 0 to its first   40 to 42 cycles after the start   41 to 43 cycles. Of 67 starts
         valid sample, less the larger of QDELAY and       in 81 starts, against the bound   paired with the design's, 35 in
         JDELAY and less twice ODELAY                      of 48                             the same cycle, 32 two later
=======  ================================================  ================================  ================================

In the rst_cfg_n probe, the mux gave the first core edge 2.4 to 3.3 ns after
the pin rose and the register side left reset 5.1 to 9.9 ns after it, over
78 releases in the twelve runs. The core's request synchronizers held 0 at
every first launch (248, four channels at 62 releases) in both copies. The
launch times above are those of the 49 releases with the core out of reset.
In the zero-delay copy the mutant of 37/12 gives the mux output a pulse of
no width at each handover from rate B, and the clock mux run without delays
counted 20 of them.

The equivalence of 41/12 was proved with Yosys 0.69 on the module
``dbe_product_delay`` and a copy with 13 in place of 12. ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_induct`` proved all 55 compare points,
and ``equiv_status -assert`` passed. A copy with 11 in place of 12, which
changes span at PDELAY 11, failed with 3 unproven points, span[0] among
them.

Survivors now stand at 12 (gap) and 22 (argued) for seed 37, and 13 (gap)
and 12 and 94 (argued) for seed 41.

7.2 Seeds 43 and 47
-------------------

Seeds 43 and 47 were each drawn once on the final testbench (commit
2c0bcdf), with ``signoff run signoff/zurna_dbe.toml --only mutants --seed N
-j 3``. The check's scores are listed below. Both draws pass the bars of 85%
over all modules and 70% in control logic.

====  ==========  ===========  ================================  ========
Seed  All         Control      Survivors                         Time (s)
====  ==========  ===========  ================================  ========
43    30 of 30    19 of 20     103 (control)                     570
47    27 of 30    17 of 20     0, 16, 23 (all); 93, 96, 108      531
                               (control)
====  ==========  ===========  ================================  ========

By the check's own rule, seed 43 set aside mutants 24 (all) and 92
(control) and drew others in their place, and seed 47 set aside mutant 22
(all). Seed 43 proved mutant 28 equivalent. Seed 47 counted five mutants
as caught because their runs hung (4, 13, 30, 95 and 105).

Each survivor was read against the RTL, the Zurna-DBE specification and
the interface document. The way the check planted it was read from the
draw's ``mutated.v``, where every mutant is an OR or AND-NOT with one bit of
the mutant select on a single net of the flattened design. Three are gaps in
the testbench (47/108 a narrow one), three cannot be seen at the ports or
stay within the documents' rules, and one, 47/23, was not analysed in full
and stays open as a possible gap.

=========  ===========================================  ==============================================================
Mutant     Change                                       Verdict
=========  ===========================================  ==============================================================
43/103     ``read_ready`` of channel 3's output delay   Argued, equivalent. The select bit forces the flop's output to
           stuck at 0 (dbe_output_delay.sv:100), at     0 at both of its loads, so the mutant removes read_ready. A
           both loads of the flop output                read issued one cycle after its trigger event returns two
                                                        cycles later, and read_capture takes it at once if the next
                                                        event comes within three cycles of the trigger. read_ready is
                                                        set only after a gap of four or more cycles. A running
                                                        channel's samples are 2 cycles apart, or 3 across a slip
                                                        (specification, section 7.5), and a stopped clock stops the
                                                        count as well. This is the argument of 11/93 (record "Mutant
                                                        draws and DRC draws after release 1.0", section 3), where a
                                                        copy showed that no run set read_ready.
47/0       ``!readback_acknowledge`` stuck at 1 in      Argued, within the documents' rules. This is the change of
           ``take`` of channel 2's tap receiver         survivor 101 of the recorded draw, in channel 2. The receiver
           (dbe_tap_receiver.sv:31)                     takes the copy again in every clk_cfg cycle while it sees the
                                                        request. The core changes its copy, with its current flag
                                                        and generation, only while both its request and the
                                                        synchronized acknowledge are low, so a second take loads the
                                                        same copy. Only a ``rst_cfg_n`` that drops the acknowledge
                                                        with the core clock stopped within two core edges of its rise
                                                        lets the receiver miss a low phase. It then shows a newer
                                                        whole copy for about two clk_cfg cycles, which the interface
                                                        document allows (section 5, a read of ATAP while a copy
                                                        arrives). Record "Surviving mutants and short rst_cfg_n
                                                        pulses", section 3.
47/16      ``ram_write`` of channel 0's output RAM      Argued, as for 29/25. The select bit reaches only the macro's
           stuck at 1 at the macro's we_in              we_in, so read_returning still sees a read. Every read becomes
           (dbe_ram_256x64.sv:12)                       a write of the word being assembled, and the macro returns the
                                                        word that a write replaces, so the read data are right. The
                                                        read of word A comes ODELAY - 5 samples after its regular
                                                        write, and the next regular write of A comes 1029 - ODELAY
                                                        samples after the read, before the next read of A 1024
                                                        samples later (at ODELAY 5 both fall at one event, the write
                                                        first). The word that the mutant writes is never read. Words
                                                        written before a start serve only invalid samples.
47/23      ``hold_off`` stuck at 0                      Not analysed in full. In ``mutated.v`` the select bit cuts the
           (dbe_register_port.sv:132), on the whole     one hold_off net, so all four senders and the hold-off counter
           net                                          lose it, not channel 0's sender alone. After ``rst_cfg_n``
                                                        the first snapshot can then launch at the first clk_cfg cycle
                                                        out of reset instead of four cycles later. The hold-off lets
                                                        the core see a request that the reset cut off fall before a
                                                        new snapshot changes. Without it, the core can accept the old
                                                        request while the new snapshot changes, or take the old
                                                        request's acknowledge for the new one, and a core copy that
                                                        differs from the reset registers would be visible in the
                                                        samples and STATUS[7:4]. Whether the timing of section 8.1 of
                                                        the specification (core clock back 2 falling clk_a edges after
                                                        the release, register side 2 or 3 rising clk_cfg edges)
                                                        leaves such a window was not settled. The test that would
                                                        decide it is a resets run step with a configuration transfer
                                                        in flight at a minimum-length ``rst_cfg_n``, the release
                                                        stepped over the clk_cfg and clk_a phases, checking that every
                                                        channel then runs on the reset values and ATAP follows the
                                                        loaded taps.
47/93      ``reset_b`` of the clock mux stuck at 0      Gap. Branch B no longer sees ``rst_cfg_n``. With rate B in
           (dbe_clock_mux.sv:137), at all four loads    use it keeps the core clock running until it loses the token
                                                        (branch A resets its flag to 0, seen 2 falling clk_b edges
                                                        later) or until the reset rate request reaches it, 22.7 ns
                                                        after the pin falls (specification, section 8.1), and then
                                                        drains. If A's flag was already 0, en_b clears about 33 ns
                                                        after the pin falls, against 10.7 ns in the design, and
                                                        smp_valid keeps rising for about 20 ns longer. The interface
                                                        document (section 6) and the specification (section 7.3) stop
                                                        the core for the reset with smp_valid at 0. The 50 ns minimum
                                                        pulse still keeps en_a off until en_b clears, so the handover
                                                        after the release is normal. The missing test runs traffic at
                                                        rate B after an even number of handovers (token flag of A at
                                                        0), asserts ``rst_cfg_n`` and requires smp_valid to stay 0 and
                                                        smp_data to hold from 11 falling clk_b edges after the pin
                                                        falls. It belongs in the resets run.
47/96      ``launch`` stuck at 1 as the enable of       Gap. sent_adapt follows ADAPT in every clk_cfg cycle instead
           channel 2's ``sent_adapt``                   of at the launch. An ADAPT change launched in the cycle after
           (dbe_config_sender.sv:82)                    its write still turns the generation over. One that waits for
                                                        a transfer in flight, the hold-off or the core reset does not,
                                                        so a copy taken before the core applied it is not marked
                                                        stale. STATUS[6] then returns to 0 as soon as the transfer
                                                        ends, which breaks the interface document, section 4 (STATUS
                                                        bit 4 + c stays 1 after an ADAPT change until the copy was
                                                        taken after the core applied it). Section 8 already
                                                        lists the ADAPT change as untested. The missing test belongs
                                                        in the registers run. With ADAPT at 1 on each channel, a TAP
                                                        write starts a transfer and ADAPT 0 is written during it, the
                                                        launch stepped over the clk_cfg cycles of the read-back loop
                                                        as in the 23/92 test. STATUS and ATAP are then read in turn,
                                                        and after the first STATUS read with bit 4 + c at 0 every ATAP
                                                        word must stay fixed, since the taps no longer move.
47/108     ``load_pending`` stuck at 0 in the reload    Gap, narrow. The quiet count keeps counting while a load waits
           of channel 2's ``quiet_count``               for the channel start, and tap_load reloads it only at the
           (dbe_channel_ctrl.sv:193)                    load. A copy taken in that wait is marked current although it
                                                        holds the taps from before the load. After a load command the
                                                        stale generation hides it, unless a second load or ADAPT change
                                                        launches before the copy is replaced. A first configuration
                                                        after ``rst_core_n`` turns the generation over only after an
                                                        odd number of earlier loads, so there nothing hides it. The
                                                        count starts at 15 at the accept and reaches 0 before the load
                                                        only when an enable rise restarts the start count 7 or 8 core
                                                        edges after the accept. STATUS[10] then reads 1 with ATAP
                                                        holding the taps from before the first configuration, against
                                                        the interface document, section 3.3 (a current copy was taken
                                                        after the last tap load). The missing test belongs in the
                                                        resets run. With channel c disabled and ADAPT at 0, it releases
                                                        ``rst_core_n``, enables the channel at core-cycle steps around
                                                        the arrival of its configuration, reads STATUS and ATAP in turn,
                                                        and requires every ATAP read after a STATUS read with bit 8 + c
                                                        at 1 to return the programmed taps.
=========  ===========================================  ==============================================================

No copy of the RTL was planted or simulated for these survivors. The runs
that would show each mutant are listed below. The design and mutant
columns stay empty because the runs were not made.

=======  ==============================================================  ==============  ==============
Mutant   Run on a copy                                                   Design          Mutant
=======  ==============================================================  ==============  ==============
43/103   all twelve runs, with a monitor on read_ready of channel 3      not run         not run
47/23    resets, minimum-length ``rst_cfg_n`` with a transfer in         not run         not run
         flight, release stepped over the clk_cfg and clk_a phases
47/93    resets, ``rst_cfg_n`` under traffic at rate B with A's token    not run         not run
         flag at 0, smp_valid checked from 11 falling clk_b edges
47/96    registers, ADAPT 1 to 0 written during a transfer, launch       not run         not run
         stepped over the read-back loop
47/108   resets, enable stepped around the first configuration after     not run         not run
         ``rst_core_n``, STATUS and ATAP read in turn
=======  ==============================================================  ==============  ==============

The draws' own results are the only simulations of these mutants. Each
survivor passed all twelve runs of the bench in its draw, as
``mutants.csv`` gives it. The arguments for 43/103, 47/0 and 47/16 rest on
reading the RTL and the earlier records of the same changes, and no proof
was run for them. The timing windows given for 47/93 and 47/108 were worked
out from the RTL and the specification's section 8.1, and were not seen in
simulation. 47/23 is left open. No test was added, so the testbench still
misses 47/93, 47/96 and 47/108, and perhaps 47/23.

7.3 Seeds 23 and 29 again
-------------------------

The draws of seeds 23 and 29, which found the four gaps, were run again on
the final testbench (commit 2c0bcdf) with the same command, each on three
cores. Each of the four survivors is now caught by the sign-off command's
own mutant, in the run that holds its test.

====  ==========  ===========  ====================================  ========
Seed  All         Control      Survivors                             Time (s)
====  ==========  ===========  ====================================  ========
23    30 of 30    19 of 20     93 (control)                          420
29    27 of 30    18 of 20     9, 25, 27 (all); 91, 93 (control)     535
====  ==========  ===========  ====================================  ========

=======  ===========  ============
Mutant   Verdict      Run
=======  ===========  ============
23/11    caught       delays
23/92    caught       registers
23/106   caught       rate_switch
29/90    caught       resets
=======  ===========  ============

The survivors left are those argued in run record "Mutant draws and DRC
draws after release 1.0", sections 5 and 6.

7.4 Recorded draw
-----------------

The recorded draw (no seed) on the final testbench, in the function step of
CI on a clean clone of commit 72f1003 (``--only
lock,design,bench,coverage,mutants``, 285 s), scored 30 of 30 (100%) and 19
of 20 (95%), above the bars of 85% and 70%. Its one survivor is control
mutant 101, argued in run record "Mutant draws and DRC draws after release
1.0". Coverage stayed at 100% of lines and branches, and the bench took
5.7 s of the 40 s budget.

8 Not checked
=============

The four tests were first shown on mutants planted by hand in copies of the
RTL. For 23/106 that planting was not the sign-off command's, and the
command's own mutant survived the first form of the test (section 4.1).
The 23/92 test catches its
mutant in one loop phase only, two trials of twelve on channel 1, and its
reach depends on the read-back loop staying near six clk_cfg cycles. The
29/90 test sees its mutant only at the phases where the early run's first
sample comes before the configuration, six of twelve here. The new rule on
STATUS[4 + c] also covers an ADAPT change, which no new test exercises. The
stopped-clock test covers a load command and tap writes during the stop;
other register writes during the stop are covered by the rule only.

No test was added for the gaps 37/12 and 41/13, because the draws on the
final testbench (section 7.2) were named before the analysis ended, so the
testbench still misses both. Neither can be
seen in the zero-delay functional runs that the mutant check makes: 37/12
needs cell delays and 41/13 needs test_mode at 1. The switch run of 37/12
used the SS maximum delays alone, one of the six delay sets of the own
check, and modelled the inverted pin as an inverter cell with the buffer's
delays. The clock mux run alone used assumed delays, not the kit's. The five
mutants were planted by hand in a copy and not through the sign-off
command's mutant check, and the draws of seeds 37 and 41 were not repeated
on the final testbench. The case that the
hold-off of 37/22 covers, a request cut off by rst_cfg_n while the core clock
stops before the core sees it fall, was not produced in any run, and the
argument rests on the clock mux's restart time. The first valid sample of
41/94 was measured in the twelve runs only, and the margin of five cycles to
the bound was not shown for every phase of a start.
