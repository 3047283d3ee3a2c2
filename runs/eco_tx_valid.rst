..
   ------------------------------------------------------------------
   eco_tx_valid.rst   Transmit valid in reset
   ------------------------------------------------------------------

=======================
Transmit valid in reset
=======================

1 Fault
=======

The two transmit valid registers were cleared by the transmit reset only at
a clk_tx edge, and the neighbour captures tx_out_valid at the same edges.
At power-up the first clk_tx edge with ``rst_tx_n`` low therefore gave the
neighbour the output register's power-up value, with tx_out_data at its
unknown power-up value beside it (design review DR-52). Under traffic, a
word launched at the edge before the fall of ``rst_tx_n`` was still valid at
the next edge, with the pin low. Run record "One layout pass for four
faults" had left tx_out_valid out of the smp_valid mend, on the argument
that clk_tx runs through its reset. That argument misses the first edge,
which clears the register and is captured in the same instant.

From eight random start states of the ``tx_bus`` run (seeds 1 to 8), the
power-up fault showed on 5 of 8, in the simulator and in Verilator, at
ERR_TAPS 3 and at ERR_TAPS 1.

The register port's cfg_ack and cfg_rdata share the cause. They are not
masked, because the requester holds its request until it samples cfg_ack
(interface document, section 2), so an access performed at the edge before
``rst_cfg_n`` falls must still be acknowledged. The interface document,
section 6, states their behaviour at the first edge of the reset. smp_valid
has been masked since release 1.5, and the other outputs are data or scan.

2 Patch
=======

The RTL patch masks tx_out_valid in ``dbe_tx_bus`` with the transmit reset
synchronizer's output, which is asserted without a clock:
``tx_out_valid = south_valid & ~reset``. Every clk_tx edge of the reset
clears the register, so it is 0 when the reset is released and the mask
changes tx_out_valid at no clock edge. The constraints patch makes the path
from the synchronizer to the port a false path with that reason
(specification, section 16.2).

In release 1.4's netlist the transmit reset has no net of its own, because
synthesis folded the synchronizer's QN and the inverse of test_mode into
the valid registers' next state. The layout patch therefore places an
AOI21 of the synchronizer's QN, !test_mode and the register's QN in place of
the inverter between the register and its port buffer. It is appended to
the four-fault patch, whose cells keep their places.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 12 32

   * - Cell
     - Master
     - x
     - y
     - Function
   * - eco_tx_valid_guard
     - AOI21x1
     - 180.4
     - 3.5
     - the valid and not the reset, in place of inverter ``_065199_``,
       between the register (139.1, 2.4) and the port buffer (220.1, 3.5)
   * - eco_tx_valid_guard_a1_feed
     - BUFx2
     - 141.2
     - 112.3
     - the synchronizer's QN, beside the synchronizer
   * - eco_tx_valid_guard_a2_feed
     - BUFx2
     - 130.6
     - 104.0
     - !test_mode, beside its inverter

The first try also fed the register's QN through a buffer beside the
register, 42 um from the guard, and the held-wire route found no access
point for that buffer's input at the die's south edge (DRT-0073). The
register's QN now runs to the guard without a feed. The old inverter sat
beside the register and drove the 81 um to the port buffer, which the
register and the guard now share. The second try routed with no violation
after the repair stage, and its finish stage met timing in every scene
(``eco_slack.rpt``, ps):

==============  ===========  ===========
Scene           Setup WNS    Hold WNS
==============  ===========  ===========
rate_a SS       +62.19       +5.91
rate_a_fast SS  +11.48       +5.91
rate_b SS       +238.62      +7.43
scan_shift FF   +747.29      +1.54
==============  ===========  ===========

The guard's own worst path, from the register through the guard to the
port, keeps +293.6 ps of setup at SS and +67.7 ps of hold at FF
(``eco_guard_timing.rpt``).

The first Liberty models of the patched layout missed the block's own
timing of tx_out_valid by 74.8 ps (``liberty FAIL: zurna_dbe_rate_a_ss.lib:
1 of 1594 port figures differ (tx_out_valid)``), because a model cannot
carry the false path from the synchronizer. The model script disables the
guard's arc from the reset input, as it does for the smp_valid masks, and
all ten models then passed.

.. image:: eco_patch_area.png

The picture (``make eco-picture``) shows the patch cells of release 1.5 and
this one, and the wires of the changed nets. The two long vertical wires to
the south edge are the feeds of the synchronizer's QN and of !test_mode.

3 Testbench check
=================

Every run of the testbench now samples tx_out_valid 1 ps ahead of every
rising clk_tx edge at which ``rst_tx_n`` is low, from the first edge at
power-up, and fails on a value other than 0. It fails as well if the sample
and the edge fall out of step, or if no edge was sampled, and it prints the
count. The transmit checker accepts a word dropped while ``rst_tx_n`` is
low at the check, which the mask now drops at the fall, and counts it.
Both guards of the watch were seen to fail on a copy of the testbench
(clk_tx at 1.2 ns, and ``rst_tx_n`` left high at power-up).

``signoff run signoff/zurna_dbe_eco.toml --only design,bench``, with the
RTL patch without and with the mask:

=========================  ==================================  ==========  ==========
Testbench                  RTL                                 Bench       Verdict
=========================  ==================================  ==========  ==========
release 1.5                release 1.5                         19 of 19    PASS
release 1.5                masked                              16 of 19    FAIL
new                        release 1.5                         14 of 19    FAIL
new                        masked                              19 of 19    PASS
=========================  ==================================  ==========  ==========

=================================  ==================================================================  ===================
Run                                First failure, release 1.5 RTL                                      Masked: edges, words
=================================  ==================================================================  ===================
registers, seed 157                ``tx_out_valid 1 at the clk_tx rise 0.499 ns into rst_tx_n``        10, 0
reset_phases, seed 7               the same, 6 errors                                                  40, 3
resets                             ``tx_out_valid 1 at the clk_tx rise 0.532 ns into rst_tx_n``        39, 1
tx_bus                             ``tx_out_valid 1 at the clk_tx rise 0.500 ns into rst_tx_n``, 3     44, 0
reset_release                      ``tx_out_valid 1 at the clk_tx rise 0.700 ns into rst_tx_n``, 9     103, 9
the seven other runs               pass                                                                10, 0
=================================  ==================================================================  ===================

The release 1.5 testbench with the masked RTL fails in ``resets``,
``reset_phases`` and ``reset_release`` with ``tx_out_valid 0, expected 1``,
the words that the mask drops at the fall, which is why the transmit
checker changed.

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS="--record -j 7"`` on the working build (release
1.4's database rebuilt by ``make layout``, then this ECO, at commit 81db8af)
gave ``SIGNOFF PASS zurna_dbe_eco: 30 passed; not applicable: antenna,
levels, faults, record`` in all five modes and renewed the ECO's rows of
``runs/signoff.csv``. The routed ECO netlist is EQUIVALENT to the patched
RTL. Lines from the report::

    PASS  frozen       7 of 7 items passed, 455 s
    PASS  bench        19 of 19 items passed, 1568 s
    PASS  slack        123 of 123 items passed, 1742 s
    PASS  gatesim      24 of 24 items passed, 2545 s
    PASS  mutants      2 of 2 items passed, 2779 s
    PASS  exceptions   3 of 3 items passed, 4169 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: synth_cells=49889 cell_area_um2=8501.1 wire_length_um=3.882e+05 power_mw=141.74
             setup_slack_ns=0.011693 hold_slack_ns=0.000926 exceptions=58 excepted_endpoints=8437

The goals give 30 cells added, 6 removed, 0 moved and 80 nets rerouted,
each at its target. The new false path adds one exception and three
excepted endpoints, tx_out_valid in rate_a, rate_a_fast and rate_b; in the
scan modes test_mode holds the mask open and the path is constant. The
worst slacks against release 1.5's sign-off, in ps:

==============  ======  ===========  ===========  ===========  ===========
Mode            Corner  Setup        Setup        Hold         Hold
                        release 1.5  this ECO     release 1.5  this ECO
==============  ======  ===========  ===========  ===========  ===========
rate_a          SS      +62.6        +62.4        +1.7         +2.3
rate_a          FF      +317.6       +317.6       +2.2         +2.1
rate_a_fast     SS      +11.8        +11.7        +1.7         +2.3
rate_a_fast     FF      +276.4       +275.9       +2.2         +2.1
rate_b          SS      +238.7       +238.7       +2.7         +3.4
rate_b          FF      +317.6       +317.6       +2.2         +2.1
scan_shift      SS      +585.1       +585.1       +4.4         +4.5
scan_shift      FF      +747.3       +747.3       +0.8         +0.9
scan_capture    SS      +585.1       +585.1       +4.4         +4.5
scan_capture    FF      +747.3       +747.3       +0.8         +0.9
==============  ======  ===========  ===========  ===========  ===========

Power on the workload is 141.74 mW and the drop 2.56%, as before. The cell
area rose by 0.2 um2 to 8,501.1 um2, and 56,571 cells are placed. The
patched RTL now synthesizes to 49,889 cells against 50,067, a change of the
synthesized netlist of record only; the layout keeps release 1.4's cells and
the patch.

The own checks (``make eco-checks``) passed in the same ``make signoff``.
Their figures equal release 1.5's apart from clk_tx: its latest insertion
rose from 278.7 ps to 281.4 ps, and the arrivals of the transmit flops by
up to 2.8 ps, with the clock tree unchanged by the frozen check. The two new
feeds run north to south through the transmit band, where the clk_tx tree
runs. The cause was not traced further.

::

    checks: 7 passed, 0 failed
    insertion PASS: clk_a 317.5/303.4 ps, clk_a at rate_a_fast 317.5/303.4 ps, clk_b 317.8/303.7 ps (latest/mean, limit 350), match 0.3 ps (limit 25), clk_tx 281.4 ps (limit 350)
    skew PASS: worst 75.7 ps (scan_shift clk_scan tree), limit 80 ps, 21 domains, 10015 registers in each mode
    switch PASS: rate_a, 6 runs ..., shortest pulse 470.3310 ps (limit 470), clk_a duty-cycle distortion up to 0.2570 ps at TT_max (budget 0.5, within); 1918 timing-check violations, all on the synchronizer stages
    switch PASS: rate_a_fast, 6 runs ..., shortest pulse 444.1870 ps (limit 444), clk_a duty-cycle distortion up to 0.2570 ps at TT_max (budget 0.35, within); 2081 timing-check violations, all on the synchronizer stages
    xstate PASS: 17185 samples of every output, none unknown (build/eco/synth/zurna_dbe.v in four states)
    reset order PASS: every lag below 444.4 ps in 6 reports

The switch runs' timing-check violations rose from 1,906 to 1,918 at the
base grade and from 2,079 to 2,081 at the speed grade, all still on the
listed synchronizer stages. The reset order's worst lags are 61.1 ps on the
layout and 361.2 ps with the paths at their bound, against 60.6 ps and
360.2 ps before. The hold cells were not counted again, because the ECO adds
none.

5 Not checked
=============

- The watch expects 0 from 1 ps after the fall of ``rst_tx_n``, which a
  timed netlist simulation would not meet at an edge close to the fall. It
  runs on the RTL and on the untimed netlists.
- In sign-off the power-up edge is seen from two start states only, those
  of the two random-start runs. The resets under traffic show the fault in
  three more runs at any start state.
- An edge at which ``rst_tx_n`` changes within 1 ps is not sampled, and the
  watch would stop without a message if clk_tx stopped, which this
  testbench never does.
- The whole testbench was not run at ERR_TAPS 1, where ``delays`` is known to
  fail. The start-state counts at ERR_TAPS 1 come from the ``tx_bus`` run.
