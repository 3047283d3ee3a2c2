..
   ------------------------------------------------------------------
   mutant_draws.rst   Fresh mutant draws and DRC draws after release 1.0
   ------------------------------------------------------------------

=============================================
Mutant draws and DRC draws after release 1.0
=============================================

1 Runs
======

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic. The recorded draw (no ``--seed``) passed at release
1.0 with 30 of 30 and 19 of 20. Three other draws, seeds 7, 11 and 13, were
run on the RTL and testbench of release 1.0 with
``signoff run signoff/zurna_dbe.toml --only mutants --seed N``, each on four
cores in about 3.5 minutes. Each passed the bars of 85% and 70%, but left
survivors that the recorded draw does not show. The testbench then gained
the runs odelay_events and reset_release and checks in the resets and
gating runs, and the three draws were repeated on the final testbench
(section 4). Seeds 23 and 29 were chosen before any run of them and were
run once, after the testbench was final (section 5). The RTL did not change.

2 Draws on the release 1.0 testbench
====================================

The scores as the check gave them are listed below.

====  ==========  ===========  ===================================================
Seed  All         Control      Survivors
====  ==========  ===========  ===================================================
7     27 of 30    17 of 20     3, 18, 24 (all); 93, 102, 109 (control)
11    29 of 30    18 of 20     24 (all); 93, 95 (control)
13    26 of 30    17 of 20     8, 9, 15, 22 (all); 91, 100, 107 (control)
====  ==========  ===========  ===================================================

3 Survivors and the tests that answer them
==========================================

Each survivor is listed below with what it changes and the test that now
catches it, or the reason why no port can show it. The tests were derived
from the Zurna-DBE specification and the interface document; the RTL was
read only to find why a mutant survived.

=========  ===========================================  ==============================================================
Mutant     Change                                       Verdict
=========  ===========================================  ==============================================================
7/3        ``u_ctrl0.configured`` stuck at 1 in the     Caught by the resets run. After a joint release of
           quiet count (dbe_channel_ctrl.sv:193)        ``rst_core_n`` and ``rst_cfg_n``, every ATAP copy that
                                                        STATUS[11:8] marks current must hold the taps of the first
                                                        configuration. The mutant marks an old copy current.
7/18       ``u_reset_tx.sync_stage1`` never reset       Caught by reset_release. tx_in_valid is held high from the
           (dbe_reset_sync.sv:13)                       release, and the first word passed must be the one captured
                                                        at the third clk_tx edge (interface, section 6).
7/24       ``!cfg_we`` stuck at 1 in ``read_hold``      Caught by reset_release: cfg_rdata must be 0 on every write
           (dbe_register_port.sv:73)                    acknowledge.
7/93       ``u_ctrl1.accept`` stuck at 1 in the PDELAY  Survives. PDELAY reaches the core copy at the first core edge
           copy (dbe_channel_ctrl.sv:95)                after the snapshot is launched, about two edges before the
                                                        rest. Only the first LMS update after a change can use the
                                                        products of the neighbouring cycle. The specification lets a
                                                        PDELAY change apply from the cycle in which the core copy is
                                                        updated, within 150 ns, so no test from the documents can
                                                        fix that cycle.
7/102      ``read_returning || read_ready`` inverted    Caught by odelay_events.
           (dbe_output_delay.sv:105)
7/109      bit 3 of ``product_fill + 1`` stuck at 1     Caught by the gating run. With PDELAY 63, the channels are
           (dbe_estimator.sv:90)                        disabled, the codes made constant, and each channel enabled
                                                        with ADAPT set. Every product after the enable is 0, so
                                                        ATAP must not move (specification, section 3.3).
11/24      ``ram_enable`` of channel 1's output RAM     Survives, power only. An idle read can change the RAM output
           stuck at 1 (dbe_ram_256x64.sv:12)            only while a returned word waits for a sample 4 or more
                                                        cycles after its trigger. A running channel's samples are 2
                                                        cycles apart, or 3 across a slip (section 7.5), and a
                                                        disabled channel's clock is stopped.
11/93      ``!read_capture`` stuck at 0 in              Survives for the same reason. read_ready is set only after
           ``read_ready`` (dbe_output_delay.sv:105)     such a gap.
11/95      ``tap_hit`` stuck at 1                       Caught by reset_release: writes to ATAP and to the unmapped
           (dbe_register_file.sv:62)                    offsets 5 to 7 must leave STATUS[7:4] at 0.
13/8       ``sent_adapt`` value inverted                Caught by reset_release: STATUS[8 + c] must stay 1 through a
           (dbe_config_sender.sv:78)                    PDELAY transfer, with writes 0 to 3 cycles apart.
13/9       ``use_ram`` stuck at 1 in ``read_request``   Survives. With ODELAY 1 to 4 the RAM is read but never
           (dbe_output_delay.sv:66)                     written, and the read word serves only ODELAY 5 and up. A
                                                        change of ODELAY restarts the channel, which reloads the
                                                        word before its first valid sample.
13/15      slot counter reset value 0 becomes 16        Survives. Every address of the code and product lines comes
           (dbe_estimator.sv:69)                        from the slot counter, and 16 is even, so each read after a
                                                        start returns the word written after that start. Only words
                                                        from before the start move, and every sample that depends on
                                                        them is invalid (section 5).
13/22      ``rate_on_seen[0]`` stuck at 1 (STATUS)      Caught by reset_release: while the core clock still runs at
           (dbe_register_port.sv:112)                   the old rate, STATUS[1] must show the switch pending.
13/91      ``read_returning`` stuck at 1                Caught by odelay_events.
           (dbe_output_delay.sv:105)
13/100     ``start_count[2]`` inverted in the count     Survives, equivalent at the ports. From 8 the count runs 8,
           (dbe_channel_ctrl.sv:133)                    11, 14, 9, 12, 7, 2, 5, 0 and is nonzero for exactly eight
                                                        steps, as the design's 8 to 0. Only ``start_count != 0`` is
                                                        used.
13/107     ``read_ready`` inverted                      Caught by odelay_events.
           (dbe_output_delay.sv:100)
=========  ===========================================  ==============================================================

The reasons for 11/24 and 11/93 were also checked in simulation, on a copy
of the RTL that is not kept: no run of the testbench set ``read_ready``,
no gap of 4 cycles between samples occurred, and 104 gaps of 3 occurred in
odelay_events. The same copy with 93 or 24 on every channel passed
odelay_events. The reason for 13/15 rests on the argument above and was not
simulated.

4 Draws on the final testbench
==============================

The three draws were repeated on the final testbench, in a clean clone of
commit f6a77ae, each on two cores in 4.5 to 6 minutes. The ten caught
survivors of section 3 failed the runs named there, as ``mutants.csv``
gives them, and the five argued ones survived.

====  ==========  ===========  ==========================  =====================
Seed  All         Control      Survivors                   Before (section 2)
====  ==========  ===========  ==========================  =====================
7     30 of 30    19 of 20     93 (control)                27 of 30, 17 of 20
11    29 of 30    19 of 20     24 (all); 93 (control)      29 of 30, 18 of 20
13    28 of 30    19 of 20     9, 15 (all); 100 (control)  26 of 30, 17 of 20
====  ==========  ===========  ==========================  =====================

The recorded draw passed in the release 1.1 sign-off with 30 of 30 and 19 of
20, its survivor being mutant 101 of the run record "Surviving mutants and
short rst_cfg_n pulses".

5 New draws
===========

Seeds 23 and 29 were run once, in the same clone, after the testbench was
final, each on three cores in 3 to 4 minutes. No test was written or changed
after them. Their scores as the check gave them are listed below.

====  ==========  ===========  ==========================================
Seed  All         Control      Survivors
====  ==========  ===========  ==========================================
23    29 of 30    17 of 20     11 (all); 92, 93, 106 (control)
29    27 of 30    17 of 20     9, 25, 27 (all); 90, 91, 93 (control)
====  ==========  ===========  ==========================================

Both pass the bars. The draws set aside mutant 90 (seed 23, control) and 22
(seed 29, all) by the check's own rule, as changing only a RAM's idle pins,
and seed 29 proved one control mutant equivalent. The survivors are listed
below as the check named them. They were not answered, and only 29/25 and
29/91 were looked at.

=========  ===============================================================
Mutant     Change
=========  ===============================================================
23/11      ``span[1]`` inverted in ``span == 1`` of channel 3's jitter code
           line (dbe_code_delay.sv:64)
23/92      ``!load_pending && !tap_load`` stuck at 1 in channel 1's
           ``applied_generation`` (dbe_channel_ctrl.sv:206)
23/93      ``take`` inverted as the condition of channel 3's ATAP copy
           (dbe_tap_receiver.sv:55)
23/106     ``launch`` stuck at 1 as the condition of channel 0's snapshot
           (dbe_config_sender.sv:67)
29/9       ``y_valid`` inverted in ``y_valid && delay_reached`` of channel
           2's output delay fill state (dbe_output_delay.sv:139)
29/25      ``ram_write`` of channel 0's output RAM stuck at 1
           (dbe_ram_256x64.sv:12)
29/27      ``sum[2]`` stuck at 0 in a carry compare of channel 1's error
           filter tree (dbe_error_filter.sv:115)
29/90      ``!configured_next`` stuck at 0 in channel 2's
           ``hold_reset_next`` (dbe_channel_ctrl.sv:141)
29/91      ``use_ram`` stuck at 1 in channel 2's ``read_request``
           (dbe_output_delay.sv:66), the change of 13/9 in another draw
29/93      ``owner_b`` stuck at 1 in ``~owner_b`` of the clock mux's
           ``stop_b`` (dbe_clock_mux.sv:139)
=========  ===============================================================

29/91 is the change argued for 13/9 in section 3. 29/25 turns every read of
the output RAM into a write of the word being assembled. The macro returns
the word that a write replaces, so the read data stay right, and each word
is read only once, before its next regular write, so the corrupted word is
never read. The other eight are analysed in section 6.

6 Survivors of the new draws
============================

Both draws were run again with ``--seed 23`` and ``--seed 29`` and ``-j 3``
on three cores, in 400 s and 436 s, and gave the scores and survivors of
section 5. Each of the eight survivors that section 5 left open was read
against the RTL, the specification and the interface document. Four are
gaps in the testbench, and four cannot be seen at the ports.

=========  ===========================================  ==============================================================
Mutant     Change                                       Verdict
=========  ===========================================  ==============================================================
23/11      ``span[1]`` inverted in ``span == 1`` of     Gap. The jitter line's span is JDELAY + 2, so the mutant
           channel 3's jitter code line                 matches span 3 and takes the codes of JDELAY 1 from the first
           (dbe_code_delay.sv:64)                       register, two cycles early. The delays run gives JDELAY 1 to
                                                        channels 0 to 2 only. A delays run with each short delay, 0 to
                                                        3 on both lines, on every channel would catch it.
23/92      ``!load_pending && !tap_load`` stuck at 1    Gap. A copy taken between the accept of a load and the load
           in channel 1's ``applied_generation``        itself carries the new generation, so STATUS[5] clears while
           (dbe_channel_ctrl.sv:206)                    ATAP still holds the taps from before the load (STATUS[9] is
                                                        0). Copies and accepts both fall at the third core edge after
                                                        a clk_cfg edge, so the window is hit only when the load waits
                                                        for a channel start. The missing test carries a load and a
                                                        QDELAY change in one transfer, with ADAPT at 0, launches it in
                                                        each clk_cfg cycle of the read-back loop and reads STATUS and
                                                        ATAP in turn. Once STATUS[5] reads 0, the next ATAP read must
                                                        return the loaded tap.
23/93      ``take`` inverted as the condition of        Argued. The receiver copies the core's held copy at every
           channel 3's ATAP copy                        clk_cfg edge except the take, so ATAP can show a newer copy up
           (dbe_tap_receiver.sv:55)                     to one read-back handshake before the flags that describe it.
                                                        Every change of the working taps is preceded on the register
                                                        side by a flag that marks the copy not current (the load
                                                        request at the COMMAND write, the generation at the launch of
                                                        an ADAPT change, the first copy after rst_core_n). Each word
                                                        read is therefore a whole copy of recent taps, and a copy
                                                        marked current holds the working taps, as for mutant 101 of
                                                        "Surviving mutants and short rst_cfg_n pulses". The mutant
                                                        does break the crossing's qualification, which only a
                                                        structural check of the crossing can show.
23/106     ``launch`` stuck at 1 as the condition of    Gap. The snapshot and its load flag follow the registers in
           channel 0's snapshot                         every clk_cfg cycle. With the core clock running the core
           (dbe_config_sender.sv:67)                    takes the snapshot within three core edges, before the next
                                                        clk_cfg edge. With the core clock stopped the load flag falls
                                                        one clk_cfg cycle after the launch, so the load is lost. The
                                                        missing test programs new taps, switches to a stopped clk_b,
                                                        writes a load command while STATUS[1] is 1 and restarts clk_b.
                                                        The samples must then follow the new taps, and ATAP must
                                                        return them.
29/9       ``y_valid`` inverted in ``y_valid &&         Argued, equivalent. read_count holds 2 from the event that set
           delay_reached`` of channel 2's fill state    it (or from the channel reset for ODELAY 0) until the next
           (dbe_output_delay.sv:139)                    event. Events are at least two cycles apart, because a slip
                                                        holds the phase low, and the first comes more than ten cycles
                                                        after the channel reset. The mutant sets the fill flag in the
                                                        empty cycle before the event at which the design sets it, and
                                                        smp_valid at that event already follows delay_reached.
29/27      ``sum[2]`` stuck at 0 in ``sum[8:0] >        Argued, equivalent. The compare changes only where sum[8:0] +
           ~carry[8:0]`` of channel 1's phase 0 tree    carry[8:0] is 512 to 515 with sum[2] set. Bits 2 to 0 of the
           (dbe_error_filter.sv:115)                    tree's carry word are 0 for every input, so in that range
                                                        sum[2:0] is 0 to 3. A SAT proof of the error filter with
                                                        ERR_TAPS 3, with every product, held product and tap free,
                                                        showed both facts for phase 0.
29/90      ``!configured_next`` stuck at 0 in channel   Gap. Channel 2 leaves reset with the core instead of with its
           2's ``hold_reset_next``                      first configuration and runs on the defaults until it arrives.
           (dbe_channel_ctrl.sv:141)                    After rst_core_n alone the configuration arrives 13 to 17 core
                                                        edges after the release, long before a sample. When rst_core_n
                                                        is released 10 ns before rst_cfg_n, it arrives 30 to 34 edges
                                                        after, and the early run's first sample can pass before the
                                                        start clears it. The resets run makes that release with
                                                        constant codes, where the early sample equals the expected
                                                        one. The missing test sweeps the same release over the core
                                                        clock phase with code traffic and the sample check on, and
                                                        requires smp_valid to stay 0 until the channel's first valid
                                                        sample after its configuration.
29/93      ``owner_b`` stuck at 1 in ``~owner_b`` of    Argued. stop_b acts only while en_b is on or in reset, and
           the clock mux's ``stop_b``                   reset_b stays in it. en_b rises only while branch B owns the
           (dbe_clock_mux.sv:139)                       token, B's token flag holds while en_b is on, and A hands the
                                                        token over only while it owns it, so B keeps the token while
                                                        en_b is on. Only an rst_cfg_n pulse under the minimum length
                                                        (specification, section 8.3) can break that, and then the
                                                        reset of CONTROL.rate to A sets stop_b two falling clk_b edges
                                                        later.
=========  ===========================================  ==============================================================

The four gaps were shown in simulation, on a copy of the RTL and testbench
that is not kept, built in Verilator 5.046. Each mutant was switched on in
its own instance only, and each missing test was written as a run of that
copy. The results are listed below, each from one run of the design and one
of the mutant.

=======  ================================================  ===============================  ===============================
Mutant   Run on the copy                                   Design                           Mutant
=======  ================================================  ===============================  ===============================
23/11    delays, channel columns of the plan rotated so    BENCH PASS                       41 sample mismatches on
         that channel 3 gets JDELAY 1                                                       channel 3
23/92    60 loads with a QDELAY change, launch stepped     no old tap read                  old tap read after STATUS[5]
         over six clk_cfg cycles                                                            cleared in 5 of 60
23/106   load command of channel 0 with clk_b stopped      BENCH PASS                       41 sample mismatches on
                                                                                            channel 0
29/90    12 releases of rst_core_n 10 ns before            first smp_valid[2] 73 to 77      smp_valid[2] at 35 edges in
         rst_cfg_n, phase stepped by 0.41 ns               core edges after the release     5 of 12
=======  ================================================  ===============================  ===============================

The read-back loop takes six clk_cfg cycles, so loads written a fixed number
of cycles apart kept one phase to it, and the 23/92 run steps the launch by
whole clk_cfg cycles. With the same steps and no QDELAY change the mutant
read no old tap in 60 loads, as the window above predicts. The rule that
23/92 breaks is not written down. The interface document ties STATUS[7:4] to
transfers in flight, not to the ATAP copy, although the testbench already
expects a fresh copy once STATUS[7:4] reads 0.

Survivors now stand at 11, 92 and 106 (gaps) and 93 (argued) for seed 23,
and 90 (gap) and 9, 25, 27, 91 and 93 (argued) for seed 29.

7 DRC draws
===========

The DRC deck of the sign-off command runs on 58 of the die's 288 windows,
and ``--seed`` draws others. ``signoff run signoff/zurna_dbe.toml --only drc
--seed N`` ran on the release 1.0 layout (clean build of commit 638e4cf) with
seeds 2, 3 and 4, one core each, in 37 to 40 minutes. Each passed
(``PASS  drc  3 of 3 items passed``), and its markers in the rule classes
that sign-off does not judge are counted below for the three via rules.

====  ============  ============  ============
Seed  V4.M5.AUX.2   V5.M6.AUX.2   V6.M7.AUX.2
====  ============  ============  ============
2     6,422         4,680         3,724
3     6,490         4,322         4,396
4     6,425         4,607         4,018
All   19,337        13,609        12,138
====  ============  ============  ============

Each rule asks for a cut exactly as wide as the metal above it, measured
across that metal. Every V6.M7.AUX.2 marker is a 32 nm square, the size of a
V6 cut, and every V4.M5.AUX.2 marker a 24 nm square. A cut under a supply
strap wider than itself breaks the rule, so the M7 straps of 0.544 um break
it at every V6 cut, as the stock grid's M5 and M6 straps do at V4 and V5.

8 Not checked
=============

The new draws measure the testbench on 100 mutants that it was not written
against. Four of their survivors show gaps in the testbench (section 6), and
no test was added for them, so the testbench still misses those faults. The
arguments for 23/93, 29/9 and 29/93 were not simulated, and the proof for
29/27 covers phase 0 of the error filter, where the mutant lies. Mutant 7/93
can be seen at the ports in principle, in the first LMS update after a PDELAY
change; the testbench does not fix that cycle because the documents do not. Around a
rate switch the testbench finds core edges from changes of smp_valid and
smp_data, so odelay_events keeps one channel at ODELAY 0 during each switch,
and the other three cover the delay classes in turn.
