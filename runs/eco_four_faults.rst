..
   ------------------------------------------------------------------
   eco_four_faults.rst   One layout pass for four faults
   ------------------------------------------------------------------

===============================
One layout pass for four faults
===============================

1 Faults
========

Four faults were found on release 1.5's functional ECO before its release,
and all four go into the same ECO on release 1.4's routed layout, so that
the block is laid out once (design review DR-48 to DR-51).

* smp_valid during ``rst_core_n`` (DR-48). At power-up the core clock is
  stopped until the clock mux leaves its reset, and the output register
  clears smp_valid only at a core edge, so one or more bits of smp_valid
  were 1 from power-up to the first core edge, about 100 ns in, on every
  random start state tried. The other outputs whose reset value waits for a
  clock are tx_out_valid, cfg_ack and cfg_rdata, whose clocks run through
  their resets (integration notes, section 3), so smp_valid is the only one.
* A stale LMS update at a channel restart (DR-49). The first gated edge of
  a start carries the channel reset while y_valid and products_valid still
  hold their values from before the disable, so the LMS made one update
  and moved the loaded or held taps by one step. The other state of a
  channel that acts at that edge is only data behind valid bits, which the
  same reset clears, and the output delay line's RAM, whose stale word is
  written over before any valid read, so the LMS taps are the only state
  that the edge changes.
* The order of the tap-copy request and the core reset at clk_cfg (DR-50).
  The constraints bounded the cleared request and configuration
  acknowledge, and the released core reset, each at one clk_cfg period,
  5 ns, and nothing bounded their difference.
* The four-state reset check read only the RTL (DR-51), where an unknown
  if condition takes a branch.

2 Patch
=======

The RTL patch (``eco/rtl.patch``) masks smp_valid at the top with the core
reset synchronizer's output, which is asserted without a clock, and passes
``y_valid && !rst`` to the LMS. The output register keeps its name, so that
equivalence pairs it with the layout's register: renamed, it left eqcheck
with 170 points undecided after 30 minutes. The constraints are patched as
the RTL is (``eco/constraints.patch``): the configuration acknowledges and
tap-copy requests are bounded at 400 ps, and the path from the core reset
synchronizer to smp_valid is a false path, whose proof the specification
gives in section 16.2.

The layout patch adds the cells below to those of the first ECO (run record
"Functional ECO of the power-up tap copy"), each in the nearest run of
filler cells (``eco_patch.rpt``, lower left corner in um).

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 12 32

   * - Cell
     - Master
     - x
     - y
     - Function
   * - eco_valid_guard_0 to _3
     - NOR2x1
     - 208.9 to 220.3
     - 5.1 to 81.5
     - NOR of the register's QN and the core reset, in place of the
       inverter ahead of each smp_valid port buffer
   * - eco_valid_guard_0_b_feed to _3_b_feed
     - BUFx2
     - 145.2 to 145.5
     - 69.1 to 71.3
     - core reset from its tree, beside the driver
   * - eco_valid_guard_2_a_feed, _3_a_feed
     - BUFx2
     - 223.1
     - 62.4, 63.7
     - the register's QN, beside the register
   * - eco_update_guard_0 to _3
     - NAND2x2
     - 81.8 to 155.7
     - 65.9 to 67.8
     - !(adapt & !rst) in place of ADAPT's QN at the update gate, beside
       the channel control's registers
   * - eco_update_guard_3_b_feed
     - BUFx2
     - 185.9
     - 56.7
     - channel 3's reset QN, beside its register

The first try put the LMS guard on products_valid at the column, with the
channel reset from the nearest net of its buffer tree. The reset reached the
guard about 170 ps after its register, and the update's cone missed setup at
the speed grade by 133.7 ps (channel 0), 94.0 ps (channel 2) and 52.2 ps
(channel 1). The update gate ORs the QNs of products_valid, y_valid and the
core copy of ADAPT, whose path had 52 to 62 ps of slack, and the channel
reset's own register sits next to ADAPT's, so the guard went there. Its
worst path keeps 11.8 ps at rate_a_fast SS.

The held-wire route left five end-of-line and corner spacing faults against
held wiring, as the first ECO's trial had. The new repair stage
(``flow/eco_repair.tcl``) checks the spliced DEF with the router's full
check, blocks each fault's spot on its layer, routes the three changed nets
involved again with every other wire held, and splices them in. The finish
stage then found no violation.

.. image:: eco_patch_area.png

The picture (``make eco-picture``) shows the patch cells and the wires of
the 68 changed nets. The long wires run from the core reset's tree near the
register port to the masks on the east edge.

3 Frozen check
==============

===============  ======  ==========
Figure           Result  Target
===============  ======  ==========
cells_added      27      at most 27
cells_removed    5       at most 5
cells_moved      0       at most 0
nets_rerouted    73      at most 73
===============  ======  ==========

The five removed start cells, the slip toggle's hold inverter and the
inverters ahead of the four smp_valid port buffers, are listed under
``except`` with their reason. Ports, pins, pin order, outline, placement and
the clock trees are unchanged (``signoff run --only frozen,goals``, then
the whole run below).

4 Sign-off, timing and clocks
=============================

``signoff run signoff/zurna_dbe_eco.toml --record -j 8`` on the working
build (release 1.4's database rebuilt by ``make layout``, then this ECO)
gave ``SIGNOFF PASS zurna_dbe_eco: 30 passed; not applicable: antenna,
levels, faults, record`` in all five modes, the frozen check and its four
targets included, and renewed the ECO's rows of ``runs/signoff.csv``. The
routed netlist is EQUIVALENT to the patched RTL (``make eco-equivalence``).
The first whole run was stopped when its ``rebuilt`` check failed on the
Liberty views, which had not yet been copied into ``views/``. The worst
setup and hold slacks by mode and corner are compared below with the first
ECO's sign-off (run record "Functional ECO of the power-up tap copy"), in
ps.

==============  ======  ===========  ===========  ==========  ==========
Mode            Corner  Setup        Setup        Hold        Hold
                        first ECO    this ECO     first ECO   this ECO
==============  ======  ===========  ===========  ==========  ==========
rate_a          SS      +82.0        +62.6        +2.9        +1.7
rate_a          TT      +289.3       +289.1       +4.5        +3.7
rate_a          FF      +327.2       +317.6       +2.2        +2.2
rate_a_fast     SS      +31.3        +11.8        +2.9        +1.7
rate_a_fast     TT      +238.6       +238.4       +4.5        +3.7
rate_a_fast     FF      +276.5       +276.4       +2.2        +2.2
rate_b          SS      +326.5       +238.7       +3.9        +2.7
rate_b          TT      +387.9       +289.8       +5.2        +5.0
rate_b          FF      +421.1       +317.6       +2.2        +2.2
scan_shift      SS      +585.1       +585.1       +3.9        +4.4
scan_shift      TT      +688.2       +688.2       +11.0       +11.2
scan_shift      FF      +747.3       +747.3       +1.1        +0.8
scan_capture    SS      +585.1       +585.1       +3.9        +4.4
scan_capture    TT      +688.2       +688.2       +11.0       +11.2
scan_capture    FF      +747.3       +747.3       +1.1        +0.8
==============  ======  ===========  ===========  ==========  ==========

The worst setup path at SS in both rate A grades is now the LMS update
guard of channel 0, from ``u_ctrl0.channel_reset`` to a tap register
(+11.8 ps at the speed grade, +62.6 ps at the base grade). At FF in rate_a,
and at TT and FF in rate_b, the worst path is the tap-copy request to its
synchronizer, which now carries the 400 ps bound, so those rows compare
different paths. At TT in both rate A grades and at FF at the speed grade
it is the smp_data output path, as before.
The worst hold slack is +0.8 ps in the scan modes at FF, on a path that the
patch does not touch.

==================================  ===============  ===============
Figure                              First ECO        This ECO
==================================  ===============  ===============
Insertion, clk_a, latest and mean   317.2, 303.3 ps  317.5, 303.4 ps
Insertion, clk_b, latest and mean   317.5, 303.6 ps  317.8, 303.7 ps
Insertion match                     0.3 ps           0.3 ps
Insertion, clk_tx                   278.7 ps         278.7 ps
Skew, worst (scan shift, clk_scan)  75.7 ps          75.7 ps
Power, rate A workload, SS          140.74 mW        140.75 mW
Static IR drop, worst rail          2.54%            2.54%
Cell area without macros            8,499.6 um2      8,500.9 um2
SLVT                                13.9%            13.9% (7,849 of 56,569)
Exceptions, excepted endpoints      56, 8,422        57, 8,434
==================================  ===============  ===============

The project's own checks on the ECO layout (``make eco-checks``) ran alone
and passed at the first try: insertion, skew, SLVT, scan shift through 16
chains, the four-state check on the RTL and on the final netlist, and the
switch check at both grades (shortest pulse 470.331 ps and 444.187 ps,
distortion up to 0.257 ps), then the four-state check on the synthesized
netlist and the reset order. No hold cell was added, so the count of
release 1.4 (1,877) stands.

5 Tests
=======

Each fault has a check in the project's testbench, added through
``eco/bench.patch`` within its twelve runs, seen to fail on the ECO's RTL
before the mends (``eco/rtl.patch`` of commit c43411e) and to pass after
them, each time with ``make eco-bench`` (sign-off's bench check in
Verilator).

* smp_valid is sampled every 250 ps from each fall of ``rst_core_n`` to
  30 ns after its release, in every run that asserts it, and must read 0.
  Power-up releases ``rst_tx_n`` after 5 to 12 ns, ``rst_cfg_n`` after 50
  to 70 ns and ``rst_core_n`` 41 to 60 ns after STATUS shows rate A.
* The ``gating`` run restarts channels 24 times: 12 after new taps are
  loaded while the channel is disabled and adapting, 12 after ADAPT is set
  while it is disabled. Each channel is enabled on constant codes, whose
  products are 0, and ATAP must keep the taps of the start.

=================================  ==========================================================
Run, before the mends              First failing line
=================================  ==========================================================
registers (seed 157)               ``smp_valid 1010 0.249 ns into rst_core_n`` (1 error)
reset_phases (seed 7)              ``smp_valid 1011 0.249 ns into rst_core_n`` (10 errors)
resets                             ``smp_valid 1111 0.247 ns into rst_core_n`` (13 errors)
reset_release                      ``smp_valid 1111 0.198 ns into rst_core_n`` (3 errors)
odelay_events                      ``smp_valid 1111 0.095 ns into rst_core_n`` (1 error)
gating                             ``channel 0: ATAP 0 reads 11 after an enable with ADAPT 1
                                   and the loaded taps (step 0), expected 10`` (180 errors)
=================================  ==========================================================

After the mends all twelve runs pass (``PASS bench 19 of 19 items``, 70 s),
and sign-off's mutants on the patched RTL with the patched bench catch 30 of
30 and 19 of 20, as for release 1.4 (``make eco-function``). Mutant 101 still
survives, as argued before. The restart check runs at the tap count that
sign-off builds, ERR_TAPS 3.

The four-state reset check now also runs on netlists with the kit's cell
models (``make check-xstate-netlist``):

======================================  ==========================================  =======
Input                                   Verdict                                     Time
======================================  ==========================================  =======
RTL of release 1.4 and of the ECO       PASS, 17,185 samples, none unknown          1.4 s
Release 1.4's synthesized netlist       PASS                                        11.6 s
Release 1.4's final netlist             PASS                                        26.6 s
ECO's synthesized netlist               PASS                                        13.8 s
ECO's final netlist                     PASS                                        \-
Bad netlist, slip toggle without reset  FAIL, 15,755 findings, smp_valid unknown    \-
                                        from 148.4 ns, no valid sample
======================================  ==========================================  =======

The bad netlist is the ECO's RTL with ``eco/xstate_bad.patch`` applied,
synthesized in full by ``make check-xstate-bad``, which passes only when the
netlist check fails on smp_valid. The RTL check on the same bad RTL passes,
as DR-44 found.

The order of the core reset at clk_cfg (``make eco-reset-order``) on the
ECO layout:

============  ======  ===============  ================
Mode          Corner  Worst lag        Worst lag at
                      on the layout    the bound
============  ======  ===============  ================
rate_a        SS      60.6 ps          326.0 ps
rate_a        FF      29.4 ps          360.2 ps
rate_a_fast   SS      60.6 ps          326.0 ps
rate_a_fast   FF      29.4 ps          360.2 ps
rate_b        SS      59.5 ps          325.0 ps
rate_b        FF      28.6 ps          359.4 ps
============  ======  ===============  ================

The limit is 444.4 ps, half the speed grade's core period. With release
1.4's constraints (``make eco-reset-order-bad``) the lags at the bound are
4,921 to 4,960 ps and the check fails, as it must.

6 Not run or open
=================

* The whole sign-off run above took the testbench before its two new
  checks. The one-pass release build, whose sign-off run takes them, is in
  run record "Release 1.5 sign-off".
* The restart check runs at ERR_TAPS 3 only, as sign-off builds the design.
* The four-state check on netlists starts its core reset three clk_a
  falling edges after ``rst_cfg_n`` rises, which the clock mux sets. A
  change of the mux needs the count changed too.
* The bound of 400 ps on the handshakes leaves a lag of at most 360.2 ps
  for a layout that meets it with the clock trees of this one. A new
  layout with other trees must run ``make eco-reset-order`` again.
* The held-wire route still misses spacing to held wiring. The repair
  stage mends it by rerouting the nets involved, and the finish stage
  checks the result.
