=========================
Zurna-DBE specification
=========================

1 Design
========

Zurna-DBE is the receive back end of a four-transmit, four-receive wideband
transceiver, built on ASAP7. It takes the quantizer and jitter codes of four
continuous-time sigma-delta modulators, corrects every sample for
sampling-clock jitter and decimates by eight to 16-bit samples. The block also
carries the up-converters' 256-bit transmit bus from its north edge to the DAC
slices on its south edge.

Each channel aligns its codes in two delay lines, rebuilds the three-tap
FIR-DAC level and its transition, weights each transition by its jitter code,
filters the products with a short error filter and subtracts the result. A
sign-sign LMS adapts the error filter against the in-band residual. A sinc4
and a half-band stage decimate the corrected stream, and an output delay line
aligns the samples between chips. A 32-bit register port on its own clock
sets rates, delays and taps.

The block is implemented flat as one level, ``zurna_dbe``, with four instances
of one channel (``u_ch0`` to ``u_ch3``), each in its own column. The ports, the
register map and the behaviour at the ports are given in the Zurna-DBE
interface document. The main parameters are listed below.

==================  ======================================================
Item                Value
==================  ======================================================
Top level           ``zurna_dbe``, flat, signed off as one level
Channels            4, identical, one column each, ch0 westmost
Memories            12 ``fakeregfile_64x64`` and 4 ``fakeram_256x64``
Sizing parameter    ``ERR_TAPS``, error-filter taps per phase (section 11)
Kit and corners     ASAP7, setup at SS 0.63 V 100 C, hold at SS and FF
Modes               ``rate_a``, ``rate_a_fast``, ``rate_b``, ``scan_shift`` and
                    ``scan_capture``, on one layout
==================  ======================================================

2 Clocks and modes
==================

2.1 Clocks
----------

The clocks below are created on their pins. Hold uncertainty is 8 ps on every
clock and setup uncertainty is 3% of the period. The core clock is the output
of the glitch-free clock mux (section 7), which passes clk_a in rate A and
clk_b in rate B. The two rates are exclusive on it.

=========  ===========  =================  ==================================
Clock      Period (ps)  Setup uncertainty  Reaches
=========  ===========  =================  ==================================
clk_a      941.176      28.24 ps           mux branch A, core in rate A
clk_b      1333.333     40.00 ps           mux branch B, core in rate B
clk_tx     1000         30 ps              transmit bus
clk_cfg    5000         150 ps             register port and register file
clk_scan   10000        300 ps             every scan flop, in scan test
=========  ===========  =================  ==================================

clk_a and clk_b are the sampling PLLs' outputs divided by four, and are
asynchronous to each other. At the rate A speed grade PLL A runs at 4.5 GHz
and clk_a at 1.125 GHz, with the period and setup uncertainty of section
17.1, and every other clock is as listed. clk_tx, clk_cfg and clk_scan are
asynchronous to every other clock. A generated clock on the mux output,
where one is used, is named ``clk_core_a`` or ``clk_core_b``.

2.2 Modes and case analysis
---------------------------

One layout is signed off in the five modes below, each set by case analysis
on the listed pins.

============  ==========================================  =====================
Mode          Case analysis                               Clocks at the flops
============  ==========================================  =====================
rate_a        test_mode = 0, scan_en = 0, enable input    clk_a (core), clk_tx,
              of ``u_nand_b`` = 0                         clk_cfg
rate_a_fast   as in rate_a                                clk_a of section 17.1
                                                          (core), clk_tx, clk_cfg
rate_b        test_mode = 0, scan_en = 0, enable input    clk_b (core), clk_tx,
              of ``u_nand_a`` = 0                         clk_cfg
scan_shift    scan_en = 1, test_mode = 1 at every load    clk_scan at every scan
              but the SE pins of the four channel gates   flop, clk_a and clk_b
                                                          at the mux flops
scan_capture  test_mode as in scan_shift, scan_en free    as in scan_shift
              with the tester's input budget
============  ==========================================  =====================

In ``scan_shift`` test_mode is held at its loads rather than at its pin: the
scan inputs of the test muxes and of ``u_nand_s``, the inverted select of
every functional branch (held at 0) and the reset bypasses. The SE pins of
the channel gates stay free, because the timer passes no rising edge through
a clock gate whose SE pin is held at 1, and the gated flops would then go
untimed. The loads are found by following test_mode's buffer tree, so the
constraint holds on every netlist from synthesis on. test_mode takes the
scan input budget in that mode.

``scan_capture`` times the capture cycles of scan test. The kit's scan flop
has conditional setup and hold arcs on D and SI beside unconditional ones,
and its SE pin has checks of its own. With scan_en held at 1, scan shift
times every D pin through the unconditional arcs, with every tree on
clk_scan, but no arc conditioned on SE at 0 and no path from scan_en to
the SE pins. Capture leaves scan_en to the tester (Zurna-DBE interface,
section 7), so that every arc of D, SI and SE is timed and the scan
enables' tree is checked against the tester's timing. Every other case
analysis, clock and budget is that of scan shift.

In ``scan_shift`` clk_a and clk_b are still created, because the clock mux's
own flops (all non-scan) stay on them. Every reset synchronizer output is held
inactive by test_mode, so no reset path joins clk_a or clk_b to clk_scan. The
rate register, which shifts on clk_scan in that mode, reaches the mux's rate
synchronizers, and that crossing is listed with its bound.

2.3 Clock-domain crossings
--------------------------

The crossings below are the only ones in the design. Every crossing is
constrained with ``set_max_delay -ignore_clock_latency`` at one period of the
destination clock and ``set_false_path -hold``. No asynchronous clock group
is used. The bounds into clk_a therefore follow its period. In
``rate_a_fast`` the rate request, the mux token, and every crossing and
reset pin into the core clock or into branch A are bounded at the grade's
clk_a period.

=====================  =================  ==============================  ============================
From                   To                 Signal                          Scheme
=====================  =================  ==============================  ============================
clk_cfg                clk_a, clk_b       rate request (CONTROL.rate)     2-flop synchronizer
clk_a                  clk_b, and back    mux token                       toggle, 2-flop synchronizer
clk_a, clk_b           core               mux drain flags                 2-flop synchronizer each
clk_cfg                core               channel enable bits             2-flop synchronizer
clk_cfg                core               configuration snapshot          held data, 4-phase handshake
clk_cfg                core               slip command                    toggle, 2-flop synchronizer
core                   clk_cfg            adapted-tap copy                held data, 4-phase handshake
core, clk_a, clk_b     clk_cfg            STATUS bits                     2-flop synchronizer
pins                   every domain       rst_core_n, rst_cfg_n,          reset synchronizer
                                          rst_tx_n
=====================  =================  ==============================  ============================

The source flops of each crossing, their reset and the guard that keeps the
receiver from acting on a power-up value are given in section 8.4.

3 Channel arithmetic
====================

3.1 Equations
-------------

The arithmetic below is bit-exact, and the reference model and the RTL follow
it. Each channel processes four samples per core cycle. The sample index is
:math:`n = 4c + k`, where :math:`c` is the core cycle and :math:`k = 0` to 3
the sampling edge (0 the oldest). :math:`Q(n)` and :math:`J(n)` are code
:math:`k` of cycle :math:`c` at ``mod_q`` and ``mod_j``, with :math:`J` taken
as signed. The operator :math:`\gg` is an arithmetic shift right (rounding
toward minus infinity).

Alignment, with QDELAY and JDELAY from 0 to 127 cycles:

.. math::

   q(n) = Q(n - 4\,\mathrm{QDELAY}), \qquad j(n) = J(n - 4\,\mathrm{JDELAY})

Recombination. The level, the FIR-DAC value and its transition are:

.. math::

   L(n) = 2\,q(n) - 15, \qquad v(n) = L(n) + L(n-1) + L(n-2), \qquad
   t(n) = v(n) - v(n-1) = L(n) - L(n-3)

Weighting and error filter. The taps :math:`w[f][k]` are indexed by the phase
:math:`f = n \,\mathrm{mod}\, 4` and the tap :math:`k < \mathrm{ERR\_TAPS}`:

.. math::

   p(n) = t(n)\,j(n), \qquad
   S(n) = \sum_{k=0}^{\mathrm{ERR\_TAPS}-1} w[n \,\mathrm{mod}\, 4][k]\; p(n-k), \qquad
   e(n) = (S(n) + 512) \gg 10

Correction:

.. math::

   x(n) = 256\,L(n) - e(n)

Decimator 1 is a polyphase sinc4 filter, 4:1, one output per core cycle:

.. math::

   u(c) = \sum_{i=0}^{12} h_1[i]\; x(4c + 3 - i), \qquad
   h_1 = [1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1] \quad (\textstyle\sum h_1 = 256)

Decimator 2 is a half-band filter, 2:1. It produces sample :math:`m` in
output cycle :math:`c_m`, and the output cycles are every other core cycle, as
set by the global decimation phase (section 7.5):

.. math::

   \mathrm{acc}(m) = \sum_{i=0}^{10} h_2[i]\; u(c_m - i), \qquad
   h_2 = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3] \quad (\textstyle\sum h_2 = 512)

.. math::

   y(m) = \mathrm{sat}_{-32768}^{32767}\big((\mathrm{acc}(m) + 8192) \gg 14\big)

Output alignment, with ODELAY from 0 to 1,023 samples:

.. math::

   s(m) = y(m - \mathrm{ODELAY})

As a check of the gains, a constant code :math:`q = 15` gives :math:`L = 15`,
:math:`x = 3840` and :math:`y = 3840 \cdot 256 \cdot 512 / 16384 = 30720`.

3.2 Word widths and rounding
----------------------------

The format of every stage is listed below. Rounding occurs at two points
only, and every other stage is exact. Neither rounding step can overflow its
format.

=============  ===========================  ========================  ==========================
Signal         Format                       Range                     Rounding
=============  ===========================  ========================  ==========================
Q, q           4-bit unsigned               0 to 15                   none
J, j           6-bit two's complement       -32 to 31                 none
L              5-bit signed                 -15 to 15, odd            none
v              7-bit signed                 -45 to 45                 none
t              7-bit signed                 -30 to 30                 none
p              11-bit signed                -960 to 960               none
w              12-bit signed                -2048 to 2047             clamped by the LMS
S              25-bit signed                below 2^23 in magnitude   none
e              14-bit signed                -5760 to 5760             half up, +512 then >> 10
x              15-bit signed                -9600 to 9600             none
u              23-bit signed                magnitude to 2,457,600    none
acc            32-bit signed                magnitude to 1.505e9      none
y, s           16-bit two's complement      -32768 to 32767           half up, +8192 then >> 14,
                                                                      then saturated
=============  ===========================  ========================  ==========================

3.3 Sign-sign LMS and the product delay
---------------------------------------

The LMS updates every tap once per output sample :math:`m`, when ADAPT is 1,
:math:`y(m)` is valid, every product that it uses is valid and the channel is
out of reset. The products
are read from the product delay line, :math:`G` cycles behind the output
cycle:

.. math::

   G = \max(\mathrm{PDELAY}, 12) - 10, \qquad n_0 = 4\,(c_m - G)

.. math::

   w[f][k] \leftarrow \mathrm{clamp}_{-2048}^{2047}\big(w[f][k] +
   \mathrm{sgn}(y(m))\;\mathrm{sgn}(p(n_0 + f - k))\big),
   \qquad 0 \le f \le 3,\; 0 \le k < \mathrm{ERR\_TAPS}

with :math:`\mathrm{sgn}(0) = 0`. The updated taps apply to :math:`e(n)` for
every sample of cycle :math:`c \ge c_m + 11`, and the earlier taps apply
before it. A tap load (section 3.4) in the same cycle as an update wins.
Taps with one value of :math:`f - k` take the same step, so with ERR_TAPS
above 1 only their sum adapts and their differences keep the values of the
last tap load.

A PDELAY change reaches the LMS at the fourth core edge after the core copy
takes it. Until then the updates use the old :math:`G`, and with ERR_TAPS
above 1 the update due at that edge is skipped.

The default PDELAY is 16. The centre of the impulse response of
:math:`y(m)` lies at the half-band's centre tap (:math:`i = 5`) and, within it,
at the sinc4's centre tap (:math:`i = 6`):

.. math::

   4\,(c_m - 5) + 3 - 6 = 4\,c_m - 23

Sample :math:`4c_m - 23` lies in cycle :math:`c_m - 6`, so the product of that
cycle is the one that correlates most with the residual, and the group delay
is :math:`G = 6` cycles. The products leave the weighting stage 10 cycles
before :math:`y(m)` is registered (section 4), so the product must be held for
:math:`6 + 10 = 16` cycles. The register keeps the rest of its range (12 to 63)
so that the delay can be trimmed against the model.

3.4 Working taps
----------------

The core side owns the working taps :math:`w`. They are loaded from the
programmed taps (the TAP registers) in two cases only: when the channel's
first configuration arrives after ``rst_core_n``, and on the channel's load
command (COMMAND). No other write changes them.

4 Pipeline and latency
======================

The register stages of the sample path are listed below, for a code captured
at the pins at edge E0 of the core clock with every delay line at zero.

=================  =====================================================  ===================
Edge               Stage                                                  Module
=================  =====================================================  ===================
E0                 west capture, 160 code flops, ungated core clock       ``u_west``
E0+1               transport to the column, ungated                       ``zurna_dbe``
E0+2               alignment (delay line output or bypass)                ``dbe_estimator``
E0+3               recombination: L, v and t                              ``dbe_estimator``
E0+4, E0+5         weighting, p = t x j                                   ``dbe_estimator``
E0+6, E0+7         error filter, taps sampled at E0+6                     ``dbe_estimator``
E0+8               correction x                                           ``dbe_estimator``
E0+9 to E0+11      decimator 1, u(c) registered at E0+11                  ``dbe_decimator``
E0+12 to E0+15     decimator 2, y(m) registered at c_m+15                 ``dbe_decimator``
E0+16              output alignment                                       ``dbe_output_delay``
E0+17              east transport, ungated, masks a stopped channel       ``zurna_dbe``
E0+18              output register, ungated, drives smp_data, smp_valid   ``u_east``
                   (smp_valid masked by the core reset)
=================  =====================================================  ===================

Latency is counted from the edge that captures a code at the pins to the edge
at which the neighbour captures the first output sample that the code changes,
with every delay line at zero. A code of cycle :math:`c` enters :math:`u(c)`
to :math:`u(c+3)`. When :math:`c` is an output cycle, :math:`y` of that cycle
changes, leaves the pins after edge :math:`c + 18` and is captured at
:math:`c + 19`: 19 cycles. When it is not, the next output cycle
:math:`c + 1` uses :math:`u(c+1)` with :math:`h_2[0] \neq 0`: 20 cycles. The
limit is 24 cycles in both rates. QDELAY and JDELAY add exactly that many
cycles. ODELAY counts samples, so it adds exactly :math:`2\,\mathrm{ODELAY}`
cycles between slips, and one cycle more across a slip of the decimation
phase.

Throughput is one sample per channel every two cycles. ``smp_valid[c]`` is
high in exactly one cycle of two while channel c runs and its samples are
valid, and every running channel presents its samples in the same cycles.

5 Channel start and validity
============================

A channel starts when any of the following happens:

* its first configuration arrives after ``rst_core_n``;
* it is enabled;
* a configuration update changes its QDELAY, JDELAY or ODELAY.

A start clears the channel's valid bits and fill counters. It does not change
the working taps. Its first gated edge carries the channel reset while the
valid bits still hold their values from before the stop, so the LMS makes no
update at an edge of the channel reset. Changes of PDELAY or ADAPT and tap loads do not start the
channel.

A sample is marked valid only when every code that it depends on was taken in
after the last start. This covers both delay lines, the recombination, the
error-filter taps, both decimator windows and the output delay line. Once a
sample is valid, every later sample is valid while the channel keeps running.
The first valid sample leaves the pins no later than

.. math::

   c_{\mathrm{start}} + \max(\mathrm{QDELAY}, \mathrm{JDELAY}) +
   2\,\mathrm{ODELAY} + 48 \ \text{cycles.}

A valid sample always equals the arithmetic of section 3, computed from the
codes at the pins.

6 Configuration path
====================

6.1 Configuration transfer
--------------------------

The register file sits in the clk_cfg domain, and the register port never
waits on the core clock. Each channel has a held snapshot on the register
side, holding QDELAY, JDELAY, ODELAY, PDELAY, ADAPT, the programmed taps and a
load flag. The snapshot is qualified by a 4-phase request and acknowledge:
the request is synchronized into the ungated core clock, the core side copies
the snapshot into its working copy and raises the acknowledge, and the
acknowledge is synchronized back.

A write to a channel register or a load command that arrives while that
channel's handshake is busy sets a pending flag. Once the acknowledge has
fallen, a new snapshot of the current registers is sent. After either
``rst_core_n`` or ``rst_cfg_n`` ends, the register side waits for STATUS[2]
to show the core out of reset and for each channel's acknowledge to be low,
and then sends that channel's whole configuration. After ``rst_cfg_n`` it
also waits four clk_cfg cycles, so that the core sees a request that the
reset cut off fall first. The request is held low while STATUS[2] is 1. The
core side holds the channel in reset until that configuration arrives, and
then loads the programmed taps.

The channel enable bits cross through a plain 2-flop synchronizer, and the
slip command crosses as a toggle. The outcomes at the register port are
given in the Zurna-DBE interface document, section 5.

6.2 Adapted-tap copy
--------------------

The core side of each channel copies its working taps into a held register,
with a flag that marks the taps as still and the generation of the last
transfer whose tap load has reached the channel, and raises a request. The
request is synchronized into clk_cfg, where the channel's tap receiver takes
the held copy at the first edge at which it sees the request and raises the
acknowledge. The acknowledge is synchronized back, the core side drops the
request, and once it has seen the acknowledge fall it takes the next copy.
Copies therefore follow each other without any action from software. ATAP
returns the last copy taken, and STATUS[11:8] shows whether it is current
(Zurna-DBE interface, sections 3.2 and 3.3).

At power-up and around resets the copy follows the rules below.

* ATAP reads 0 after ``rst_cfg_n`` until the first copy arrives, because
  ``rst_cfg_n`` clears the receiver's valid flag. The copy register itself
  has no reset.
* The first copy after a core reset holds the taps of the channel's first
  tap load, which are the programmed taps of its first configuration
  (section 3.4).
* No copy is taken while the core side holds a tap load of the channel
  pending or in progress. A copy that falls due then waits until the load
  has landed, so with ADAPT at 0 the first copy after a load holds the
  loaded taps.
* A request that the receiver sees while STATUS[2] is 1 is acknowledged
  without a copy. The handshake completes, and ATAP keeps its last copy, or
  0 after ``rst_cfg_n``.

Two guards enforce these rules, one on each side of the crossing. Release
1.5 added both. Latency, throughput and the cycle of every port in normal
operation are those of release 1.4.

The register-side guard stops the receiver from taking a copy while
STATUS[2] is 1. It is needed because core flops are reset synchronously
(section 8.1) and the core clock starts only after ``rst_cfg_n`` has set up
the clock mux (section 7.3). Until its first core edge the core keeps the
power-up values of its request and of the held copy, while the register side
can already be out of reset and see a request that the core never raised.

The core-side guard holds the next copy until the channel is configured, has
no tap load pending and is not loading its taps. It is needed because the
working taps have no reset and take a value only at a tap load, so a copy
taken as soon as the core reset ends would carry their power-up values. The
core reset clears the configured and pending flags at its first core edge,
and the tap load flag follows them at the same edge. The first configuration
after the reset is launched only once STATUS[2] has fallen (section 6.1),
and it always loads the programmed taps, so the guard first lifts at the
core edge after that load has landed. The guard uses flops of the core clock
alone, so it holds for every order and phase of reset release, with no
synchronizer involved. While the core clock is stopped no copy is taken at
all.

The register-side guard rests on an ordering of two signals. The core reset
clears the request at its first core edge, and the core reset synchronizer
releases the core at the second core edge at the earliest, so the request
falls at least one core period (888.9 ps at the speed grade) before the core
reset does. Both reach clk_cfg through 2-flop synchronizers, and the request
must also reach its own first. The constraints bound the path from each
channel's request, and from its configuration acknowledge, to its
synchronizer at 400 ps (section 16.2). Against their own clk_cfg edges, the
cleared request then lags the released core reset by at most 361.2 ps with
its path at that bound, and by at most 61.1 ps as laid out, in every
functional mode at SS and FF (``make eco-reset-order`` on the release 1.6
layout, which requires less than half the core period of the speed grade,
444.4 ps). A first stage resolves late only when its input changes within
its metastability window, a few tens of picoseconds before a clk_cfg edge,
and two inputs that reach their synchronizers 527 ps or more apart cannot
both lie in that window of one edge. So whenever
the first stage of the core reset takes its new value, that of the request
has taken its own. STATUS[2] therefore falls at the same clk_cfg edge as the
synchronized request or later, and the receiver, which samples both before
that edge, never takes a copy on a request that the core has not raised
since its reset. A first stage of the core's own synchronizer that resolves
late lengthens the reset by one core edge, which widens the gap. The cases
of section 8.1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset case
     - Register-side guard
   * - ``rst_cfg_n`` released first, ``rst_core_n`` held
     - ``rst_core_n`` asserts the core reset without a clock, and the
       clk_cfg edges of ``rst_cfg_n`` fill the STATUS[2] synchronizer, so
       STATUS[2] is 1 at the release. A request of power-up value is
       acknowledged without a copy. Once the core clock runs, the core reset
       clears the request at its first edge, and STATUS[2] falls after the
       synchronized request as given above.
   * - ``rst_core_n`` released first
     - The core clock is stopped while ``rst_cfg_n`` holds the clock mux in
       reset, and the core reset synchronizer cannot release without a core
       edge. The core leaves reset only after the clock returns, at its
       second edge, after the first has cleared the request. STATUS[2] is 1
       until then. If ``rst_core_n`` rose while the core clock was still
       passing its drain edges, the core left reset in the same order
       before the clock stopped.
   * - Both released together
     - As when ``rst_core_n`` is released first, because the core clock
       returns only after the clock mux has left its reset.
   * - ``rst_core_n`` alone, later
     - The core clock runs. The request and copy that precede the reset
       come from the running core, and the core reset blocks any new copy
       from its first edge, so a copy taken in the clk_cfg edges before
       STATUS[2] rises holds working taps of the running core. After the
       reset the ordering above applies.
   * - ``rst_cfg_n`` alone, later
     - The core is not reset and STATUS[2] stays 0. The request and the
       copy come from the running core, and a copy in flight at the reset
       is taken at the first clk_cfg edge after the release. The resent
       configurations carry no tap load, so the core-side guard stays open.
   * - Core clock stopped
     - A core clock stopped during a core reset keeps the core in reset and
       STATUS[2] at 1 for as long as it is stopped, so no copy is taken.
       Once it runs, the ordering above applies. A clock stopped outside a
       core reset, as in a switch to a stopped clock, holds a request and a
       copy that the running core raised.

7 Clock mux, gates and decimation phase
=======================================

7.1 Mux structure
-----------------

``dbe_clock_mux`` has three branches: A (clk_a), B (clk_b) and S (clk_scan).
Each branch is a NAND3 of its clock and two enables, and one NAND3 combines
the three, so that every edge passes one rise and one fall. ``u_buf_out``
follows the combining gate, and its output is the mux output, which drives the
core tree root. The cells below are instantiated with fixed names and placed
by the floorplan beside the clk_a and clk_b pins.

================  ==========================  =========================================
Instance          Cell                        Inputs
================  ==========================  =========================================
``u_nand_a``      NAND3xp33_ASAP7_75t_L       clk_a, en_a, test_mode_n
``u_nand_b``      NAND3xp33_ASAP7_75t_L       clk_b, en_b, test_mode_n
``u_nand_s``      NAND3x1_ASAP7_75t_L         clk_scan, test_mode, test_mode
``u_nand_out``    NAND3xp33_ASAP7_75t_SL      the three branch outputs
``u_buf_out``     BUFx2_ASAP7_75t_SL          mux output; drives the core tree root
``u_buf_flop_a``  BUFx12f_ASAP7_75t_L         clk_a; clocks the branch A flops
``u_buf_flop_b``  BUFx12f_ASAP7_75t_L         clk_b; clocks the branch B flops
================  ==========================  =========================================

Half of clk_a's period is only 0.59 ps above the 470 ps minimum pulse at the
mux output, so the duty-cycle distortion from the clk_a pin to the mux output
must stay within 0.5 ps at SS, TT and FF. The stages cancel as a chain, not in
pairs. At SS the weak branch gate falls about 1.4 ps slower than it rises, the
pin driver and ``u_nand_out`` add about 0.8 ps in the same sense, and
``u_buf_out`` rises about 2 ps faster than it falls. On the final layout the
sum is at most 0.227 ps, at TT with maximum delays, and the shortest pulse at
the mux output is 470.361 ps (run record "Switch test on the final layout").
It rests on the loads and input edges of these cells, which sets the rules
below.

* Each clock pin drives its branch gate and its flop buffer, and no other
  cell. A heavier pin net slows the edge at the branch gate and gives the
  pin's driver unequal rise and fall delays.
* ``u_nand_out`` drives ``u_buf_out`` alone, and the tree root follows
  ``u_buf_out``. The weak ``u_nand_out`` is sensitive to its load, so a
  change of these cells, their places or the root cell is checked with the
  switch run before it is taken.
* No repair step may resize, move or buffer these cells or their nets.

The switch run's delays hold one value per arc, so there ``u_buf_out`` is
timed with the edges of all three branches merged at its input. The distortion
is therefore also taken from the timer with the rate A edges alone, and both
figures must stay within the budget.

7.2 Handover
------------

The rate request is CONTROL.rate, synchronized into clk_a and into clk_b. en_a
is a flop on the falling edge of clk_a and en_b a flop on the falling edge of
clk_b. Exactly one branch owns a token at any time. When the owner X sees a
synchronized request other than X, it first drains. It raises its drain flag
(drain_a or drain_b, a flop on its own falling edge) and clears en_X at the
fifth falling edge after it, so that its clock reaches the core five more
times. At the next falling edge it passes the token as a toggle through a
2-flop synchronizer into the other domain. If the request returns to X during
the drain, the drain is abandoned and en_X stays on. The receiver Y, at its
falling edge, sets en_Y if the synchronized request equals Y, and otherwise
passes the token straight back. The two enables are therefore never on
together, and a request reversed during a handover returns the token.

The drain keeps the neighbour, which captures on clk_a or clk_b directly,
from taking a held sample more than once. Each drain flag is synchronized
into the ungated core clock by its own 2-flop synchronizer, and the OR of the
two synchronized flags clears smp_valid at the output register (E0+18). The
sample data are not cleared. The five core edges that the draining clock
still passes after its flag rises are counted below.

=====  ===================================================
Edge   Use
=====  ===================================================
1, 2   core synchronizer
3      output register loads smp_valid = 0
4      first synchronizer stage resolving one edge late
5      margin
=====  ===================================================

smp_valid is therefore 0 at the pins from at least one core edge before the
clock stops, and it stays 0 while the clock is stopped. After the restart the
synchronizers still hold the flag for two core edges, so smp_valid can rise
again at the third. Each stop costs two or three samples per channel, and a
drain that is abandoned costs at most as many. When two stops follow closely,
as with a reversal or a reset just after a switch, the short run between them
can lose all its samples. These are the only cycles in which a running
channel with valid samples leaves out its sample of one cycle in two.

If the target clock is stopped, the core clock stays stopped until the target
runs, and STATUS shows the pending switch. The old clock must keep running
until STATUS shows the switch complete, because only its own falling edge can
clear its enable.

7.3 Mux reset
-------------

The mux flops have no asynchronous reset. ``rst_cfg_n`` is synchronized into
clk_a and into clk_b by two falling-edge flops each. While its synchronized
reset is asserted, a branch whose enable is on drains as in section 7.2 and
then clears the enable, and no branch sets its enable. Once its enable is
off, branch A sets its token flag to 0 and branch B copies the synchronized
token flag of A, so that A owns the token. A token flag never changes while
its own enable is on, because a token handed over during a drain could let
the other branch start early. Both drain flags rise during the reset with the
enable on or off, so that an enable of unknown power-up value is cleared too.
After the release the core clock starts through a normal handover to rate A,
the register default, with smp_valid low across the stop as in section 7.2.

Both clk_a and clk_b must run while ``rst_cfg_n`` is asserted. Branch A can
take the token while en_b is still draining, so the minimum length of
``rst_cfg_n`` (section 8.1) must also keep en_a off until en_b has cleared.
``rst_core_n`` does not touch the mux.

7.4 Channel clock gates
-----------------------

Each channel and its macros are fed by one ICG cell (``u_gate0`` to
``u_gate3``) with its test enable tied to test_mode. The gate enable comes
from a flop on the ungated core clock and is the OR of the channel enable,
the channel's reset or start, and a tap load in progress, so a disabled
channel's clock is stopped. During core reset every channel gate is forced
open, and each channel's reset is held for at least 8 gated edges and until
its configuration has arrived.

7.5 Decimation phase
--------------------

One flop on the ungated core clock, reset by the core reset, toggles every
cycle and marks the output cycles for all channels. The slip bit of COMMAND
holds it for one cycle, which moves every channel's output cycles by one core
cycle. A slip holds the flop outside an output cycle, so the next output
cycle comes one core cycle later and no two samples of a channel come in
consecutive cycles. Because the core reset synchronizer can release one cycle early or
late, chips are aligned with slip after reset, using their output samples.

The slip command crosses as a toggle, and the core takes every change of the
toggle as one slip. The toggle is cleared while STATUS[2] is 1 and is not
reset by ``rst_cfg_n``. A core reset, which lasts at least 40 ns with the core
clock running, therefore flushes the cleared toggle into the core's
synchronizer while the core holds its pending slip at 0, and ``rst_cfg_n``
alone leaves the phase where the slips written before it put it. A slip
written while STATUS[2] is 1 has no effect. Release 1.5 added this rule.
Before it, ``rst_cfg_n`` cleared the toggle, so that after an odd number of
slips a ``rst_cfg_n`` alone moved the phase by one more cycle.

8 Resets
========

8.1 Reset pins
--------------

Each domain has its own reset pin, asserted asynchronously and released
through a 2-flop synchronizer on its own clock. The synchronizers are the only
flops with an asynchronous reset, because no ASAP7 scan flop has one. Every
other flop is reset synchronously or has no reset. The core's synchronizer is
clocked by the ungated core clock. The minimum lengths and the reasons for
them are listed below.

==============  ===============================  =====================  =============================================
Reset           Clears                           Minimum length         What the length covers
==============  ===============================  =====================  =============================================
``rst_core_n``  channels, core configuration     40 ns, with the core   2 core edges of synchronizer, 1 for the gate
                copies, core ends of the         clock running          enables to force every channel gate open and
                handshakes, decimation phase                            8 gated edges of channel reset, 11 cycles or
                                                                        14.7 ns in rate B. The register side must see
                                                                        the core reset to resend the configurations,
                                                                        and STATUS[2] rises at the second rising
                                                                        clk_cfg edge after the pin falls, or at the
                                                                        third if the first stage resolves late, 15 ns
                                                                        at most (section 8.2). 40 ns covers both with
                                                                        margin.
``rst_cfg_n``   register file to defaults, rate  50 ns, with clk_a,     On clk_cfg, 2 edges of synchronizer and 1 to
                to A, mux enables and token,     clk_b and clk_cfg      load the defaults and drop every handshake
                register ends of the handshakes  running                request, up to 20 ns with the pin's phase,
                                                                        after which the reset rate request needs 2
                                                                        more falling edges in each mux branch,
                                                                        22.7 ns in all. On each of clk_a and clk_b, 2
                                                                        falling edges of synchronizer, 1 at which the
                                                                        drain flag rises, 5 of drain up to the enable
                                                                        clear, 1 at which the token flag resets and 2
                                                                        that flush the token synchronizer, 11 edges
                                                                        or 14.7 ns in clk_b. en_b is off after the
                                                                        first 8 (10.7 ns), long before en_a can rise
                                                                        at the release. 50 ns covers the slowest of
                                                                        these with margin.
``rst_tx_n``    both transmit valid bits         4 ns, with clk_tx      2 edges of synchronizer, 1 at which both valid
                                                 running                bits clear, and 1 for the pin's phase.
==============  ===============================  =====================  =============================================

Resets can be asserted in any order and together. While a domain is in
reset, no port behind it accepts a transfer.

When ``rst_core_n`` ends before ``rst_cfg_n``, the register side sends the
configurations only after its own release, so the first snapshot is
launched at the third rising clk_cfg edge after ``rst_cfg_n`` rises at the
earliest (section 6.1). Every channel stays in reset until its own
configuration arrives. smp_valid therefore stays 0 until the channel's first
valid sample after that arrival, and no code taken in before that clk_cfg
edge contributes to a valid sample.

The assertion is not timed. A synchronizer's output falls 0.2 to 0.5 ns
after its pin and reaches the synchronous resets of its domain without a
clock, so a register that it clears takes the reset at the first edge after
that. At an edge within that time the register can take either value, and the
reset holds it at the next edge. The 200-switch netlist simulation therefore
asserts rst_cfg_n at least 0.2 ns after a clk_cfg edge and 0.7 ns before the
next, and rst_core_n at a core clock edge at the port registers, and its
timing checks fail on any violation outside the listed synchronizer stages
(section 15.3).

8.2 A reset of one domain alone
-------------------------------

``rst_core_n`` alone clears the channels and the core side of every transfer.
The core clock keeps running, the register file keeps its values and the
transmit bus is unaffected. When the reset ends, the register side resends
every channel's configuration, and each channel stays in reset until its own
configuration arrives. The working taps then take the programmed values and
the channel starts.

STATUS[2] shows the core reset as the register side sees it, through a 2-flop
synchronizer on clk_cfg, and a read samples it at the clk_cfg edge that
performs the read. The bit rises at the second rising clk_cfg edge after
rst_core_n falls. The core synchronizer releases the core at the second core
clock edge after the pin rises, and the bit falls at the second rising
clk_cfg edge after that core edge, so the read performed at the third clk_cfg
edge after it is the first to return 0. A first stage that resolves late
delays its synchronizer by one edge of its own clock, and a clk_cfg edge that
coincides with the core edge can fall on either side of it. Two or three core
periods are shorter than one clk_cfg period in both rates, so either no
clk_cfg edge or one lies between the pin's rise and the core's release,
depending on the phase of the core clock. Counted from the pin, the first read
of 0 therefore comes at the third or the fourth rising clk_cfg edge, and one
edge later if the register side's first stage resolves late. The testbench
run ``reset_release`` counts from the core's release edge.

``rst_cfg_n`` alone returns every register to its reset value and the rate to
A. The core clock stops for the reset and restarts at rate A, and smp_valid is
0 across the stop (section 7.2). The channels are not reset and keep their
working taps. After the release every channel's configuration is resent with
the reset values, so a channel whose delays or enable differ from them starts
again, and adaptation stops because ADAPT returns to 0.

``rst_tx_n`` alone clears the two transmit valid bits, and tx_out_valid is 0
from the fall of the pin. The data flops have no reset, and the other domains
are unaffected.

8.3 A pulse of rst_cfg_n under its minimum length
-------------------------------------------------

A pulse of ``rst_cfg_n`` shorter than 50 ns is outside the specification. Its
effect on each part of the block is listed below.

==============  ==========================================================================
Part            Effect of the pulse
==============  ==========================================================================
Register side   A full reset. The clk_cfg synchronizer is cleared as the pin falls and
                releases two rising clk_cfg edges after it rises, so every register returns
                to its default and the rate request to A.
Clock mux       Each branch samples the pin at its falling edges and can miss a pulse
                shorter than its clock period. Branch A resets its token flag while its
                enable is off, so a pulse that ends before branch B has cleared en_b (8
                falling clk_b edges, 10.7 ns) can let en_a rise while en_b is still on. The
                mux output can then carry pulses under the limit of 470 ps, or 444 ps at
                the speed grade (section 17.4).
Core            Its state is unknown once the core clock has carried such pulses.
Transmit bus    Not affected.
==============  ==========================================================================

A reset of the minimum length, with clk_a and clk_b running, clears the mux
from any state in the same way as at power-up. Both drain flags rise, both
enables are cleared and branch A takes the token, and the core clock returns
through a normal handover to rate A. ``rst_core_n`` must then be applied at
its minimum length, with the core clock running, to bring the core back to a
known state.

In the 200-switch netlist simulation of the run record "Surviving mutants and
short rst_cfg_n pulses", 56 pulses of 0.4 to 48 ns were applied after 0 to 3
handovers, each followed by a reset of the minimum length, with the delays of
SS, TT and FF. With rate B in use after one handover, pulses of 3.5 to 6.5 ns
left both enables on together for 1.3 to 4.1 ns in every delay set, and a
pulse of 7.5 ns for 0.85 ns in five of the six. After every pulse en_a alone
was on and the handovers to rate B and back were normal.

8.4 Crossings at power-up and reset
-----------------------------------

Every crossing of section 2.3 is listed below signal by signal. For each,
the table gives the flops that launch it and their reset, whether the
launching clock can be stopped while the receiver runs, the guard that keeps
the receiver from acting on a power-up or stale value of its source, and the
test that forces the power-up case. The power-up case is a source flop that
holds a value other than its reset value when the receiver first samples it.
The testbench runs are named by their test plusarg (section 15.1), and
"none" means that no test forces the case.

.. list-table::
   :header-rows: 1
   :widths: 13 9 18 17 30 13

   * - Crossing
     - From, to
     - Source flops and reset
     - Source clock stopped, receiver running
     - Guard
     - Test
   * - Rate request, ``rate_select``
     - clk_cfg to clk_a and clk_b
     - Register file flop, synchronous reset by the clk_cfg reset
       synchronizer
     - Not at power-up, because clk_cfg runs through ``rst_cfg_n``. In
       operation the last value written is held.
     - While its synchronized ``rst_cfg_n`` is asserted, a branch clears its
       enable and sets none. The 50 ns minimum of ``rst_cfg_n`` covers the
       reset of the flop and two more falling edges of each branch (section
       8.1).
     - Four-state reset simulation
   * - Mux token, ``token_a``
     - clk_a to clk_b
     - Falling-edge flop, set to 0 by the branch's synchronized
       ``rst_cfg_n`` while en_a is off
     - Not at power-up, because both clocks run through ``rst_cfg_n``. In
       operation clk_a can stop while rate B runs.
     - A token flag changes only with its own enable off, and branch B sets
       its enable only when its synchronized view of the token makes it the
       owner. A flag cannot change while its clock is stopped, so the other
       branch's synchronizer holds its true value. In reset branch A takes
       the token and branch B copies it, within 11 falling clk_b edges
       (section 8.1).
     - Four-state reset simulation
   * - Mux token, ``token_b``
     - clk_b to clk_a
     - Falling-edge flop, copies branch B's synchronized ``token_a`` while
       en_b is off and the branch is in reset
     - Not at power-up. In operation clk_b can stop while rate A runs, and a
       switch to rate B then waits for it.
     - As for ``token_a``. Branch A owns the token once branch B has copied
       it, so a power-up value of ``token_b`` is replaced during the reset.
     - Four-state reset simulation
   * - Drain flags, ``drain_a`` and ``drain_b``
     - clk_a and clk_b to the core
     - Falling-edge flops without reset, set during the branch's
       synchronized ``rst_cfg_n``
     - Not at power-up. In operation the clock of the branch that does not
       own the core clock can stop.
     - A flag only clears smp_valid, so a stale 1 can cost samples and
       never passes one. Each flag falls at the edge at which its branch
       passes the token, so it is 0 whenever the other branch runs the core.
       The core reset also clears smp_valid.
     - Four-state reset simulation
   * - Channel enable bits, ``channel_enable``
     - clk_cfg to the core
     - Register file flops, synchronous reset to 1 by the clk_cfg reset
       synchronizer
     - Not at power-up. The receiving core clock is stopped during
       ``rst_cfg_n``.
     - Every channel is held in reset until its first configuration after
       the core reset arrives, and that configuration is launched only once
       STATUS[2] is 0, long after the synchronizer carries the register
       value. After ``rst_cfg_n`` alone the reset value reaches the core as
       a real change (section 8.2).
     - Four-state reset simulation
   * - Configuration request, ``config_request``
     - clk_cfg to the core
     - Configuration sender flop, synchronous reset by the clk_cfg reset
       synchronizer, also cleared while STATUS[2] is 1
     - Not at power-up. The receiving core clock is stopped during
       ``rst_cfg_n``.
     - The request is 0 from the first clk_cfg edge of ``rst_cfg_n`` and
       while STATUS[2] is 1, and the core accepts a request only outside its
       own reset. A launch also waits for the acknowledge to be seen low and,
       after ``rst_cfg_n``, for four clk_cfg cycles (section 6.1).
     - Four-state reset simulation
   * - Configuration data, ``config_snapshot``, ``config_load`` and
       ``config_generation``
     - clk_cfg to the core, held
     - Snapshot and load flag without reset, loaded at a launch. Generation
       with a synchronous reset by the clk_cfg reset synchronizer.
     - As for the request
     - The core takes them only when it accepts a request, and the sender
       changes them only at a launch, with the request low and the
       acknowledge seen low.
     - Four-state reset simulation
   * - Configuration acknowledge, ``config_acknowledge``
     - core to clk_cfg
     - Channel control flop, synchronous reset by the core reset
     - Yes at power-up, because the core clock starts only after
       ``rst_cfg_n`` and the flop keeps its power-up value until the first
       core edge. In operation during ``rst_cfg_n`` and a switch to a stopped
       clock.
     - The sender launches only while STATUS[2] is 0 and the acknowledge is
       seen low. The core reset clears the acknowledge at its first edge,
       one core period or more before the core leaves reset, and its path
       to the synchronizer is bounded at 400 ps, which orders the two
       synchronizers as for the tap-copy request (section 6.2).
     - ``make eco-reset-order`` checks the order. No run forces the
       power-up case.
   * - Slip command, ``slip_toggle``
     - clk_cfg to the core
     - Register file flop, cleared while STATUS[2] is 1 and kept through
       ``rst_cfg_n`` (section 7.5)
     - Not at power-up. The receiving core clock is stopped during
       ``rst_cfg_n``.
     - The core reset, 40 ns with the core clock running, flushes the
       cleared toggle through the synchronizer and the flop that compares
       its output, and clears the decimation phase and any pending slip.
       ``rst_cfg_n`` alone leaves the toggle, so the core sees no change.
       Chips are aligned with slip after every core reset.
     - ``resets``, an odd number of slips and then ``rst_cfg_n`` alone
   * - Tap-copy request, ``readback_request``
     - core to clk_cfg
     - Channel control flop, synchronous reset by the core reset
     - Yes at power-up, until the first core edge after ``rst_cfg_n``. In
       operation during ``rst_cfg_n`` and a switch to a stopped clock.
     - The receiver takes no copy while STATUS[2] is 1 and acknowledges the
       request. The path to its synchronizer is bounded at 400 ps, so the
       cleared request lags the released core reset by at most 361.2 ps
       at clk_cfg (section 6.2).
     - ``registers``, the copy request held by the stopped core clock at
       the end of ``rst_cfg_n``, then ATAP read
   * - Tap-copy data, ``readback_taps``, ``readback_current`` and
       ``readback_generation``
     - core to clk_cfg, held
     - Channel control flops without reset, loaded when a copy is taken. The
       working taps behind them have no reset either.
     - As for the request
     - The receiver takes them only with a request, and they do not change
       while the request is high. After a core reset the first copy waits
       for the channel's first tap load (section 6.2).
     - ``registers``, second power-up ATAP read, after the core reset and
       before the first configuration's copy
   * - Tap-copy acknowledge, ``readback_acknowledge``
     - clk_cfg to the core
     - Tap receiver flop, synchronous reset by the clk_cfg reset synchronizer
     - Not at power-up. The receiving core clock is stopped during
       ``rst_cfg_n``.
     - The core takes no copy during its reset, which flushes the
       synchronizer. An acknowledge that ``rst_cfg_n`` clears before the
       core has seen it leaves the request high, and the receiver answers it
       with the held copy at the first clk_cfg edge after the release.
     - none
   * - STATUS[0] and STATUS[1], en_a and en_b
     - clk_a and clk_b to clk_cfg
     - Falling-edge mux enable flops, cleared by the branch's synchronized
       ``rst_cfg_n``
     - Not at power-up. In operation a stopped clock keeps its enable
       (section 7.2).
     - Read only, and no logic on the register side acts on them. The
       first access after ``rst_cfg_n`` is performed at the third or fourth
       rising clk_cfg edge after the pin rises (Zurna-DBE interface,
       section 6), and the reset has cleared both enables and flushed their
       synchronizer before then.
     - none
   * - STATUS[2], core reset
     - core to clk_cfg
     - Core reset synchronizer, asynchronous assertion
     - Yes, at power-up until the clock mux starts the core clock, and in
       operation during ``rst_cfg_n`` and a switch to a stopped clock
     - Asserted without a clock and released only after two core edges, so
       it never shows the core out of reset before the core has run.
     - ``registers``, the held copy request, through the tap-copy guard
   * - ``rst_core_n``
     - pin to the core
     - Reset synchronizer on the core clock, asynchronous assertion
     - The core clock is stopped at power-up until after ``rst_cfg_n`` and
       during every later ``rst_cfg_n``.
     - Core flops take the reset at their first core edge, so every core
       output into clk_cfg keeps its power-up value until then. STATUS[2]
       holds off the configuration sender and the tap receiver over that
       time.
     - Four-state reset simulation
   * - ``rst_cfg_n``, register side
     - pin to clk_cfg
     - Reset synchronizer on clk_cfg, asynchronous assertion
     - clk_cfg must run through ``rst_cfg_n``
     - The synchronous resets load the defaults at the first clk_cfg edge,
       and the port accepts no transfer until after the release.
     - Four-state reset simulation
   * - ``rst_cfg_n``, clock mux
     - pin to clk_a and clk_b
     - Falling-edge 2-flop synchronizer in each branch, without asynchronous
       reset
     - clk_a and clk_b must run through ``rst_cfg_n``
     - Both drain flags rise and both enables are cleared during the reset,
       whatever their power-up values, within the 50 ns minimum (section
       7.3).
     - Four-state reset simulation
   * - ``rst_tx_n``
     - pin to clk_tx
     - Reset synchronizer on clk_tx, asynchronous assertion
     - clk_tx must run through ``rst_tx_n``
     - Both valid bits clear at the first clk_tx edge, at which the neighbour
       already captures tx_out_valid. The synchronizer's output therefore
       masks tx_out_valid from the fall of the pin. The data flops carry no
       meaning without the valid bits.
     - Four-state reset simulation, testbench check at every clk_tx edge
       of the reset (section 15.1)

The four-state reset simulation starts every flop unknown, releases the
resets at their minimum lengths and fails on an unknown value at smp_valid,
cfg_ack, cfg_rdata or tx_out_valid, or on fewer than 20 valid samples of a
channel (section 15.3). It runs on the RTL and, with the kit's cell models,
on the synthesized and the final netlist, because in the RTL an unknown
condition takes a branch and can hide a register left without reset. It
therefore covers a crossing whose wrong action
reaches those outputs, and it reads neither ATAP nor STATUS. The testbench
starts with every flop at 0 in every run but ``reset_phases`` and
``registers``, which start from a random state (section 15.1).

9 Memories
==========

Each channel holds four macros behind wrappers (``dbe_regfile_64x64`` and
``dbe_ram_256x64``). Their use is listed below.

================  ===============  ==================  ========================  ===========================
Memory            Instance         Macro               Word                      Depth
================  ===============  ==================  ========================  ===========================
Quantizer line    ``u_qline_ram``  fakeregfile_64x64   2 cycles of 16 bits       128 cycles
Jitter line       ``u_jline_ram``  fakeregfile_64x64   2 cycles of 24 bits       128 cycles
Product line      ``u_pline_ram``  fakeregfile_64x64   4 products of 11 bits     PDELAY cycles, one word a
                                                                                 cycle, 12 to 63
Output line       ``u_oline_ram``  fakeram_256x64      4 samples of 16 bits      1,024 samples
================  ===============  ==================  ========================  ===========================

Delays of the input lines that are shorter than the macro's write-to-read
round trip are taken from a register bypass, so every value from 0 to 127
cycles is exact. The output line writes one word and reads one word in every
8 cycles, at different cycles. A word is complete only 6 cycles after its
first sample and its read data return 2 cycles after the read, so output
delays of 1 to 4 samples come from a register chain and the RAM serves 5 to
1,023.

The project's models follow the macros' LEF and Liberty pins, because the
kit's model of ``fakeregfile_64x64`` has other ports. The register file writes
the bits of ``wdata_in`` selected by ``wmask_in`` at a rising ``wclk`` with
``wen_in``, and at a rising ``rclk`` with ``ren_in`` returns the word as it was
before any write at the same edge, holding its output otherwise. One address
is never read and written in the same cycle. The RAM, at a rising ``clk`` with
``ce_in``, writes the whole word when ``we_in`` is set and returns the old
word, and holds its output when ``ce_in`` is low. The Liberty views give
218 ps clock to output and 50 ps setup and hold. The kit's views of both
macros are abstract and typical-only, so every timing and power figure that
rests on them is an estimate, and sign-off derates them by 10%.

10 Port drivers and loads
=========================

Timing and power are analysed with the drivers and loads below, chosen from
the neighbours' cells.

===============================================  ====================================
Ports                                            Driver or load
===============================================  ====================================
clk_a, clk_b, clk_tx, clk_cfg, clk_scan           driven by BUFx4_ASAP7_75t_L
every other input                                driven by BUFx2_ASAP7_75t_L
every output                                     5 fF load
===============================================  ====================================

11 Size and ERR_TAPS
====================

``ERR_TAPS`` sets the number of error-filter taps per phase, from 1 to 3. It is
declared on ``zurna_dbe`` and passed down, and throughput and latency do not
depend on it. Its value is set by the cell count of the first synthesis
against the planned 50,000 cells. The first synthesis at SS gave 30,094,
40,213 and 49,878 cells for one, two and three taps per phase (run record
"First synthesis: cell count by taps"), so ``ERR_TAPS`` is 3.

The plan's estimate per channel at two taps per phase is listed below. The
synthesized channel is smaller than this estimate (about 7,300 cells at two
taps), and the register slices and handshakes are larger (about 1,900 cells a
channel), because every channel keeps a held snapshot, a working copy and two
copies of the adapted taps.

===========================================  ==========
Function                                     Cells
===========================================  ==========
delay-line control                           1,200
recombination                                400
estimator multipliers                        3,500
LMS                                          1,000
decimators                                   4,000
output alignment                             500
register slice and handshakes                1,000
channel in all                               11,600
===========================================  ==========

With the transmit bus (514 flops), the register port, the clock mux and the
west and east bands, the block comes to about 48,000 cells. One tap per phase
fewer removes about 1,100 cells a channel. The cell ceiling is 100,000.

12 Floorplan
============

12.1 Die size
-------------

The die is a 2:1 rectangle with its long edges north and south. The core is
sized for 52% utilization, counting standard cells and macros, from the
synthesized cell area :math:`A_{cells}` and the macro area :math:`A_{macros}`:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   H_{core} = \sqrt{A_{core}/2}, \qquad W_{core} = 2\,H_{core}

:math:`H_{core}` is rounded up to whole rows (0.270 um) and :math:`W_{core}`
follows, in whole sites (0.054 um). The north and south core margins are
:math:`m = 2.16` um (8 rows) and the east and west margins are :math:`2m`, so
that the die, :math:`W_{core} + 4m` by :math:`H_{core} + 2m`, is 2:1 as well.

The plan's first estimate and the size from the first synthesis at
``ERR_TAPS`` = 3 (run record "Placement with three taps per phase") are given
below. The second column was frozen with the RTL: the core and die are fixed
numbers in the floorplan settings from then on, so that no synthesis or scan
change can move the outline that the neighbours place against. The
floorplan check reports the utilization of each netlist against that fixed
core and holds it to 52% within one point.

================================  ===============================  ==============================
Quantity                          First estimate                   First synthesis, 3 taps
================================  ===============================  ==============================
A_cells                           7,000 um2                        7,227 um2 (and 125 um2 of taps)
A_macros                          5,618 um2                        5,618 um2
A_core                            24,265 um2                       24,749 um2
Core                              220.32 x 110.16 um               222.48 x 111.24 um (412 rows)
Die                               228.96 x 114.48 um               231.12 x 115.56 um
Utilization at the floorplan      52%                              52.4%
================================  ===============================  ==============================

The macro area is 12 x 8.36 x 28.0 um plus 4 x 16.72 x 42.0 um.

12.2 Placement
--------------

Data flows west to east through the whole block and through every column. The
core is divided from west to east into the bands and columns below, and the
column width follows from the core width.

===============  ===================  ============================================
Region           Width (estimate)     Contents
===============  ===================  ============================================
West band        6 um                 code capture flops; clock mux and clock test
                                      path at its middle, beside clk_a and clk_b
Columns 0 to 3   (W_core - 12) / 4,   one channel each, ch0 westmost
                 52.08 um
East band        6 um                 east transport and output registers
===============  ===================  ============================================

Every column holds two macro stacks, centred vertically:

* Stack A, at the column's west side, holds the quantizer line above the
  jitter line, mirrored (MY) so that their pins face east (8.36 x 56 um).
* Stack B, at the column's east side, holds the product line above the output
  RAM, unmirrored (R0) so that their pins face west (16.72 x 70 um).
* The estimator, LMS and decimator sit between the stacks.

Macros are never rotated, because their pins are on M4. Every macro has a
keep-out of 2 um. The bands left free north and south of stack B are
:math:`(H_{core} - 70)/2`, 20 um at the first estimate.

The north band holds transmit stage 1 under its pins, the register port, and
a configuration bus along the band to each column's register slice. The south
band holds transmit stage 2 over its pins. The transmit bus runs straight
south on M5 and M7 over the columns, with ``tx_in_data[i]`` and
``tx_out_data[i]`` at the same x, so it takes no M2 to M4 tracks and its flops
stay out of the columns.

Pins are placed on the edges below. The west and east pins are grouped by
channel, ch0 northmost, and signals are routed on M1 to M7.

======  ==============================================================================
Edge    Pins
======  ==============================================================================
West    mod_q, mod_j, clk_a and clk_b (at the middle), rst_core_n
East    smp_data, smp_valid
North   tx_in_data, tx_in_valid, cfg_*, clk_tx (at the middle), clk_cfg, rst_tx_n,
        rst_cfg_n
South   tx_out_data, tx_out_valid, clk_scan, test_mode, scan_en, scan_in, scan_out
======  ==============================================================================

12.3 Power grid
---------------

The grid has M1 and M2 rails along the rows, M5 and M6 straps over the core,
M5 straps over every macro on its M4 supply pins, and M7 straps, which are the
block's supply pins. Signals are routed on M1 to M7, so the chip's grid joins
the block from M8 through V7 onto the M7 pins. The layers are given below.
Offsets run from the core's lower left corner (4.32, 2.16) um to the centre of
the first VSS strap, and the VDD strap of each pair follows after the gap.

==============  ==========  ==========  =========  ==========  ==========  =============
Straps          Direction   Width (um)  Gap (um)   Pitch (um)  Offset      Vias to
==============  ==========  ==========  =========  ==========  ==========  =============
M1, M2 rails    horizontal  0.018       \-         0.54        row edges   M2, M5
M5              vertical    0.12        0.072      5.4         0.3         M2, M6
M5 over macros  vertical    0.12        0.072      2.16        0.54        M4 pins, M6
M6              horizontal  0.288       0.096      5.4         0.513       M5, M7
M7, the pins    vertical    0.544       0.096      13.12       10.352      M6, chip's M8
==============  ==========  ==========  =========  ==========  ==========  =============

The macros set the M7 pitch. Every column is 52.38 um wide, and the two 64x64
register files of its stack A draw about 13 mA each at SS. An M6 strap has
1.3 ohm/um, so their current must find M7 within a few microns. Four pairs to
a column give 13.095 um, which is 13.12 um on the M7 track grid (205 tracks of
0.064 um), and the offset puts the first pair over the middle of ch0's stack
A. Every stack A then has a pair over its middle and every stack B's RAM one
over it, with a drift of 0.1 um a column. The width is the widest of the kit's
M7 widths, because the pins also carry the current along their length to the
chip's vias. A pair and its spacing to signals take 21 of the 205 tracks. The
M6 to M7 vias are arrays of 4 x 7 cuts at a pitch of 0.078 um, which leaves
46 nm between cuts against the 45 nm of the DRC deck.

The pins are listed below, in die coordinates. Both nets of a pair lie on M7
tracks.

=====================  ==============================================
Item                   Value
=====================  ==============================================
Layer                  M7, vertical, 0.544 um wide
VSS pin centres        x = 14.672 + 13.12 k um, k = 0 to 16
VDD pin centres        x = 15.312 + 13.12 k um, k = 0 to 16
Extent in y            2.151 to 113.409 um, over the core's height
Chip connection        every pin, by M8 straps of its own net at most
                       10.8 um apart along it, with V7 onto the pin
=====================  ==============================================

The block is flat, so the whole IR-drop limit of 3% per rail applies to its own
grid, and it is judged at SS: 18.9 mV at 0.63 V. Sign-off feeds each net at
the 187 points where the chip's M8 straps, 10.8 um apart, land on its M7
pins. The figures of the final layout (run record "Release sign-off") are
given below.

======  =========  ========  ====================================  =============
Rail    Drop (mV)  Drop (%)  Worst instance                        Place (um)
======  =========  ========  ====================================  =============
VDD     14.7       2.33      ``u_ch0.u_estimator.u_pline_ram``     (59.0, 78.72)
VSS     16.0       2.54      ``u_ch0.u_estimator.u_pline_ram``     (59.0, 78.72)
======  =========  ========  ====================================  =============

On both rails the worst instance is ch0's product-line register file in
stack B, whose middle lies 4.6 um east of the nearest pair. The flow's IR
trial reads 25.9 mV with the points 21.6 um apart, over the limit, so the
chip's straps of each net must cross every pin at least every 10.8 um.

Sign-off adds the stated 2.5 mW per 64x64 and 1.0 mW per 256x64 to each
macro's Liberty power. At 1.0625 GHz the Liberty power is about 5.7 mW per
64x64 (two clock pins) and 2.9 mW per 256x64, so the macros draw about
8.2 mW and 3.9 mW each and 114 mW in all, and the grid over them is sized for
that. These power figures rest on the typical-only views and are estimates.
The flow's IR trial checks the grid on the first placement.

13 Clock trees
==============

13.1 Trees
----------

The block has the four trees below. Skew is at most 80 ps within every
domain.

=============  ===========================  ============================================
Tree           Root                         Structure
=============  ===========================  ============================================
Core           mux output, west band        buffered trunk on M6 and M7 to the die
               middle                       centre, branches to each column's channel
                                            gate, balanced trees below the gates
Transmit       clk_tx pin, north edge       spine down the centre line to the north
               middle                       and south bands
Configuration  clk_cfg pin                  north band
Scan           clk_scan pin                 through ``u_nand_s``, ``u_tx_test_mux`` and
                                            ``u_cfg_test_mux``
=============  ===========================  ============================================

13.2 Insertion budgets
----------------------

Insertion delay from clk_a or clk_b to the core flops is at most 350 ps, as in
the modulator slices, and the two rates must agree within 25 ps. The core
budget at SS is split by stage below, beside the rate A figures of the final
layout (SS, extracted wires, late derates, run record "Insertion and rate
match on the final layout"). The gate and leaf rows give the range over the
four channels.

=====================================================  ===========  =============
Core stage                                             Budget (ps)  Final (ps)
=====================================================  ===========  =============
clk_a or clk_b pin to the mux input                    10           6.0
mux, NAND into NAND, and ``u_buf_out``                 70           64.1
root buffer and trunk on M6 and M7 to the die centre   80           73.3
trunk branch to the channel gate                       35           29.1 to 31.4
channel clock gate                                     35           23.8 to 27.8
leaf tree under the gate                               110          95.2 to 104.8
total, against 350                                     340          305.6
=====================================================  ===========  =============

The mux stage holds ``u_buf_out`` and the weak branch gates that balance the
clk_a duty cycle (section 7.1), and the pin and gate stages give it the time.
The latest core register is an ungated flop at 317.7 ps in rate A and
317.9 ps in rate B, with mean arrivals of 299.9 ps and 300.1 ps.

Rates A and B share every stage after the mux, so they differ only by the
route from their pin to the mux and by their branch NAND. That difference is
budgeted at 10 ps, and is 0.3 ps at the mean on the final layout. The
ungated core flops (west and east bands, transport registers, channel
control) have no gate in their path and are balanced to the gated leaves.

The transmit tree has at most 350 ps of insertion delay and is budgeted as
below.

=====================================================  ===========  ==========
Transmit stage                                         Budget (ps)  Final (ps)
=====================================================  ===========  ==========
clk_tx pin through the test mux                        65           63.6
spine                                                  120          \-
leaves                                                 110          \-
total, against 350                                     295          222.7
=====================================================  ===========  ==========

The final figures come from the same run record, which gives the transmit
tree at its test mux output and at its latest register only.

In scan test, clk_scan reaches the core, transmit and configuration trees as
one skew group, and each test mux's clk_scan feed carries a chain of BUFx2
delay cells. The transmit tree exchanges no data with the core, and its
mean arrival is set to the core's at SS. The configuration tree sends the
snapshots to the ungated channel control, and its delay cells speed up more
from SS to FF than the core tree, whose trunk delay lies largely in its
wires. Its feed is therefore set so that the tree is as late against the
ungated core flops at SS as it is early at FF, and never more than 10 ps
late at SS, because the macros' clock pins are the earliest of the group
(design review DR-21). The feeds are balanced after the tree, twice on
global routes and trimmed on extracted wires, so that the skew stays within
80 ps. The balance works on tree means with every corner loaded, so the
hold ECO then times clk_scan at every register and macro clock pin at SS
with one corner loaded, as the skew check does. Where a tree ends more than
76 ps after the earliest pin outside it, the far-end delay cells of its
feed take their SLVT twin, which keeps the wires, until it does not
(design review DR-36). Removing a cell would move the configuration tree
about 9 ps at FF and cost hold cells on the snapshot paths. On the final layout the skew check measured every register in every
mode, and the worst skew is 64.9 ps, on the clk_a tree in rate A, the clk_b
tree in rate B and the 9,989 clk_scan registers of all three trees in scan
shift (run record "Release sign-off"). The registers on port paths must lie within sign-off's window around
their clock's mean arrival (for ASAP7, 5% of the period or 30 ps).

The macros are clocked early by plan. Each channel gate drives a macro branch
of two buffers, beside the gate and beside each macro's clock pins, which
reaches the macros ahead of the leaf tree under the same gate. Hold into a
macro input is 50 ps, and the read data leaves the macro over 200 ps after the
clock, so the paths out of the macros pay the skew. The macro clock pins count
towards the 80 ps skew of their domain. On the final layout the 7,391 clock
pins of the clk_a tree, macros included, arrive 252.8 to 317.7 ps after
clk_a (SS, late derates), a domain skew of 64.9 ps (run record "Release
sign-off").

13.3 Hold margins
-----------------

Hold is checked at SS and FF in every mode with the 8 ps hold uncertainty of
section 2.1. The layout flow repairs hold only on wires that read close to
sign-off's: on global routes, once the clk_scan feeds are balanced, with a
margin of 5 ps, and on extracted wires after detailed routing. No hold is
repaired on placement estimates, which put the core tree 40 to 80 ps later
than the routed wires. The routed layout is extracted by OpenROAD from a
DEF with the kit's RC rules and via resistances, as sign-off extracts it,
and the port budgets are found again on the extracted wires. Hold repair may
use the kit's hold delay cells (HB1xp67 to HB4xp67, LVT).

Repair on global routes pads against wires and clocks that still move, so on
extracted wires every hold buffer whose paths keep 5 ps in every mode and
corner without it is taken out, one at a time on the timing that the
earlier removals left, unless its driver has under 30 ps of setup slack.
Port buffers that repair turned into delay cells go back to BUFx2 where the
paths allow it. The final repair then runs with a margin just under 0, so
that it mends only paths that miss. A last ECO stage on the routed layout
puts a delay cell ahead of every endpoint that an input port reaches with
under 6 ps of hold slack in any mode and corner, because the flow finds the
port budgets' reference arrivals with every scene loaded and sign-off one
corner at a time (3.8 ps apart on the code inputs of the first release 1.2
layout). On the final layout sign-off's worst hold slack is +2.2 ps, in scan shift and scan capture at FF (run
record "Release 1.2 sign-off"), and the layout holds the hold cells below:
the kit's delay cells and the buffers that hold repair named as its own,
counted by ``make hold-cells``. Release 1.0's count is that of its rebuild
at release 1.1.

==========  ===========  ===========
Cell        Release 1.0  Release 1.2
==========  ===========  ===========
HB1xp67     1,492        848
HB2xp67     1,013        629
HB3xp67     1,202        298
HB4xp67     915          216
buffers     57           46
all         4,679        2,037
==========  ===========  ===========

The sort of run record "Hold cells, scan chains and scan capture" found
three causes in release 1.1, each answered here. The configuration tree
arrived 37 ps ahead of the ungated channel control at FF and the snapshots
into it paid that gap, which the feed balance of section 13.2 narrows. The
scan budgets took 0 as the earliest change of every port, which the
tester's timing replaces (Zurna-DBE interface, section 7). The transmit
inputs pay the lack of common-path credit between a port's reference
register and its capturing flop, about 14 ps at FF in rate A, against the
specification's input -min of 0. That cost stays, and the recovery takes
out only what lies beyond it.

The mux, the gates and the trees use LVT or SLVT cells. SLVT is kept under 25%
of the cells, with 15% as the working target, and LVT is the main flavour. The
final layout has 3,262 SLVT cells of 56,422 (5.8%, run record "Release 1.2
sign-off"). A
clock tree trial at SS on the first floorplan confirms these budgets before
the RTL is frozen.

14 Scan
=======

Every flop is a mux-D scan flop, except the clock mux's flops and the reset
synchronizers. The mux flops run on clk_a and clk_b, which do not shift, and
must never change an enable during test. The reset synchronizers need an
asynchronous reset, which no ASAP7 scan flop has. Each chain stays within one
clock domain and one channel gate, so no chain needs a lockup latch. The 16
chains are assigned below, chain i running from ``scan_in[i]`` to
``scan_out[i]``. No chain may hold more than 700 flops.

==============  ===============================  ================================================
Chains          Clock in scan shift              Flops
==============  ===============================  ================================================
2c and 2c+1     channel c gated clock            channel c (chains 0 to 7)
8               clk_tx through its test mux      transmit stage 2
9               clk_tx through its test mux      transmit stage 1
10 to 12        clk_cfg through its test mux     register port, register file, register ends of
                                                 the handshakes
13 to 15        ungated core clock               west and east bands, transport registers,
                                                 channel control, decimation phase
==============  ===============================  ================================================

The members of each chain are chosen after global placement: the flops of a
group are split by height into as many equal parts as the group has chains,
the lowest part going to the lowest chain number. Once the clock trees are
built, each chain is ordered again with the same members. Its flops are
grouped by the leaf clock net that clocks them, the groups follow each other
in a serpentine of their centres from west to east, and within a group the
flops follow each other by location. Consecutive flops therefore share a
leaf buffer except where the chain passes to the next group, so that most
shift paths launch and capture on the same leaf and the hops stay short.
Falling-edge flops come first in a chain, and no chain ends on the first
stage of a synchronizer. On the final layout the channel chains hold 689
flops each, the transmit chains 257, the register port chains 693 to 694
and the ungated core chains 616 to 617, so a load takes 694 shift cycles
against 2,080 in release 1.1. 338 of the 9,955 shift hops change leaf net,
against 2,502 when the chains were stitched by location alone (run record
"Hold cells, scan chains and scan capture").

ASAP7's SDFH has only a QN output, so the chains invert between flops.
scan_en and test_mode get buffer trees. In the RTL ``scan_out`` is tied low,
and the flow connects it.

15 Verification plan
====================

15.1 Testbench runs
-------------------

The self-checking testbench ``tb/zurna_dbe_tb.sv`` (top ``zurna_dbe_tb``)
drives only the ports, reads its reference data from ``tests/cases/`` and
never reaches inside the design. Every run ends with ``BENCH PASS`` or prints
``BENCH FAIL`` and has a watchdog, and all runs together take less than 40 s
in Verilator. The runs are listed below by their plusargs.

===============================================================  ==============================================================
Run                                                              Covers
===============================================================  ==============================================================
+test=workload_a                                                 sustained rate-A traffic on every channel, FIGURE
                                                                 cycles_per_sample (at most 2.0) and FIGURE latency_cycles
                                                                 (at most 24), and the activity for power
+test=workload_b                                                 the same in rate B
+test=delays                                                     input delays of 0 to 3 cycles on both lines of every
                                                                 channel and of 126 and 127 cycles, output delays of 0 to 5
                                                                 and 1,023 samples
+test=registers                                                  reads and writes of every register, the requests that meet,
                                                                 as listed in the interface document, and STATUS and ATAP
                                                                 read in turn after 48 loads that start their channel, the
                                                                 launch stepped over twelve clk_cfg cycles. Starts from a
                                                                 random state, with three power-up ATAP checks (below)
+test=lms                                                        LMS convergence on the plant of section 15.2, with unrelated
                                                                 register writes during adaptation and a tap load while
                                                                 adapting
+test=rate_switch                                                switches under traffic, reversals, a stopped target clock
                                                                 that starts again, and a load command written while the core
                                                                 clock waits for a stopped clk_b, with new taps written after
                                                                 it, then checked in the samples and ATAP
+test=resets                                                     each reset alone in mid-traffic, an access in the first cycle
                                                                 after each reset ends, minimum-length resets alone and
                                                                 together, the slip check (below), the ATAP reset check,
                                                                 ATAP copies marked current
                                                                 after a joint release of rst_core_n and rst_cfg_n, and
                                                                 rst_core_n released 10 ns before rst_cfg_n under traffic at
                                                                 twelve phases, with no valid sample before the configuration
                                                                 arrives (section 8.1)
+test=reset_phases +verilator+rand+reset+2 +verilator+seed+7     minimum-length resets in every cycle of a transfer between
                                                                 clocks, from a random start state, then the ATAP reset check
+test=gating                                                     a channel gated off and on, core reset with a channel
                                                                 disabled, decimation phase alignment and slip, and all four
                                                                 channels disabled while adapting, whose ATAP copies must hold
                                                                 still for 400 cycles and then return taps loaded while
                                                                 disabled, and no LMS update from products taken before an
                                                                 enable
+test=tx_bus                                                     the transmit bus with random valid patterns, and rst_tx_n in
                                                                 mid-traffic
+test=reset_release                                              the first transfer accepted after each reset pin, released at
                                                                 three phases of its clock and after earlier releases cut off,
                                                                 STATUS[2] across rst_core_n, switch pending while the old
                                                                 rate runs, cfg_rdata at 0 on write acknowledges, ignored
                                                                 writes that start no transfer, and a copy that stays current
                                                                 through a PDELAY transfer
+test=odelay_events                                              output delays of 1 to 4, 5 to 8, a RAM value and 1,023 samples
                                                                 on every channel, rotated across core start, a channel
                                                                 disabled and enabled, a configuration load, rst_core_n in
                                                                 mid-traffic, slips at every sample position of a word and
                                                                 rate switches with a stopped clock, with at least ODELAY + 48
                                                                 samples compared after each event
===============================================================  ==============================================================

A register read whose data holds an unknown bit fails the run. Every run
starts with the three reset pins at 1 and drives them to 0 at 1 ps, so that
the simulator applies their asynchronous assertion to the reset
synchronizers, as at a power-up. Every run reads all 48 ATAP words right
after the power-up ``rst_cfg_n``, with the core still in reset, and requires
0.

The ``registers`` run starts from a random state, in which the working taps
hold values that no tap load has given them. Besides the read above, it
checks ATAP at power-up in two more cases. Four core edges after its first
core reset ends, clk_a is stopped and STATUS is read until bit 2 is 0. All 48 ATAP words must then read 0,
which finds a copy of working taps taken before the channel's first tap load
(section 6.2). clk_a then runs one edge at a time with 20 ns between edges,
and ATAP 0 of every channel is read after each edge until every channel shows
its first copy, which must hold the tap that the first configuration loaded.
Later in the run, ``rst_cfg_n`` falls 0.2 ns ahead of a clk_cfg edge with the
core running, so that every acknowledge drops at once and every channel
raises a copy request before the clock mux stops the core clock.
``rst_core_n`` is applied while the clock is stopped, and ``rst_cfg_n`` ends
0.5 ns ahead of a clk_cfg edge, so that the receivers see the held request
before the first core edge clears it. Every ATAP word must read 0 and
STATUS[11:8] must be 0, and once the core has left reset with new taps, ATAP
must return them.

The slip check of the ``resets`` run covers the rules of section 7.5 with
every channel at its reset delays, so that no channel starts again. Three
slips are written with the core running, and each must move the decimation
phase once. A minimum-length ``rst_cfg_n`` follows alone. The testbench
counts core edges through the clock stop from the changes at the sample port,
and after the restart the valid samples must fall on edges of the parity that
the slips gave them. Two core resets follow, each released 0.3 ns after the
first clk_a edge that follows a clk_cfg edge. The first writes no slip and
gives the reference phase, counted from the release. The second writes one
slip during the reset and one at the release, which is performed at the next
clk_cfg edge after the core has left reset, while STATUS[2] still reads 1.
Its valid samples must keep the reference phase. Last, a slip write presented
in the last cycle of a minimum-length ``rst_cfg_n`` and held until its
acknowledge must move the phase exactly once, because the register side
ignores it at every clk_cfg edge of its reset.

Two watches run through every run. smp_valid is sampled every 250 ps from
each fall of ``rst_core_n`` to 30 ns after its release and must read 0, also
at power-up, where the resets are released in the order of the integration
notes (section 3): ``rst_tx_n`` after 5 to 12 ns, ``rst_cfg_n`` after 50 to
70 ns, and ``rst_core_n`` 41 to 60 ns after STATUS shows rate A with no
switch pending. tx_out_valid is sampled 1 ps ahead of every rising clk_tx
edge at which ``rst_tx_n`` is low, from the first edge at power-up, and must
read 0. The transmit checker compares the bus with the words sent two edges
earlier, and accepts a word dropped while ``rst_tx_n`` is low, which the
reset masks from the fall of the pin. The ``gating`` run also restarts channels 24 times, 12
after new taps are loaded while the channel is disabled and adapting and 12
after ADAPT is set while it is disabled, with the load or the disable at a
different phase of clk_cfg to the core clock in each round. Each channel is enabled on
constant codes, whose products are 0, so no update that uses samples after
the start can move a tap, and ATAP must return the taps of the start.

The test that forces the power-up case of each crossing is listed in section
8.4. The ATAP reset check first loads nonzero taps and waits until ATAP
returns them. It then holds the core in ``rst_core_n``, applies a
minimum-length ``rst_cfg_n`` and requires every ATAP word to read 0 and
STATUS[11:8] to be 0. New taps are programmed, and once the core leaves reset,
STATUS must mark every copy current and ATAP must return the taps that the
first configuration loaded. The core is held in reset because with the core
running a copy that was in flight at the reset is taken in the first clk_cfg
cycle after the release, before a second word can be read.

The reference model in ``model/`` generates the vectors in ``tests/cases/``.
``vec_codes.hex`` holds one line per core cycle, ``{j[23:0], q[15:0]}`` with
code k at bits ``[4k +: 4]`` and ``[16 + 6k +: 6]``. ``vec_config.hex`` holds
QDELAY, JDELAY, ODELAY (0) and PDELAY on lines 0 to 3, and ``w[f][k]`` on line
``4 + 4k + f``, with ADAPT at 0. ``vec_samples.hex`` holds, for each cycle c,
the value that y takes if c is an output cycle, for a channel started before
cycle 0, and ``xxxx`` where that value depends on a code before cycle 0. The
testbench drives the codes on one channel after a start and compares every
valid sample against its line.

15.2 LMS test plant
-------------------

The ``lms`` run uses a verification plant, which is not part of the design. A
first-order error-feedback quantizer produces the codes, and its fed-back
level carries a DAC error

.. math::

   \varepsilon(n) = -\frac{w_{true}[n \,\mathrm{mod}\, 4]}{2^{18}}\; t(n)\; j(n),

with jitter codes drawn independently and uniformly from -32 to 31. This
error reaches the codes with exactly the scale of the correction of section
3.1, so with one tap per phase the tap :math:`w[f][0]` converges towards
:math:`w_{true}[f]`. With more taps, every tap with one value of
:math:`f - k` takes the same step (section 3.3), so only the sum of those
taps adapts, and the sum of
:math:`w[(f+k) \,\mathrm{mod}\, 4][k]` over :math:`k` converges towards
:math:`w_{true}[f]`.

The sign-sign update moves each tap by one LSB per sample and keeps wandering
by tens of LSB once settled. A signal in band masks the residual, and with a
zero input the quantizer idles in a limit cycle that absorbs the jitter
error. The plant input is therefore a tone at half the sample rate with an
amplitude of 6 levels, which the decimators remove exactly, with
:math:`w_{true} = (600, -500, 400, 700)` and programmed taps of 0, and ADAPT
set. The run reads the adapted taps through ATAP and requires every sum to
have the sign of :math:`w_{true}[f]` and to lie within 25% of it, and the
residual power to fall. The reference model shows the same convergence and
places the product delay (run record "Reference model: LMS convergence and
PDELAY").

15.3 Other checks
-----------------

The checks below cover what the testbench cannot see. Their results are kept
in the run records.

===============================================  ==========================================================
Check                                            Covers
===============================================  ==========================================================
200-switch netlist simulation                    200 rate switches under traffic, reversals, stopped and
                                                 starting clocks and resets at every phase of a switch,
                                                 with delays at SS, TT and FF at 1 fs resolution: no pulse
                                                 under 470 ps and at most 0.5 ps of distortion at the mux
                                                 output. The delays are written with the arcs from the
                                                 enable and test inputs of the branch gates cut, because no
                                                 clock edge passes through those pins. Then 56 rst_cfg_n
                                                 pulses of 0.4 to 48 ns (section 8.3), each after 0 to 3
                                                 handovers and followed 3 to 19 ns later by a
                                                 minimum-length reset. The mux output goes unmeasured
                                                 from each pulse to the end of that reset, after which
                                                 en_a alone must be on and the handovers to rate B and
                                                 back must complete. Both enables on together outside
                                                 these pulses fails the run. The modulator codes change
                                                 within the west budget after each core edge. Every
                                                 timing-check violation fails the run, except on the
                                                 synchronizer stages listed with their crossings in
                                                 tb/clock_switch_synchronizers.txt, and within 2 ns
                                                 after both enables were on after a short pulse.
Scan shift simulation                            shift through every chain
Four-state reset simulation                      no control output unknown after reset, on the RTL and on
                                                 the synthesized and final netlists with the kit's cell
                                                 models (scan_out, which carries no meaning outside scan
                                                 test, is left out on a netlist)
Order of the core reset at clk_cfg               each handshake that the core reset clears lags the
                                                 released reset, against its own clk_cfg edge, by less than
                                                 half the speed grade's core period, on the layout and
                                                 with its path at the bound of section 16.2, in every
                                                 functional mode at SS and FF (section 6.2)
Clock tree trial                                 the core and transmit budgets of section 13 at SS on the
                                                 first floorplan
IR-drop trial on the first floorplan             the grid of section 12.3
Floorplan check in CI                            utilization, aspect ratio, keep-outs, pin sides, macro
                                                 orientation, chains, routing layers
Insertion and skew scripts                       insertion delay, rate match and skew per domain on every
                                                 routed layout, clk_scan in scan shift included
Equivalence with the RTL                         the synthesized, placed and routed netlists in functional
                                                 mode (scan_en = 0, scan outputs left out). No unknown of
                                                 the RTL is taken as a don't-care, because the RTL leaves
                                                 no value open.
===============================================  ==========================================================

16 Timing constraints
=====================

16.1 Files
----------

Each mode of section 2.2 is read from its own file in ``constraints/``,
which sets the mode's clocks on the core, transmit and register port
domains, its port budgets and its case analysis, and then sources the
shared files below. Times are in ps and loads in fF.

====================  ==========================================================
File                  Contents
====================  ==========================================================
``rate_a.sdc``        rate A: core on clk_a, budgets of rate A, case analysis
``rate_a_fast.sdc``   the mode of rate_a with the grade's clk_a row of
                      ``clocks.tcl`` (section 17)
``rate_b.sdc``        rate B: core on clk_b, budgets of rate B, case analysis
``scan_shift.sdc``    scan shift: scan_en at 1
``scan_capture.sdc``  scan capture: scan_en left to the tester
``scan_test.tcl``     both scan modes: every domain on clk_scan, the tester's
                      budgets, test_mode's case analysis
``clocks.tcl``        clocks and uncertainty of section 2.1, the grade's clk_a
                      row, derates
``interfaces.tcl``    port drivers and loads, port budgets, the chain ends in the
                      functional modes
``crossings.tcl``     bounds on the crossings of section 2.3 and on the reset pins
====================  ==========================================================

16.2 Exceptions
---------------

The constraints use case analysis, maximum delays, false paths for hold and
two false paths for setup and hold. They have no disabled arc, no multicycle
path and no clock group. Every maximum delay is set with
``-ignore_clock_latency`` at one period of the destination clock, except the
two on the handshakes that the core reset clears, which are 400 ps
(section 6.2). A crossing's bound starts at the registers that launch
that crossing, and a false path for hold on the same paths goes with it, so
a path between two clocks from any other register stays timed at the clock
edges and shows as a violation. The exceptions of each mode are listed below with the
endpoints that each one matches at SS, as sign-off counts them on the release
1.2 layout (run record "Release 1.2 sign-off", section 6). The rate_a_fast
column was found as described after the table. A row that names a
false path for hold stands for two exceptions that match the same endpoints.
Case analysis matches no path, and its count is the register and port
endpoints that it alone holds constant, from the timing session of the same
section.

===============================================  ====================================================  ======  ===========  ======  ==========  ============
Exception                                        Reason                                                rate_a  rate_a_fast  rate_b  scan_shift  scan_capture
===============================================  ====================================================  ======  ===========  ======  ==========  ============
Case analysis, test_mode = 0                     functional mode: the test muxes and mux branch S      4       4            4       \-          \-
                                                 pass no clk_scan, the resets act
Case analysis, scan_en = 0                       functional mode: every scan flop takes its D input    9,955   9,955        9,955   \-          \-
Case analysis, ``u_clock_mux.u_nand_b/B`` = 0    branch B held off, so clk_a alone reaches the core    0       0            \-      \-          \-
Case analysis, ``u_clock_mux.u_nand_a/B`` = 0    branch A held off, so clk_b alone reaches the core    \-      \-           0       \-          \-
Case analysis, test_mode = 1                     scan test: clk_scan through every test mux and        \-      \-           \-      1           1
                                                 branch S, reset synchronizers bypassed
Case analysis, scan_en = 1                       shift: every scan flop takes its scan input           \-      \-           \-      9,955       \-
Rate request to clk_a, and hold false path       CONTROL.rate into the select synchronizer of          1       1            1       1           1
                                                 branch A
Rate request to clk_b, and hold false path       CONTROL.rate into the select synchronizer of          1       1            1       1           1
                                                 branch B
Token of branch B to clk_a, and hold false path  toggle into the token synchronizer of branch A        1       1            1       1           1
Token of branch A to clk_b, and hold false path  toggle into the token synchronizer of branch B        1       1            1       1           1
Drain flag A to the core clock, and hold false   into its own synchronizer on the core clock, timed    \-      \-           1       1           1
path                                             on clk_a in rate A
Drain flag B to the core clock, and hold false   into its own synchronizer on the core clock, timed    1       1            \-      1           1
path                                             on clk_b in rate B
Channel enables to the core clock, and hold      into the enable synchronizer of each channel          4       4            4       \-          \-
false path
Slip toggle to the core clock, and hold false    into the slip synchronizer                            1       1            1       \-          \-
path
Configuration requests to the core clock, and    each channel's request into its synchronizer          4       4            4       \-          \-
hold false path
Configuration snapshots to the core clock, and   held while the request is high, taken only after      740     740          740     \-          \-
hold false path                                  the synchronized request
Read-back acknowledges to the core clock, and    each channel's acknowledge into its synchronizer      4       4            4       \-          \-
hold false path
STATUS rate bit A to the register clock, and     enable of branch A into its STATUS synchronizer       1       1            1       1           1
hold false path
STATUS rate bit B to the register clock, and     enable of branch B into its STATUS synchronizer       1       1            1       1           1
hold false path
Core reset to the register clock, and hold       STATUS core-in-reset bit into its synchronizer        1       1            1       \-          \-
false path
Configuration acknowledges to the register       each channel's acknowledge into its synchronizer,     4       4            4       \-          \-
clock, and hold false path                       400 ps to stay ahead of the core reset (6.2)
Read-back requests to the register clock, and    each channel's request into its synchronizer,         4       4            4       \-          \-
hold false path                                  400 ps to stay ahead of the core reset (6.2)
Adapted-tap copies to the register clock, and    held while the request is high, taken only after      584     584          584     \-          \-
hold false path                                  the synchronized request
rst_core_n to the core clock                     into the core reset synchronizer                      2       2            2       2           2
rst_tx_n to the transmit clock                   into the transmit reset synchronizer                  2       2            2       2           2
rst_cfg_n to the register clock                  into the register port reset synchronizer             2       2            2       2           2
rst_cfg_n to clk_a                               into the falling-edge reset synchronizer of branch A  1       1            1       1           1
rst_cfg_n to clk_b                               into the falling-edge reset synchronizer of branch B  1       1            1       1           1
Hold false path from the reset pins              no removal check, the synchronizers retime the        8       8            8       8           8
                                                 release
False path from the core reset synchronizer to   the mask asserts without a clock, and at the          4       4            4       \-          \-
smp_valid                                        release the output register is already 0
False path from the transmit reset synchronizer  the mask asserts without a clock, and at the          1       1            1       \-          \-
to tx_out_valid                                  release the valid register is already 0
scan_in to each domain's clock                   with scan_en = 0 no chain head takes its scan input   16      16           16      \-          \-
Each domain's clock to scan_out                  a chain tail carries no meaning outside scan test     16      16           16      \-          \-
Hold false path from scan_in                     chain heads unused in the functional modes            16      16           16      \-          \-
Hold false path to scan_out                      chain tails unused in the functional modes            16      16           16      \-          \-
===============================================  ====================================================  ======  ===========  ======  ==========  ============

The scan_capture column was counted by the sign-off run of release 1.2 and
the timing session of its run record ("Release 1.2 sign-off", section 6),
like the other three. Each exception of scan capture matches the same
endpoints as in scan shift. The two scan modes differ only in the row of
scan_en, which scan capture leaves to the tester, so that the paths from
scan_en to the SE pins are timed there. In scan test the register port and
the core share clk_scan, so the crossings between them do not exist in
those modes and carry no exception.

The rate_a_fast column was taken on the routed layout of release 1.3, whose
DEF is release 1.2's byte for byte, because no layout of the grade exists
yet. Its case-analysis rows come from a timing session of
``scripts/case_endpoints.tcl`` on the final DEF at SS with
``constraints/rate_a_fast.sdc``, run beside a session with
``constraints/rate_a.sdc`` on the same layout. Both sessions gave the same
endpoints: 9,959 held constant, 4 by test_mode alone, 9,955 by scan_en alone
and none by the enable of branch B. The constraints of the two modes, as the
timer writes them out on that layout, differ only in clk_a's period, its
setup uncertainty and the value of the 12 maximum delays into clk_a. Every other
row therefore matches the endpoints of rate_a. Sign-off counts 8,422
excepted endpoints and 56 exceptions over the five modes on the release 1.4
layout, against 5,636 and 53 over four modes on release 1.3 (run record
"Release 1.4 sign-off").

In the functional modes, case analysis on test_mode holds the test enables
of the four channel gates. In scan test it is set at test_mode's loads
rather than at its pin and leaves those enables free, so in both scan modes
it holds one endpoint, the first stage of the register side's core-reset
synchronizer. Case analysis on scan_en holds the scan enables of the 9,955
scan flops. Case analysis on a mux branch enable holds no endpoint, because
it stops a clock at the mux rather than a data pin. Over the four modes
sign-off counts 53 exceptions on the release 1.2 layout, and 5,636 excepted
endpoints of 94,999 timed endpoints, 32 of them in scan capture. The count
is one above the rows of the table, because in both scan modes the loads of
test_mode are held by two case analyses, one at 1 and one at 0 behind its
inverters.

No exception is a multicycle path. Two false paths lie inside one clock,
from the core reset synchronizer through the mask of smp_valid to its ports
(section 4) and from the transmit reset synchronizer through the mask of
tx_out_valid to its port (section 8.4). The proof of each is that every
clock edge of the reset clears the valid register behind the mask, so the
register is 0 when the reset is released and the mask changes the port at
no clock edge, only at the reset's asynchronous assertion. Every testbench
run that asserts ``rst_core_n`` checks every 250 ps that smp_valid is 0 from
the fall of the pin to 30 ns after its release, and every run checks
tx_out_valid at every clk_tx edge during ``rst_tx_n`` and against the words
sent after each release (section 15.1). Every other false path is for hold alone, on a crossing
between asynchronous clocks or from or to a port that is not clocked in
that mode. The case analysis on a branch enable of the clock mux stands for
the rule that only one branch is on at a time, which the bench run
``test=rate_switch`` and the 200-switch netlist simulation of section 15.3
check.

17 Rate A speed grade
=====================

17.1 Grade and clocks
---------------------

The rate A speed grade runs PLL A at 4.5 GHz, so clk_a runs at 1.125 GHz.
The grade is a speed bin of the same silicon. It is signed off as a fifth
mode, ``rate_a_fast``, on the layout of the other four, and the base grade
keeps every limit of sections 1 to 16, so one layout must meet both grades.
``rate_a_fast`` has the case analysis of ``rate_a`` (section 2.2), and its
constraints differ from those of rate_a only in the clk_a row of section 2.1.
The clocks of the two grades are compared below.

==============================  ===========================  ===========================
Item                            rate_a                       rate_a_fast
==============================  ===========================  ===========================
clk_a period                    941.176 ps (1.0625 GHz)      888.889 ps (1.125 GHz)
clk_a setup uncertainty         28.24 ps                     26.67 ps
Hold uncertainty                8 ps                         8 ps
clk_b, clk_tx, clk_cfg          section 2.1, asynchronous    the same
==============================  ===========================  ===========================

The grade's clocks and port budgets are stated here and in section 17.2
alone. The specification's locked limits name the base modes only, so the
grade's entries in the sign-off configuration and its clk_a row in
``clocks.tcl`` must equal these two tables. No check compares them, and they
are compared by reading at each release.

17.2 Port budgets
-----------------

The port budgets stay in picoseconds at the grade, because the modulator
slices and the sample consumer keep their own clock-to-output delay and
setup time. The budgets of both grades are listed below.

=========================  =========  ===============================================
Ports                      Clock      Budget in both grades
=========================  =========  ===============================================
mod_q, mod_j               clk_a      valid 376 ps after the edge, held 40 ps
smp_data, smp_valid        clk_a      due 470 ps before the capturing edge, held 30 ps
tx_in_data, tx_in_valid    clk_tx     valid 450 ps after the edge, held 0 ps
tx_out_data, tx_out_valid  clk_tx     due 450 ps before the edge, held 0 ps
cfg_req, cfg_we,           clk_cfg    valid 2.75 ns after the edge, held 0 ps
cfg_addr, cfg_wdata
cfg_ack, cfg_rdata         clk_cfg    due 2.75 ns before the edge, held 0 ps
=========================  =========  ===============================================

17.3 Margins
------------

The block's share of each path shrinks with the period. The margins of the
port paths below are the period less the neighbour's budget and the setup
uncertainty, and a core path loses the change of both.

===========================  ==============================  ==============================  ===========================================
Path                         rate_a                          rate_a_fast                     Covers
===========================  ==============================  ==============================  ===========================================
Output, clk_a edge to pin    941.2 - 470 - 28.2 = 442.9 ps   888.9 - 470 - 26.7 = 392.2 ps   the launch register's late insertion, its
                                                                                             clock-to-output delay and the wire to the
                                                                                             pin
Input, pin to register       941.2 - 376 - 28.2 = 536.9 ps   888.9 - 376 - 26.7 = 486.2 ps   the wire to the capturing register and its
                                                                                             setup
Core, register to register   \-                              about 51 ps less                52.3 ps of period less 1.6 ps of
                                                                                             uncertainty
Port-register window         47.1 ps                         44.4 ps                         sign-off's clock check, for ASAP7 5% of
                                                                                             the period or 30 ps
Crossing bounds into clk_a   941.2 ps                        888.9 ps                        one period of the destination clock
===========================  ==============================  ==============================  ===========================================

The port registers of release 1.3 spread by 18.1 ps, well inside the
window of the grade. The insertion and skew limits of section 13 apply
unchanged, because the grade runs the same tree as rate_a.

17.4 Clock mux pulse
--------------------

At the grade the limit on the pulse at the mux output is 444 ps, which is
the half period of 444.444 ps rounded down to the picosecond by the rule of
the base grade. Only 0.444 ps lies between the two. The block's duty-cycle
distortion from the clk_a pin to the mux output must stay within 0.35 ps at
SS, TT and FF, which leaves the chip 0.094 ps.

The shortest clk_a phase that each grade asks of the chip at the pin is its
limit at the mux output plus its distortion budget, 470.5 ps at the base
grade and 444.35 ps at the speed grade (Zurna-DBE integration notes,
section 2.1). Neither rests on a measured distortion. The same silicon
serves both grades, and the measured distortion moves between layouts, from
0.227 ps on release 1.1 (run record "Switch test on the final layout") to
0.283 ps on release 1.3 (run record "Release 1.3 sign-off"). A base phase
set from one layout's figure could therefore fall under 470 ps at the mux
output of a later layout that still meets the grade's 0.35 ps. The figures
of both grades are listed below.

==========================================  ============  ============
Item                                        rate_a        rate_a_fast
==========================================  ============  ============
Half period of clk_a                        470.588 ps    444.444 ps
Limit on the pulse at the mux output        470 ps        444 ps
Distortion budget, clk_a pin to mux output  0.5 ps        0.35 ps
Shortest clk_a phase at the pin             470.5 ps      444.35 ps
Clock of the 200-switch run                 1.0625 GHz    1.125 GHz
==========================================  ============  ============

The switch run of section 17.7 judges each grade's distortion against its
own budget. The timing models do not carry the phases at the pin (Zurna-DBE
integration notes, section 8.2). The rules of section 7.1 on the mux cells,
their loads and their places hold unchanged.

17.5 Function, latency and design changes
-----------------------------------------

The function at the ports is unchanged cycle for cycle. The limits of 24
cycles of latency and 2.0 cycles per sample stay in cycles, and the block's
latency stays 19 and 20 cycles (section 4).

In release 1.4 an RTL change was allowed only where a timing report of
``rate_a_fast`` showed the need. Release 1.5 changes the power-up and reset
behaviour of the adapted-tap copy and of the slip toggle (sections 6.2 and
7.5) by a functional ECO on the release 1.4 layout, and every port's cycle
in normal operation stays as it was. Any other RTL change is allowed only
where a timing report of ``rate_a_fast`` shows the need. It must move logic between existing stages without
changing the cycle of any port, add at most 22 flops to a channel, and be
proved by the equivalence check of the netlist against the changed RTL.
Channel c's two chains hold 689 flops each, and the limit of section 14 is
700 on the same 16 pins, so 22 flops a channel is all that the chains take.

No spare cells are placed, because every cell must serve the function. A
later change is an ECO that places new cells in the free sites, and it
changes the base layers too. Sign-off of release 1.3 reports a utilization
of 57.5%, macros included, so about 42% of the core is free (run record
"Release 1.3 sign-off"). At the cell area bound of section 17.6 about 41%
stays free.

Hold must close at FF in all five modes with no more hold cells than the
2,037 of release 1.3. The views add Liberty models of ``rate_a_fast`` at SS
and FF beside the other eight, and the LEF stays equal to that of release
1.0.

17.6 Power, area and IR drop
----------------------------

The base grade bounds the layout's power and cell area at 5% over release
1.3, as listed below. Power is sign-off's figure for the rate A workload at
SS. This bound replaces release 1.2's rule of no rise over release 1.0,
which held for that release's hold-cell recovery alone.

==========================  ============  ============  ===================
Figure                      Release 1.0   Release 1.3   Bound
==========================  ============  ============  ===================
Power, rate A workload, SS  140.8 mW      140.2 mW      at most 147.2 mW
Cell area without macros    8,687.6 um2   8,498.6 um2   at most 8,923.5 um2
==========================  ============  ============  ===================

The power and IR drop of the grade come from sign-off where it can be set
to the grade's clocks and activity. Otherwise they are an upper bound,
marked as an estimate, from the base grade's sign-off figures. Every power
but leakage, the macros' included, is scaled by the clock ratio of
941.176 / 888.889 = 1.0588, and the static drop by the power
(``make grade-power``). Only the core runs on clk_a, so the true figures lie
below the bound. A smaller estimate, such as one that holds the macros'
power fixed, is not used. The IR-drop limit of 3% per rail (18.9 mV) holds
in both grades. From release 1.3's sign-off figures, 140.2 mW and 16.0 mV on
the worse rail at the base grade (section 12.3), the bound is 148.3 mW and
16.9 mV (2.69%).

17.7 Checks at both grades
--------------------------

Sign-off times both grades as modes of the same layout. The project's own
checks run at both grades with the limits below.

=============================  ==========================================  ==========================================
Check                          rate_a                                      rate_a_fast
=============================  ==========================================  ==========================================
Insertion, core clock          at most 350 ps                              at most 350 ps
Rate match                     within 25 ps over rate_a, rate_a_fast and   the same
                               rate_b
Skew                           at most 80 ps in every mode                 the same
200-switch netlist run         at 1.0625 GHz, at least 470 ps and          at 1.125 GHz, at least 444 ps and
                               distortion of at most 0.5 ps, at SS, TT     distortion of at most 0.35 ps, at SS, TT
                               and FF                                      and FF
Scan shift, four-state, SLVT   every chain, no unknown output, SLVT at     the same runs serve both grades
                               most 25%
=============================  ==========================================  ==========================================

If the grade cannot be closed after three recorded attempts, it stays a
listed miss, and release 1.4 keeps the layout of release 1.3 with the base
grade signed off.
