..
   ------------------------------------------------------------------
   switch_test.rst   200-switch netlist run on the final layout
   ------------------------------------------------------------------

==================================
Switch test on the final layout
==================================

1 Run
=====

The routed netlist of commit 638e4cf ran the clock switch testbench
(``tb/clock_switch_tb.sv``) through ``make check-switch``, with the final
DEF and its SPEF. The SDF was written at SS, TT and FF, and each corner ran
once with its minimum and once with its maximum delays, at 1 fs, six runs
side by side. Every cell and path of the SDF was applied, as the
simulator's summary shows (tools/README.rst, section 4.5).

The mux output is measured at ``u_clock_mux.u_buf_out/Y``, which drives the
core tree's root. Traffic runs on every channel and on the transmit bus
throughout, and register accesses request the switches.

2 Switches
==========

Each run made 456 rate requests over 20 rounds. The switches are counted
below by kind, the same in every run.

============================================  =======
Kind                                          Count
============================================  =======
Plain switch, waited to completion            40
Reversed before the handover ended            40
Target clock stopped, restarted later         20
Target stopped, restarted around a reversal   20
============================================  =======

rst_cfg_n and rst_core_n were also asserted during 80 switches, at delays
that step through the handover from round to round. The testbench classes
each reset by what the mux output carried at that moment. The SS runs gave
the counts below, and the TT and FF runs 29, 13 and 38.

==========================================  =======
Mux output at the reset                     Resets
==========================================  =======
old clock still running                     30
no clock, between the two                   14
new clock already running                   36
==========================================  =======

Each run also applied 56 rst_cfg_n pulses of 0.4 to 48 ns, each followed by
a reset of the minimum length (section 8.3 of the specification). All 56
recovered in every run, with one enable on and a normal handover after.

3 Results
=========

The shortest high and low phases at the mux output, the delay from the
clk_a pin and the clk_a duty-cycle distortion are given below for each run.

=========  ==============  =============  =========  =========  ==============  ======
Delays     Shortest high   Shortest low   Rise (ps)  Fall (ps)  Distortion      Result
           (ps)            (ps)                                 clk_a (ps)
=========  ==============  =============  =========  =========  ==============  ======
SS min     470.604         470.572        55.529     55.545     0.016           PASS
SS max     470.752         470.424        63.123     63.287     0.164           PASS
TT min     470.745         470.431        39.787     39.944     0.157           PASS
TT max     470.361         470.815        45.283     45.056     0.227           PASS
FF min     470.804         470.372        30.910     31.126     0.216           PASS
FF max     470.582         470.594        34.972     34.966     0.006           PASS
=========  ==============  =============  =========  =========  ==============  ======

No pulse was shorter than 470 ps and no output value was unknown. The
shortest pulse is 470.361 ps (TT, maximum delays), and the largest clk_a
distortion 0.227 ps against the specification's 0.5 ps budget. In rate B
the phases lie within 1.18 ps of clk_b's half period of 666.7 ps.

The check's last line::

    switch PASS: 6 runs of 456 or more switch requests (SS_min, SS_max,
    TT_min, TT_max, FF_min, FF_max), shortest pulse 470.3610 ps (limit 470),
    clk_a duty-cycle distortion up to 0.2270 ps at TT_max (budget 0.5, within)

Lines of the SS run with minimum delays::

    SWITCH requests 456, reversals 40, stops 40, cfg resets 172, core resets 40, valid samples 5248
    SWITCH shortest high pulse 470.6040 ps, shortest low pulse 470.5720 ps
    SWITCH duty clk_a: high +0.0160 to +0.0160 ps (10174), low -0.0160 to -0.0160 ps (9832)
    SWITCH short cfg resets 56 of 0.4 to 48.0 ns, both enables on after 4 for up to 4146.2 ps,
    56 recovered through a minimum reset
    SWITCH PASS 456 switch requests, shortest pulse 470.5720 ps

4 Not checked
=============

The SDF gives each arc one delay, so the slews of the three mux branches
merge at ``u_nand_out``. The rate A edges alone were timed in "Clock mux
duty cycle at the tree root" for the same cells, and stayed within 0.19 ps
there, but not on this layout. The simulator's timing checks are judged in
the run record "Timing checks of the 200-switch simulation", which also
changed how the testbench drives the codes and asserts the resets.
