..
   ------------------------------------------------------------------
   model_lms.rst   Reference model LMS convergence run record
   ------------------------------------------------------------------

===========================================
Reference model: LMS convergence and PDELAY
===========================================

1 Setup
=======

The sign-sign LMS of the Zurna-DBE specification, section 4, step 11, was run in the bit-exact
channel model (``model/zurna_model.py``) on codes from the verification plant
(``model/plant.py``). The plant is a first-order error-feedback quantizer per channel. Its fed-back
level is in error by eps(n) = -(w_true[n mod 4] / 2^18) t(n) j(n), with jitter codes drawn
independently and uniformly from -32..31. The true weights are w_true = 600, -400, 300, 500 for
product phases 0 to 3. Adaptation starts from zero taps with QDELAY = JDELAY = ODELAY = 0.

Every figure in this record comes from one of the commands below.

====  ==========================================================================================  ========
Ref   Command                                                                                     Time
====  ==========================================================================================  ========
A     ``python3 model/lms_demo.py``                                                               25.4 s
B     ``python3 model/lms_demo.py --no-sweep --frequency 0 --amplitude 0 --cycles 20000
      --sweep-cycles 10000``                                                                      1.7 s
C     ``python3 model/test_model.py``                                                             < 1 s
D     ``python3 model/make_vectors.py --out tests/cases``, then ``python3 model/zurna_model.py
      check --codes tests/cases/vec_codes.hex --config tests/cases/vec_config.hex
      --samples tests/cases/vec_samples.hex``                                                     < 1 s
====  ==========================================================================================  ========

Run A ends with ``LMS PASS: converged at PDELAY 16, best PDELAY 16`` and exits 0. Run B ends with
``LMS FAIL: ERR_TAPS 1 did not converge at PDELAY 16`` and exits 1, which shows that the verdict of
the demo can fail.

2 Convergence at PDELAY 16
==========================

The plant input for the figures below is an out-of-band tone of 6 levels at 0.45 fs. A run is taken
as converged at the first output sample whose rms tap error is below 20% of its starting value
(93 LSB). Settled taps are the mean over the last quarter of 30,000 output samples. With two taps
per phase, the weight seen by product phase g is w[g][0] + w[g+1 mod 4][1] (section 5 gives the
reason). The table below is from run A.

========  ============  ===================  ====  =========  ===============  ==============  ================
ERR_TAPS  Converged at  Settled taps         Bias  Rms error  y rms, no taps   y rms, adapted  y rms, true taps
========  ============  ===================  ====  =========  ===============  ==============  ================
1         2,642         +633 -414 +292 +456  44    35.5       167.3 (-45.3)    74.3 (-52.3)    73.3 (-52.4)
2         1,196         +618 -424 +292 +515  24    31.3       167.3 (-45.3)    69.5 (-52.9)    73.3 (-52.4)
========  ============  ===================  ====  =========  ===============  ==============  ================

Residuals are in output LSB, with dBFS relative to the DC full scale of 30,720 in parentheses.
Adaptation brings the in-band residual down by 7.0 dB (one tap) and 7.6 dB (two taps). That is
0.1 dB above the residual with the true weights programmed for one tap, and 0.5 dB below it for
two. The settled taps stay within 44 LSB of the true weights. The remaining bias comes from the
sign-sign update, which zeroes the correlation at one sample of the y(m) window only. The plant
leaves a first difference of eps(n) in the band, and its weight is the slope of the window at that
sample. With one tap the bias is largest for phase 3 (-44 LSB), whose sample is furthest from the
window centre. The trajectory below, from run A, shows the approach.

=============  ===================  =========  ===================  =========
Output sample  ERR_TAPS 1 taps      Rms error  ERR_TAPS 2 taps      Rms error
=============  ===================  =========  ===================  =========
0              +0 +0 +0 +0          463.7      +0 +0 +0 +0          463.7
500            +131 -67 +40 +76     380.2      +236 -130 +88 +175   298.3
1,000          +239 -127 +99 +184   293.7      +454 -232 +214 +363  137.6
2,000          +433 -262 +178 +318  154.1      +540 -360 +252 +464  46.9
4,000          +623 -339 +257 +432  51.8       +662 -378 +282 +529  37.1
16,000         +655 -421 +298 +444  40.6       +650 -444 +332 +507  37.1
29,999         +660 -449 +266 +458  47.2       +644 -464 +308 +503  39.1
=============  ===================  =========  ===================  =========

3 Product delay
===============

The y(m) window spans x(4 c_m + 3) back to x(4 c_m - 49). Its centre lies at the half-band centre
tap (i = 5, 5 cycles or 20 samples) plus the sinc^4 centre tap (i = 6, 1.5 cycles), so 26 samples
before the newest sample, at sample 4 c_m - 23. That sample lies in sample cycle c_m - 6, so G = 6.
In the pipeline, a product leaves the weighting stage 10 cycles before y(m) of the same cycle leaves
the decimator, so the product delay line must hold it for G + 10 cycles, and PDELAY = 16.

The sweep below, from run A, used 20,000 output samples per point with two taps per phase and a
second jitter seed.

======  ==  ============  =====================  =========  =====  ======
PDELAY  G   Converged at  Settled taps           Rms error  y rms  dBFS
======  ==  ============  =====================  =========  =====  ======
12      2   -             -358 -559 +405 +59     539.1      186.9  -44.32
13      3   -             -574 +66 -906 -411     988.3      331.7  -39.33
14      4   -             +334 -1 -513 +383      482.0      171.8  -45.05
15      5   3,413         +531 -354 +273 +505    58.5       72.0   -52.60
16      6   1,271         +622 -405 +293 +511    28.9       70.0   -52.84
17      7   1,325         +679 -439 +309 +529    58.0       72.1   -52.58
18      8   -             +471 -556 +439 +676    165.5      88.4   -50.82
19      9   -             -1189 -192 -133 -277   1006.6     334.0  -39.27
20      10  -             +144 -150 -461 -287    608.3      212.5  -43.20
22      12  -             -288 -101 -397 -27     643.7      221.7  -42.83
24      14  -             -517 +317 -450 -123    824.2      278.9  -40.84
26      16  -             -70 -157 +407 +55      426.7      155.4  -45.92
28      18  -             -18 -223 +79 +183      376.3      141.6  -46.73
30      20  -             +167 +287 -129 +284    473.0      169.9  -45.14
======  ==  ============  =====================  =========  =====  ======

Rows for 21, 23, 25, 27 and 29 are in the output of run A and follow the same pattern. Only
PDELAY 15 to 17 converge, and 16 has both the lowest tap error and the lowest residual. At 12 and
13, and at 19 and 20, the products meet the negative side lobes of the combined decimator
response, so the taps move away from the true weights. PDELAY 7, the decimators' latency alone,
acts as 12. At 14 and 18 the window weight changes sign or falls steeply across the four phases,
and from 21 on it is small or zero, so the taps random-walk. Four more jitter seeds, in the table
below from run A, give the same ranking (rms tap error / y rms).

====  ===========  ===========  ===========
Seed  PDELAY 15    PDELAY 16    PDELAY 17
====  ===========  ===========  ===========
3     56.6 / 71.7  28.2 / 70.1  49.7 / 71.2
4     44.1 / 69.5  24.8 / 68.4  55.3 / 70.0
5     48.0 / 70.3  32.4 / 69.3  62.2 / 71.5
6     52.7 / 71.3  25.6 / 69.4  68.1 / 72.1
====  ===========  ===========  ===========

4 Plant input
=============

The plant input must keep the quantizer busy without putting a signal in the band. The table below,
from run A with two taps per phase, shows the three inputs tried.

========================  ============  ===================  =========
Input                     Converged at  Settled taps         Rms error
========================  ============  ===================  =========
None                      -             +42 -30 +24 +35      430.6
Sine, 3 levels, fs/1024   -             +339 +0 -214 +64     414.0
Tone, 6 levels, 0.45 fs   1,196         +639 -401 +292 +505  29.9
========================  ============  ===================  =========

With no input the quantizer settles into a +1/-1 pattern that the decimator removes. The jitter
error then reaches the output only at rare pattern slips, while the correction term itself is
present in every output sample. The sign of y(m) follows the correction, so the taps stall near
+-40. An in-band sine sets the sign of y(m) by itself, which leaves a correlation below 0.01 per
update with the products (with the wrong sign in phase 2), too weak for sign-sign adaptation. An
out-of-band tone keeps the quantizer busy, and the decimator removes it (about 66 dB of sinc^4
rejection at 0.45 fs).

5 Taps of one product
=====================

With ERR_TAPS of 2 or more, taps w[f][0] and w[f+1][1] are updated from the same product
p(n0 + f), with the same sign of y(m), so they always move together (and likewise
w[f+2][2]). Their difference keeps its starting value, and the adaptation sets only their sum. The
pairs (w[3][0], w[0][1]) are the exception, because w[0][1] uses p(n0 - 1) from the previous cycle.
From zero taps the final working taps of run A are the following.

=====  ========  ========
Phase  w[f][0]   w[f][1]
=====  ========  ========
0      +322      +435
1      -232      +322
2      +154      -232
3      +68       +154
=====  ========  ========

The sums per product phase (+644 -464 +308 +503) match w_true, and the output residual is as low
as with the true weights. A second tap therefore cannot learn a separate response from the in-band
residual, because the window is smooth over one sample. It is useful only when programmed, in which
case adaptation keeps its offset from the first tap.

6 Model checks and vectors
==========================

Run C executes 24 cases with hand-computed expectations, and they all pass (``24 passed, 0
failed``). The cases cover the level, FIR-DAC and transition values, the sign of the product,
half-up rounding of e(n) at +-0.5, the taps by phase, the DC full scale of +-30,720, the sinc^4 and
half-band step responses, half-up rounding of y(m) at exact ties (-2613.5 and +1998.5), saturation
at 32,767 and -32,768, validity after a start, output phase and delay, the product delay (PDELAY 5,
12, 16, 20 and 63), the tap index of the second tap, the 11-cycle update lag, tap clamping, sgn(0) =
0, the wait for valid products, and the register map (defaults, masks, sign extension, taps beyond
ERR_TAPS, read-only and unmapped addresses). Each case was seen to fail on a deliberately altered
scratch copy of the model. The 36 alterations included 511 or 8191 for the rounding constants, a
wrong H1 or H2 tap, a tap update lag of 10, no tap clamp, sgn(0) = 1, a PDELAY floor removed, a
wrong field mask or reset value, and a changed line of ``vec_samples.hex``. The altered copies were
not kept.

Run D writes 3,000 cycles with QDELAY 3, JDELAY 5, ODELAY 0, PDELAY 16 and ADAPT 0. The programmed
taps split w_true over the two taps (w[f][0] = 450, -300, 225, 375 and w[f][1] = 125, 150, -100,
75), and the jitter codes run ahead of the quantizer codes by two cycles so that alignment pairs
each level with its own jitter code. The generator and the check report the following.

.. code-block:: text

   wrote 3000 cycles to tests/cases: first known sample at cycle 18, 2982 known
   q 0..15, t -26..24, p -744..720, e -350..352, y -16523..16422
   CHECK PASS: 3000 lines, 2982 known, first known at cycle 18

Lines 0 to 17 of ``vec_samples.hex`` hold ``xxxx``. A two-state simulator reads ``xxxx`` as
``0000``, so a testbench must skip those lines by their index. No known line holds ``0000``.

7 Not run
=========

- No RTL or testbench was run against the model or the vectors.
- Tap loads, ADAPT changes and configuration changes during a run are not modelled. The channel
  model takes one configuration per run, starting at cycle 0.
- ``python3 -m pytest model`` was not run, because pytest is not installed. The test file runs under
  plain Python and follows pytest's naming.
- The read-back of STATUS and ATAP depends on the handshakes, so the register model returns values
  set by the caller. ATAP before the first copy is taken as 0.
