..
   ------------------------------------------------------------------
   switch_timing_checks.rst   Timing-check violations of the switch run
   ------------------------------------------------------------------

==========================================
Timing checks of the 200-switch simulation
==========================================

The switch runs of the run record "Switch test on the final layout" ended
with 7,027 to 11,310 timing-check violations each, on 224 to 939 instances,
which the simulator only reported. This record lists them, removes their
causes in the testbench, and makes every remaining violation off the
synchronizer stages fail the check. The layout is that of commit 638e4cf,
and the changed testbench and judge are those of the release 1.1 commit.

1 Violations of the first runs
==============================

The simulator can write every timing-check violation with its instance,
check and time, besides the count that closes each log. The six runs were
repeated with that list on the testbench of that record, and gave the same pulse
figures. Each violation mostly appears twice, because the cell models hold
each setup and hold check with and without a condition. The counts by kind
are given below, with those of the changed testbench of section 3.

=========  ==========  =========  ======  =====  ==========  =========  ======  =====
Delays     Before                                After
---------  ------------------------------------  ------------------------------------
\          Violations  Instances  Setup   Hold   Violations  Instances  Setup   Hold
=========  ==========  =========  ======  =====  ==========  =========  ======  =====
SS min     9,254       939        7,664   1,590  228         19         197     31
SS max     11,310      741        9,580   1,730  275         62         235     40
TT min     7,027       236        5,725   1,302  190         21         116     74
TT max     8,665       224        7,692   973    139         16         128     11
FF min     9,304       237        6,665   2,639  39          14         24      15
FF max     8,447       278        7,099   1,348  66          24         51      15
=========  ==========  =========  ======  =====  ==========  =========  ======  =====

No recovery, removal or width check failed. Violations at the release of a
reset synchronizer are reported as hold. The violations of the first runs
are given below by instance group, with indices collapsed. The synchronizer
stages are those of the list in section 2.

==========================================  ======  ======  ======  ======  ======  ======
Group                                       SS min  SS max  TT min  TT max  FF min  FF max
==========================================  ======  ======  ======  ======  ======  ======
``u_west.*`` code registers                 8,095   10,366  6,758   8,458   9,126   8,198
``u_tx.*``                                  21      11      0       0       0       0
``u_ch*.*``                                 283     106     0       0       0       0
``u_ctrl*.*``, not listed                   328     370     10      14      18      15
``u_regs.*``, not listed                    294     203     93      75      112     175
``q_transport``, ``out_phase``, ``u_east``  3       4       0       0       0       0
Synchronizer stages                         230     250     166     118     48      59
==========================================  ======  ======  ======  ======  ======  ======

Three causes account for every violation outside the synchronizer stages:

- The testbench changed mod_q and mod_j at the falling clk_cfg edge, so all
  160 code registers of ``u_west`` took violations by construction.
- At SS the values set at time 0 reach the transmit, channel and control
  registers 0.64 to 0.75 ns later, as the first clock edges arrive (626 and
  468 violations before 2 ns). At TT and FF they arrive in time.
- rst_cfg_n and rst_core_n are asserted asynchronously (specification,
  section 8.1), and the output of a reset synchronizer reaches the
  synchronous resets of its domain 0.2 to 0.5 ns after the pin, untimed.
  Assertions up to 0.5 ns before a clk_cfg or core edge gave setup and hold
  violations on registers of ``u_regs``, ``u_ctrl*``, ``u_east`` and on
  ``out_phase`` at that edge. These registers stay in reset for at least two more edges, so no
  wrong value remains, but they cannot be listed as crossing stages.

A violation line of each cause, from the TT and SS runs with minimum
delays, is kept in tools/README.rst, section 4.5.

2 Rule
======

A run now fails on any violation of an instance outside the stages listed
in ``tb/clock_switch_synchronizers.txt``. The list holds one instance
pattern a line with the crossing of the specification (section 2.3) that it
belongs to: the first stage of each synchronizer of the rate request, the
mux token, the mux reset, the drain flags, the channel enables, the slip
command, the two handshakes and the STATUS bits, and both stages of the
three reset synchronizers. Both reset stages are cleared and released by the
pin, and the second takes 0 from the first at that edge, so its checks fail
by construction too (four violations over the six runs, two at an assertion
and two at a release). A pattern that
matches no instance of the netlist fails the check, as do a missing count
line, a violation line that cannot be read, and a count that disagrees with
the lines. ``make checks-bad`` feeds the judge a violation on
``u_west.q_capture[0]``, a line cut short and a log without its count, and
requires a FAIL for each and a PASS for the same log with its violation on a
listed stage.

3 Testbench changes
===================

The changes below remove the three causes. The requests, reversals, stops,
resets and pulse measurements are otherwise as before.

===================  =================================================================
Change               Effect
===================  =================================================================
Codes                mod_q and mod_j change 60 to 356 ps (rate A) or 60 to 513 ps
                     (rate B) after each core edge at the port registers, 20 ps
                     inside the west budget of the interface document (section 1),
                     since the edge is taken at ``u_west.q_capture[0]`` rather than
                     at the mean arrival. They follow the clock that the mux passes
                     and rest while the core clock is stopped. About 11,250 changes
                     in rate A and 6,560 in rate B a run.
Start                The resets are asserted from time 0 and the clocks start at
                     1 ns. The power-on resets still end at 51 ns, after 50 ns of
                     running clocks.
Reset points         rst_cfg_n is asserted at least 0.2 ns after a clk_cfg edge and
                     0.7 ns before the next, and rst_core_n at a core edge at the port
                     registers while the core clock runs. 60 assertions a run were
                     moved, by up to 2.07 ns.
Short pulses         While both enables are on after a short rst_cfg_n pulse, and for
                     2 ns after, the core clock can carry pulses under its minimum
                     (specification, section 8.3). The testbench reports each such
                     interval, and the violations in it are counted apart.
===================  =================================================================

With the changed reset points the resets during a switch met the old clock,
no clock and the new clock 30, 13 and 37 times at SS, and 29, 12 and 39 times
at TT and FF. The shortest pulses, the mux delays and the distortion of the run record
"Switch test on the final layout" did not change.

4 Results
=========

Every remaining violation lies on a listed stage, or in SS max (73) and SS
min (2) on channel registers of ``u_ch*`` at 20,771.1 ns, while both enables
were on after a 5.0 ns pulse. The listed stages were hit as given below.

=================================================  ======  ======  ======  ======  ======  ======
Crossing                                           SS min  SS max  TT min  TT max  FF min  FF max
=================================================  ======  ======  ======  ======  ======  ======
Adapted-tap copy, acknowledge into the core        132     81      122     62      0       18
Adapted-tap copy, request into clk_cfg             4       4       24      21      6       10
Configuration snapshot, request into the core      4       16      8       0       0       8
Configuration snapshot, acknowledge into clk_cfg   0       0       2       6       2       6
STATUS bits, rate in use                           30      24      4       3       2       4
Mux drain flags                                    18      26      9       18      8       0
Mux token                                          9       14      6       7       9       9
Rate request                                       12      18      6       10      5       4
rst_cfg_n into the mux                             14      16      9       12      4       4
Reset synchronizers of rst_cfg_n and rst_core_n    3       3       0       0       3       3
=================================================  ======  ======  ======  ======  ======  ======

The channel enable, slip and rst_tx_n synchronizers and the core reset
STATUS bit took no violation, since the run does not change the first two
and asserts rst_tx_n only at power-on. Lines of the TT run with minimum
delays and of the SS run with maximum delays are kept in tools/README.rst,
section 4.5.

The check's last line over the six runs::

    switch PASS: 6 runs of 456 or more switch requests (SS_min, SS_max,
    TT_min, TT_max, FF_min, FF_max), shortest pulse 470.3610 ps (limit 470),
    clk_a duty-cycle distortion up to 0.2270 ps at TT_max (budget 0.5,
    within); netlist and delays of build/layout/final.def; 937 timing-check
    violations, all on the synchronizer stages

The six runs took 7 minutes three at a time, against 6 minutes before,
because the codes now change every core cycle.

5 Not checked
=============

The simulator reports violations without making a register's output
unknown, so what a metastable first stage would pass on is not simulated.
A reset asserted less than 0.5 ns before a clk_cfg or core edge is no
longer applied, and its untimed path into the synchronous resets is left
to the reset scheme of the specification (section 8.1). Violations while
both enables are on after a short rst_cfg_n pulse are counted but not
judged. The codes keep 20 ps inside their budget, whose edges belong to the
timer. The channel enable, slip and rst_tx_n synchronizers and the core
reset STATUS bit took no violation, so their listing was not exercised.

6 Clock switch timing checks
============================

The switch check's count of timing-check violations rose from 937 at
release 1.1 (commit 96f60b0) to 2,309 at release 1.2 (commit 1e362be).
Between the two commits the testbench, the stage list,
the judge, the SDF script and the RTL did not change, and every run of both
releases made 456 switch requests, 40 stops, 172 rst_cfg_n resets and 40
rst_core_n resets. The layout changed.

6.1 Runs
--------

Release 1.2's six logs and violation lists are those of ``make signoff`` at
2d0d544 (run record "Release 1.2 sign-off"), read as they were written.
Release 1.1's lists were not kept. A layout rebuilt from 96f60b0 with
``make layout`` was read in place. It holds the final DEF and netlist, the
GDS, every stage's DEF, database and reports, and the finish SPEF, and the
input lists of its stages match the constraints and flow scripts of 96f60b0
byte for byte. It holds no checks or sign-off folder. The checks ran in a
clean clone of 96f60b0, two runs at a time on two cores::

    make check-switch CHECK_DEF=$LAYOUT/final.def CHECK_NETLIST=$LAYOUT/final.v \
        CHECK_SPEF=$LAYOUT/results/8_finish.spef CHECK_SWITCH_RUNS="SS:min SS:max"

with ``LAYOUT`` the rebuilt layout's folder, and the same for the TT and FF
pairs, followed by the judge of ``check-switch`` over all six logs. The SDF
took 3 minutes and the pairs 11.5, 9 and 8 minutes, 33 minutes in all. The
judge's last line::

    switch PASS: 6 runs of 456 or more switch requests (SS_min, SS_max,
    TT_min, TT_max, FF_min, FF_max), shortest pulse 470.3610 ps (limit 470),
    clk_a duty-cycle distortion up to 0.2270 ps at TT_max (budget 0.5,
    within); netlist and delays of .../final.def; 937 timing-check
    violations, all on the synchronizer stages

Every run's count and every crossing's count equal those of section 4, so
this layout was taken as release 1.1's. It was not compared with the
released DEF, which was not kept.

6.2 Violations by crossing and check
------------------------------------

Only setup and hold checks failed in either release, with no recovery,
removal or width violation. The table below sorts the violations of all six
runs by crossing and check, with the change of the data's arrival against
the capture clock at TT with maximum delays (section 6.3). Channel registers
are the 75 violations of release 1.1 while both enables were on after a
short rst_cfg_n pulse (section 4). The judge counts them apart but its last
line calls all 937 violations "on the synchronizer stages". Every violation
of release 1.2 lies on a listed stage.

=================================================  =====  =====  =====  =====  ===============
Crossing                                           1.1           1.2           Offset change
-------------------------------------------------  ------------  ------------  ---------------
\                                                  Setup  Hold   Setup  Hold   TT max (ps)
=================================================  =====  =====  =====  =====  ===============
Adapted-tap copy, acknowledge into the core        361    54     1,106  281    -65 to -71
Configuration snapshot, request into the core      34     2      414    77     -71 to -84
Adapted-tap copy, request into clk_cfg             54     15     24     13     -1 to +22
Configuration snapshot, acknowledge into clk_cfg   14     2      18     0      -2 to +26
STATUS bits, rate in use                           55     12     66     4      -49, -4
STATUS bit, core in reset                          0      0      6      2      -17
Mux drain flags, clk_a to the core                 10     1      8      0      +2
Mux drain flags, clk_b to the core                 59     9      56     8      -1
Mux token, clk_b to clk_a                          12     9      12     7      +2
Mux token, clk_a to clk_b                          18     15     9      12     -3
Rate request to clk_a                              26     18     22     25     -43
Rate request to clk_b                              3      8      35     10     -43
rst_cfg_n into clk_a, mux reset                    27     21     37     31     \-
rst_cfg_n into clk_b, mux reset                    9      2      11     6      \-
Reset synchronizers of rst_cfg_n                   0      3      0      3      \-
Reset synchronizers of rst_core_n                  0      9      0      6      \-
Channel registers, both enables on                 69     6      0      0      \-
Total                                              751    186    1,824  485
=================================================  =====  =====  =====  =====  ===============

The same violations by run are given below, release 1.1 before the slash.

=================================================  =======  =======  =======  =======  =======  =======
Crossing                                           SS min   SS max   TT min   TT max   FF min   FF max
=================================================  =======  =======  =======  =======  =======  =======
Adapted-tap copy, acknowledge into the core        132/82   81/18    122/550  62/635   0/62     18/40
Configuration snapshot, request into the core      4/84     16/13    8/64     0/289    0/33     8/8
Adapted-tap copy, request into clk_cfg             4/0      4/0      24/6     21/1     6/8      10/22
Configuration snapshot, acknowledge into clk_cfg   0/0      0/0      2/0      6/0      2/6      6/12
STATUS bits, rate in use                           30/34    24/32    4/0      3/0      2/2      4/2
STATUS bit, core in reset                          0/2      0/2      0/2      0/2      0/0      0/0
Mux drain flags, clk_a to the core                 2/4      3/2      0/0      6/2      0/0      0/0
Mux drain flags, clk_b to the core                 16/19    23/15    9/10     12/12    8/8      0/0
Mux token, clk_b to clk_a                          4/2      3/3      5/6      7/7      1/1      1/0
Mux token, clk_a to clk_b                          5/5      11/2     1/1      0/1      8/5      8/7
Rate request to clk_a                              12/7     16/11    3/10     8/10     3/6      2/3
Rate request to clk_b                              0/2      2/29     3/3      2/4      2/3      2/4
rst_cfg_n into clk_a, mux reset                    11/22    12/20    8/10     11/11    3/2      3/3
rst_cfg_n into clk_b, mux reset                    3/6      4/7      1/1      1/1      1/0      1/2
Reset synchronizers of rst_cfg_n                   0/0      3/3      0/0      0/0      0/0      0/0
Reset synchronizers of rst_core_n                  3/0      0/0      0/3      0/3      3/0      3/0
Channel registers, both enables on                 2/0      73/0     0/0      0/0      0/0      0/0
Total                                              228/269  275/157  190/666  139/978  39/136   66/103
=================================================  =======  =======  =======  =======  =======  =======

The rise lies in two crossings from clk_cfg into the core, whose first
stages took 451 violations at release 1.1 and 1,878 at release 1.2, most of
them at TT. Every other crossing together fell from 486 to 431. Those two
first stages are listed below by instance, setup and hold over the six
runs.

=========================================  ===========  ===========
First stage                                1.1          1.2
=========================================  ===========  ===========
``u_ctrl0.u_request_sync.sync_stage1``     8, 0         110, 12
``u_ctrl1.u_request_sync.sync_stage1``     10, 0        93, 36
``u_ctrl2.u_request_sync.sync_stage1``     10, 0        105, 21
``u_ctrl3.u_request_sync.sync_stage1``     6, 2         106, 8
``u_ctrl0.u_readback_sync.sync_stage1``    81, 13       271, 73
``u_ctrl1.u_readback_sync.sync_stage1``    107, 11      307, 34
``u_ctrl2.u_readback_sync.sync_stage1``    86, 13       255, 109
``u_ctrl3.u_readback_sync.sync_stage1``    87, 17       273, 65
=========================================  ===========  ===========

The four channels' handshakes run in step, and each hit is mostly reported
twice, so these stages take their violations in groups of up to eight at
one time.

6.3 Cause
---------

A timing session on each layout (rate A's clocks, the SDF script's arcs,
no case analysis on the mux and no derates, the finish SPEF, SS, TT and FF)
reported every listed stage's path from its launching register. For the
clk_cfg to core first stages at TT with maximum delays it gave the figures
below, as ranges over the four channels' request and acknowledge stages and
the slip stage.

=========================================  ===========  ===========
Figure at TT, maximum delays (ps)          1.1          1.2
=========================================  ===========  ===========
clk_cfg pin to the launching register      109 to 112   107 to 109
Launching register to the stage's D pin    174 to 189   110 to 127
Core clock pin to the stage's clock pin    213 to 216   220 to 224
Data at D less capture latency             72 to 85     -1 to 11
=========================================  ===========  ===========

Each of these inputs lost one hold delay cell, mostly an HB4xp67 of about
50 ps at TT, as in the chain into ``u_ctrl0``'s acknowledge stage::

    1.1   u_regs.g_channel[0].u_receiver.readback_acknowledge  INVx1  HB4xp67  HB4xp67  HB1xp67  D
    1.2   u_regs.g_channel[0].u_receiver.readback_acknowledge  INVx1  HB4xp67  HB1xp67           D

These paths carry no crossing exception in scan test, where the register
port and the core share clk_scan, so their hold is timed there. Release 1.2
set the configuration feed against the ungated core flops across corners
and took out every hold buffer whose paths keep 5 ps without it (run record
"Hold cells, scan chains and scan capture"), which removed one cell from
each. The ungated core tree also arrives 5 to 10 ps later at these stages.
The same offset changed by -78 to -113 ps at SS and -46 to -66 ps at FF, and
the enable stages moved with the others.

clk_a's period is 16/17 ns, so while it runs its edges meet the clk_cfg
edges at 16 phases, 58.8 ps apart, and the pattern repeats every 16
clk_cfg cycles. The last part of the run, from about 15 us, holds the short
rst_cfg_n pulses and stops no clock. There fell 892 of the 924 hits of these
stages at TT with maximum delays in release 1.2, against 38 of 62 in release
1.1. Their capture edges
came 228 to 242 ps after the launching clk_cfg edge in release 1.2 and 282
to 288 ps after it in release 1.1. Less each layout's capture latency, a
clk_a phase lay 4 to 19 ps after the clk_cfg edge in both. The data now
changes within a few ps of the capture edge at that phase, inside the
stage's window of 7 to 15 ps of setup and 2 to 8 ps of hold at TT. At
release 1.1 it arrived near the next phase, 58.8 ps later.

The offset alone was then put back. The TT SDF of release 1.2 was copied
with 55 to 84 ps added to the interconnect into the D pin of the 13 clk_cfg
to core first stages (request, acknowledge, enable and slip), each stage by
its own change in the table above, and the TT run with maximum delays was
repeated from a clean clone of 1e362be with ``make check-switch
CHECK_SWITCH_RUNS=TT:max`` and the copied SDF (``CHECK_SWITCH_SDF_DIR``,
``CHECK_SWITCH_NETLIST`` and ``CHECK_SWITCH_OUT`` set to the copy, release
1.2's netlist and a scratch folder), beside the same run on the unchanged
SDF. They took 7.5 and 8.5 minutes, one core each.

==================================================  ===========  ===========  ============
TT, maximum delays                                  1.1          1.2          1.2, offset
                                                                              of 1.1
==================================================  ===========  ===========  ============
Adapted-tap copy, acknowledge into the core         62           635          24
Configuration snapshot, request into the core       0            289          0
Every other crossing                                77           54           54
Total                                               139          978          78
==================================================  ===========  ===========  ============

The unchanged run wrote a violation list identical to the signed-off one,
and in the changed run every other crossing kept its count and the short
pulses came at the same times. The offset at these 13 inputs therefore
accounts for the rise at TT with maximum delays. A first stage takes any
arrival, and none of these counts measures a margin.

6.4 Not explained
-----------------

- Why the same hits come 20 to 30 times more often at the new offset. That
  depends on which of the 16 clk_cfg edges of the pattern the handshakes
  start from, which the run does not record.
- The other five runs were not repeated with the offset put back. At SS
  with maximum delays these stages took fewer violations than at release 1.1
  (97 to 31), and at FF with minimum delays more (0 to 95).
- The 75 violations on channel registers while both enables were on, at SS
  in release 1.1, are gone, although both enables still come on after three
  short pulses in each SS run of release 1.2, for up to 4.85 ns.
- The smaller changes at the other crossings: the rate request to clk_b (11
  to 45, its input 43 ps sooner at TT), the core-in-reset STATUS bit (0 to
  8, 17 ps sooner), the adapted-tap copy request into clk_cfg (69 to 37, up
  to 22 ps later in three channels), the mux tokens (54 to 40) and the
  rst_core_n synchronizer (9 to 6). The run's own timeline also moved, since
  the short pulses at TT with maximum delays come 30 ns (six clk_cfg cycles)
  earlier at release 1.2, and that changes the phase of the running clocks
  against the stimulus. No run separates the two.
- Where exactly the last section of the run starts. The 15 us is taken from
  the first dense group of hits and the testbench's order of events.
