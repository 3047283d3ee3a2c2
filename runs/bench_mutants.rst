..
   ------------------------------------------------------------------
   bench_mutants.rst   Mutant survivors and short rst_cfg_n pulses
   ------------------------------------------------------------------

==============================================
Surviving mutants and short rst_cfg_n pulses
==============================================

1 Runs
======

The testbench went through
``signoff run signoff/zurna_dbe.toml --only lock,design,bench,coverage,mutants``
(``make function``) on the committed RTL at ``ERR_TAPS`` = 3 three times:
before and after the change to the gating run, and once more on the RTL with
the ATAP ``copy_valid`` flag, after the ATAP reset checks of section 4 were
added. Each run was held to three cores and took 5.0, 3.5 and 4.5 minutes.
For section 4 the ten runs were also built in Verilator as sign-off builds
them, once with the ``rtl/`` folder of the commit before the flag and once
with the current one. The project's own switch, insertion, skew and
floorplan checks then ran on the routed layout of the committed design (its
final DEF and the flow's extraction), the six switch runs in two batches of
three.

2 Channel gate test enable
==========================

With the test enable of ``u_gate0.u_icg`` stuck at 1 the gate stays open, so
a disabled channel 0 keeps running behind the east transport register, which
masks its samples. The specification stops a disabled channel's clock, and
the interface document lets a load reach a disabled channel's working taps
and then closes the gate again. Through the ungated read-back handshake the working taps are
the one thing at the ports that a running channel changes, and only while it
adapts.

The gating run now sets ADAPT on every channel, disables all four and reads
every ATAP copy twice, 400 core cycles apart. It then programs new taps,
loads them while the channels are still disabled and adapting, and requires
every ATAP word to read the programmed value, again 400 cycles later. A core
reset brings the checkers back to the programmed taps before the channels are
enabled. The mutant now fails the gating run, with channel 0's taps moving by
up to 27 LSB while disabled and missing the loaded values::

    ERROR 4545.000 ns: channel 0: ATAP 1 reads 7 while disabled and adapting, expected 34
    ERROR 5555.000 ns: channel 0: ATAP 1 reads 10 after a load while disabled, expected 6

Sign-off runs the testbench in Verilator. The changed gating run also passed
in the simulator, in four states, on the RTL with the kit's cell models.

3 Read-back take condition
==========================

With ``!readback_acknowledge`` stuck at 1, channel 0's tap receiver takes the
held copy again in every clk_cfg cycle while it still sees the request. The
core changes its held copy only while its request and its synchronized
acknowledge are both low, so in every normal handshake the copy taken again
is the same one. The two differ only when ``rst_cfg_n`` drops the acknowledge
while the core clock is stopped within two core edges after the acknowledge
rose, and the core clock returns within two core cycles of the receiver
leaving reset. The core then drops its request and takes a new copy within
two core cycles, a low phase that the receiver misses, and for about two
clk_cfg cycles the mutant shows the newer copy where the design shows the
older one.

A scratch version of the testbench, not kept in the repository, drove that
sequence 400 times with the design and with the mutant: a switch to a stopped
clk_b, a 50 ns ``rst_cfg_n`` with both clocks running, clk_a stopped at the
release and restarted 1 to 16 ns later, then twelve ATAP reads. Seven trials
differed, each in the two ATAP words read first, and in each the design
returned the older copy and the mutant the newer one. Both are whole copies of
recent working taps, which is all that the specification and the interface
document ask of an ATAP read, so no test derived from them can catch this
mutant. It survives.

The tap receiver now keeps a ``copy_valid`` flag (section 4). The mutant
sets it at the same edge as the design, the first edge out of reset at which
the request is seen, because the acknowledge is 0 after the reset in both,
so the flag gives no new way to tell them apart. With the mutant in all four
receivers and a monitor on the receivers' ports, which is not part of the
repository, the ten runs were repeated with the new checks. Of 188 receiver
releases from ``rst_cfg_n``, 124 came with a copy in flight, and no extra
take ever loaded a copy that differed from the one held, because the core
changes its copy only while its request is low. A reset of the register port
while a copy is in flight therefore leaves the mutant unseen, and it still
survives for the reason above.

4 ATAP after rst_cfg_n
======================

A scratch run had read all 48 ATAP words right after the power-up
``rst_cfg_n``, with the core in reset, and found nonzero words from a random
start state, where the interface document says that ATAP reads 0 until the
first copy arrives. The RTL now keeps a ``copy_valid`` flag in each tap
receiver, cleared by the register port's reset and set when a copy is taken,
and ATAP reads 0 while it is clear.

The testbench now checks this. Every run reads all 48 ATAP words right after
the power-up ``rst_cfg_n`` and requires 0. The resets and reset_phases runs
also load nonzero taps and wait until ATAP returns them, then assert
``rst_core_n``, apply a 50 ns ``rst_cfg_n`` and read all 48 words again. They
require every word and STATUS[11:8] to read 0, then program new taps, release
the core and require STATUS[11:8] = 0xF and ATAP equal to the new taps. The
core is held in reset because with the core running a copy that was in
flight at the reset is taken at the receiver's first clk_cfg edge out of
reset, as the monitor of section 3 showed.

On the ``rtl/`` folder of the commit before the flag the resets and
reset_phases runs fail, in that order below, each with all 48 words nonzero,
and the other eight pass::

    ERROR 8220.000 ns: channel 0: ATAP 0 reads 5 after rst_cfg_n with the core in reset, expected 0
    BENCH FAIL: 48 errors
    ERROR 12170.000 ns: channel 0: ATAP 0 reads 2 after rst_cfg_n with the core in reset, expected 0
    BENCH FAIL: 48 errors

On the current RTL all ten pass, and so do the resets, reset_phases and
registers runs from the random start states of seeds 1 to 6, 8 and 9. The
power-up read alone does not tell the two versions apart in sign-off's runs.
In Verilator the receivers' copies started at 0 in reset_phases (seed 7) and
in 15 of 16 random start states of the tx_bus run, and only seed 2 left
nonzero words, in channel 2, before the flag.

In four states the power-up read first passed on both versions, because the
bench took ``cfg_rdata`` into a two-state reply and an unknown word became 0.
The register agent now fails a read whose data holds an unknown bit. In the
simulator, in four states, the ten runs then passed on the current RTL. On
the RTL before the flag every run failed at the power-up read with 48
unknown words, and the registers, resets and reset_phases runs failed again
at later reads made before any copy::

    ERROR 115.000 ns: cfg_rdata xxxxxxxx unknown for address 34

5 Short rst_cfg_n pulses
========================

The 20 rounds of the 200-switch netlist simulation apply 60 ``rst_cfg_n`` and
40 ``rst_core_n`` pulses of the minimum lengths stepped through the phases of
a switch, 60 reversals, and 40 stops and restarts of the target clock. After
them the simulation now applies 56 pulses of ``rst_cfg_n`` from 0.4 to 48 ns,
each from a reset with 0 to 3 handovers behind it, so that each pulse length
meets branch A and branch B holding the token with both token values. A reset of the minimum length follows each
pulse after 3 to 19 ns. The mux output goes unmeasured from the short pulse to
the end of that reset. The run then requires en_a alone to be on, at the
branch gate's enable pin, and a normal handover to rate B and back. Outside
the short pulses, both enables on together is now a failure of the run.

Every pulse was cleared in every delay set. Pulses of 3.5 to 6.5 ns applied
with rate B in use after one handover, where branch A can reset its token flag
to ownership while branch B still drains, left both enables on together, and
so did 7.5 ns in five of the six delay sets. The other pulses left no overlap.

======  ========  ===========  =============  ========  ==========  =========
Delays  Requests  Shortest ps  Distortion ps  Overlaps  Longest ps  Recovered
======  ========  ===========  =============  ========  ==========  =========
SS min  456       470.347      0.241          4         4136.1      56 of 56
SS max  456       470.225      0.363          4         4138.4      56 of 56
TT min  456       470.236      0.352          4         4140.3      56 of 56
TT max  456       470.576      0.012          4         4141.8      56 of 56
FF min  456       470.257      0.331          4         4142.4      56 of 56
FF max  456       470.477      0.111          3         4143.7      56 of 56
======  ========  ===========  =============  ========  ==========  =========

The longest overlap followed the 3.5 ns pulse. The pulses of 5.0, 6.5 and
7.5 ns left overlaps of about 2.57, 1.32 and 0.85 ns. The check's last line::

    switch PASS: 6 runs of 456 or more switch requests (SS_min, SS_max, TT_min,
    TT_max, FF_min, FF_max), shortest pulse 470.2250 ps (limit 470), clk_a
    duty-cycle distortion up to 0.3630 ps at SS_max (budget 0.5, within)

With the branch enable flops changed to rising-edge cells (the check's own
bad input), the TT maximum-delay run fails with 895 pulses under 470 ps, the
shortest 117.9 ps. On that input the short pulses still all recovered and no
overlap came outside them, so the new recovery and overlap verdicts were not
seen to fail. The overlap monitor itself is the one that counted the overlaps
above.

6 Results
=========

The sign-off figures before and after the change to the gating run, and
after the ATAP checks, are listed below.

===========================  ======================  ======================  ======================
Check                        Before                  Gating run              ATAP checks
===========================  ======================  ======================  ======================
bench                        PASS, 17 of 17          PASS, 17 of 17          PASS, 17 of 17
Gating run, simulated        3 us                    7 us                    7 us
Resets run, simulated        \-                      10 us                   13 us
Reset phases run, simulated  \-                      13 us                   16 us
Ten runs, wall time          2.5 s                   1.7 s                   1.8 s
coverage, lines              100% of 464             100% of 464             100% of 466
coverage, branches           100% of 168             100% of 168             100% of 168
mutants, all modules         29 of 30, survivor 23   30 of 30                30 of 30
mutants, control logic       19 of 20, survivor 101  19 of 20, survivor 101  19 of 20, survivor 101
===========================  ======================  ======================  ======================

The figures stayed at ``bench_cycles_per_sample = 2`` and
``bench_latency_cycles = 20``. Mutant 23 (the gate's test enable) is now
caught by ``test=gating``, and mutant 101 (the take condition) survives. The
two added coverage lines are the flag's reset and set. The simulated times
of the resets and reset_phases runs in the middle column come from the
testbench of the gating change, rebuilt in Verilator on the current RTL.

The project's own checks on the same layout gave the figures below.

==========  ======  ===============================================================
Check       Result  Figure
==========  ======  ===============================================================
switch      PASS    shortest mux pulse 470.225 ps (470), distortion up to 0.363 ps (0.5)
insertion   PASS    clk_a 322.3 ps, clk_b 325.7 ps latest (350); match 3.4 ps (25)
skew        FAIL    worst 70.2 ps measured (80), but 5,540 gated flops unmeasured in scan_shift
floorplan   PASS    52.66% utilization at the floorplan, 0 faults
==========  ======  ===============================================================

The worst measured skew is on the clk_a tree in rate A. In scan shift the
4,445 measured clk_scan sinks lie within 35.2 ps. The floorplan check found
the die at 231.12 x 115.56 um, with margins of 2.16 um north and south and
4.32 um east and west.

7 Not run
=========

Gate-level simulation of the synthesized and final netlists, the scan shift
and four-state checks, and every layout check of sign-off were not run in
this record. The simulator's own timing checks are report-only in the switch
runs and were not examined. They counted 3,489 to 11,599 violations a run, on
535 to 6,102 instances. The scratch testbench of section 3 and the receiver
monitor of sections 3 and 4 are not part of the repository, so their trials
cannot be repeated from it. The sign-off run with the ATAP checks was not
followed by a run of the project's own checks, which the change cannot
affect, and the figures of section 6 for them are those of the earlier
layout.
