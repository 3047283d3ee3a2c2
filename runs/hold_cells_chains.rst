..
   ------------------------------------------------------------------
   hold_cells_chains.rst   Hold cells, scan chains and scan capture
   ------------------------------------------------------------------

=========================================
Hold cells, scan chains and scan capture
=========================================

1 Runs
======

The release 1.1 layout was rebuilt from its commit with ``make layout`` and
its hold cells were sorted with ``scripts/hold_buffers.tcl`` and
``scripts/hold_summary.py`` (``make hold-cells``: the worst hold path through
every chain of delay cells and repair buffers, in every mode at SS and FF,
on the flow's SPEF). Three trial layouts followed, each from a clean clone
with ``make layout`` on 8 threads:

=====  ==========  ==============================================================
Run    Commit      Changes
=====  ==========  ==============================================================
R21a   1c8d4c8     tester timing, scan capture mode, scan feeds balanced across
                   corners, hold buffer recovery on extracted wires
R21b   f48634b     R21a, the final repair just under 0, chains of at most 700
                   flops ordered by leaf clock net after the trees
R21c   b3d3f0f     R21b, the kit's via resistances set before the layout tool's
                   extraction
R21d   695e804     R21b, extraction by OpenROAD from a DEF, as sign-off does
R21e   22bcd34     R21d, the hold ECO stage on input port paths
=====  ==========  ==============================================================

R21a and R21d were timed by ``signoff run signoff/zurna_dbe.toml --only
slack,clocks,electrical,sdc``. R21d and R21e were built in one clean clone,
R21e by running again only the stages after routing. R21e is the layout of
release 1.2, and its sign-off is run record "Release 1.2 sign-off".

2 Hold cells of release 1.1
===========================

The release 1.1 layout holds 4,679 hold cells: 4,622 HB delay cells (532 of
them port buffers that repair turned into delay cells) and 57 BUFx2 and
BUFx4 buffers named by hold repair. Each chain is charged to the scene and
the groups of its worst path::

    hold cells: 4679, of which 4622 delay cells and 57 buffers
    cells by binding mode and corner
      scan_shift    ff        3351
      rate_a        ff        1328
    cells by mode, sending group, receiving group and endpoint
      scan_shift    u_regs.g_channel[c]             u_ctrlc                         data        2028
      rate_a        port tx_in_data                 u_tx                            data         771
      scan_shift    u_tx                            port tx_out_data                logic        544
      scan_shift    port mod_j                      u_west                          data         307
      rate_a        u_chc.u_estimator               u_chc.u_estimator               macro        237
      scan_shift    port mod_q                      u_west                          data         195
      scan_shift    u_regs.g_channel[c]             u_ctrlc                         logic        155
      scan_shift    u_regs.read_hold[c]$_SDFF_PP0_  port cfg_rdata                  logic         64

No cell binds at SS or in rate B. The three causes of run record "Hold plan
and gated flops in scan shift" account for most of them:

- The configuration snapshots into each channel's control (2,194 cells)
  bind in scan shift at FF. At FF the configuration tree arrived at 202 ps
  on average against 239 ps at the ungated channel control, and 21 ps early
  even at SS, because the feeds were balanced to the mean of all core flops,
  gated ones included, at SS alone. The chains were also padded far beyond
  need: 2,330 cells on flop D pins sat in chains with 40 ps or more of hold
  slack left, for example four delay cells on ``snapshot[135]`` to ``tap_prog[104]`` with
  +54.3 ps.
- The scan shift port budgets took 0 as the earliest change of every input
  and output, which cost 1,110 cells on the code inputs, the transmit
  outputs and ``cfg_rdata``.
- The transmit inputs (771 cells) pay the missing common-path credit
  between their reference register and the capturing flop. At FF in rate A
  the transmit tree's latest register is at about 141 ps, so the early and
  late derates cost about 14 ps on each path, besides the 8 ps of hold
  uncertainty, against an input -min of 0, which is the specification's
  locked budget.

3 Changes
=========

- The tester's timing at the clk_scan pin is stated once (Zurna-DBE
  interface, section 7), and the scan budgets of both scan modes are derived
  from it with up to 0.5 ns of clk_scan insertion: inputs 2.0 to 3.5 ns,
  outputs 2.5 to 4.0 ns.
- ``scan_capture`` is timed in the flow and in sign-off (design review
  DR-19).
- The configuration feed is set as late against the ungated flops at SS as
  it is early at FF, and at most 10 ps late at SS (DR-21). The feeds are
  balanced twice on global routes, the second time on the first pass's new
  routes.
- On extracted wires every hold buffer whose paths keep 5 ps in every scene
  without it is taken out, one at a time on the timing that the earlier
  removals left, unless its driver has under 30 ps of setup slack (DR-25).
  Port buffers that repair had turned into delay cells go back to BUFx2
  where the paths allow it and the cell is no narrower. The final repair then
  runs with a margin just under 0. With a margin of 0 or more the repair pads
  every endpoint that meets narrowly, and on R21a it put 1,448 of the
  recovered buffers back.
- The chains hold at most 700 flops and are ordered by leaf clock net after
  the trees.
- The routed layout is extracted by OpenROAD from a DEF with the kit's via
  resistances, as sign-off extracts it (R21d).
- A hold ECO stage between routing and finish puts an HB1 delay cell ahead
  of every endpoint that an input port reaches with under 6 ps of hold slack
  in any scene, and routes only the changed nets (R21e).

4 Results
=========

The figures below are the flow's route stage reports unless marked.

=============================================  ===========  ==========  ==========  ==========  ==========
Figure                                         Release 1.1  R21a        R21b        R21d        R21e
=============================================  ===========  ==========  ==========  ==========  ==========
Hold buffers inserted on global routes         3,909        2,911       3,028       3,028       3,028
Hold buffers recovered on extracted wires      \-           1,688       1,604       1,291       1,291
Hold buffers inserted on extracted wires       189          0           0           0           0
Delay cells added by the ECO                   \-           \-          \-          \-          8
Port buffers restored to BUFx2                 \-           18 of 91    40 of 102   36 of 102   36 of 102
Hold cells (``make hold-cells``)               4,679        \-          \-          2,029       2,037
Setup WNS, rate A, SS (flow)                   +27.7 ps     +15.4 ps    +19.5 ps    +24.4 ps    +24.4 ps
Hold WNS, every mode (flow)                    +8.6 ps      +1.6 ps     +1.3 ps     +2.3 ps     +2.3 ps
Hold WNS, sign-off                             +8.7 ps      -3.6 ps     \-          -0.37 ps    +2.2 ps
Longest scan chain                             2,080        2,080       694         694         694
Scan hops that change leaf net                 \-           \-          338         338         338
=============================================  ===========  ==========  ==========  ==========  ==========

R21c's extraction came out byte for byte R21b's: the layout tool's
extraction does not read the cut layers' resistance, and with its option to
take resistance from the technology LEF the path below still read +2.97 ps.
Before the ordering, the same chains stitched by location alone changed
leaf net on 2,502 of their 9,955 hops, with 31,756 um of hops against
15,470 um after it (the same figures on R21b and R21d).

The recovery took 12 s on the release 1.1 database with the new
constraints, and removed 2,228 of its 4,147 hold buffers.

R21a failed sign-off's slack check on hold alone::

    fail hold/rate_a/SS: -0.003313 ns (at least 0), mod_q[20] to u_west.q_capture[20]$_DFF_P_/D; 2 of 20832 endpoints miss
    fail hold/scan_shift/FF: -0.003649 ns (at least 0), u_regs.g_channel[3].u_sender.snapshot[173]$_DFFE_PP_/QN to u_ctrl3.tap_prog[142]$_DFFE_PP_/D; 176 of 20872 endpoints miss, by 0.2162 ns in all

The same path timed with the flow's SPEF and with sign-off's FF SPEF in one
session read +3.15 ps and -3.16 ps. The capture clock pin arrived at 238.5
ps in the first and 244.5 ps in the second, while the launch clock moved by
0.3 ps: the core trunk, on M6 and M7 with many vias, was 6 ps later in
sign-off's extraction. The same path on R21a's layout, extracted by OpenROAD
from its DEF with the kit's via resistances, read -3.1579 ps, as in
sign-off, and the extraction took 69 s. R21d extracts so.

R21d then failed sign-off's slack check on two code inputs alone::

    fail hold/rate_a/SS: -0.000372 ns (at least 0), mod_q[32] to u_west.q_capture[32]$_DFF_P_/D; 2 of 20832 endpoints miss, by 0.000706 ns in all

where the flow read +3.47 ps on the same scene. The register paths now
agreed, but the port budgets count from reference arrivals that the flow
finds with all eight scenes loaded and sign-off one corner at a time. The
ECO stage of R21e added 8 delay cells, on ``u_west.q_capture[32]``,
``[35]``, ``[50]`` and ``u_west.j_capture[19]``, ``[24]``, ``[27]``,
``[28]`` and ``[39]``, without a router violation, and the flow's worst
hold in rate A at SS rose to +6.21 ps.

The sort of R21e by ``make hold-cells``::

    hold cells: 2037, of which 1991 delay cells and 46 buffers
    cells by mode, sending group, receiving group and endpoint
      scan_capture  u_regs.g_channel[c]             u_ctrlc                         data        1183
      rate_a        port tx_in_data                 u_tx                            data         325
      rate_a        u_chc.u_estimator               u_chc.u_estimator               macro        207
      rate_a        port mod_j                      u_west                          data          88
      rate_a        port mod_q                      u_west                          data          62
      rate_a        u_east                          port smp_data                   logic         40
      scan_capture  u_ctrlc                         u_regs.g_channel[c]             data           8

The scan port paths need no cell any more. The snapshots into channel
control keep 1,206 cells, about 1.6 for each of their 740 endpoints, against
2,194: at FF the launching configuration tree still lies about 50 ps ahead
of the capturing flops once the derates are counted, since the two trees
share only the clk_scan pin and its first buffer. The reverse paths into the
configuration tree, which design review DR-22 expected to cost cells at SS,
took 8. The transmit inputs keep 325 cells, 1.3 for each of their 257
ports, against 771. Scan shift and scan capture bind on the same paths, and
the sort charges them to scan capture.

scan_capture was accepted by sign-off in all three corners, with 30,827
timed endpoints against 20,872 in scan shift, the difference being the SE
pins and scan_en's tree.

5 Not run
=========

R21b and R21c were not signed off, since their extraction was known to
differ from sign-off's. No scan shift simulation was run on R21a to R21d.
The chain order was first checked by a scan shift simulation on the netlist
written after the clock trees of a placement trial (758 shift cycles, no
wrong bit), and on R21e by the scan check of the release sign-off. The
release LEF check (``scripts/compare_lef.py``) was seen to fail on a copy
with one pin moved, one with two pins swapped and one with a VDD shape moved
by 0.072 um.
