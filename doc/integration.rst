=======================
Zurna-DBE integration
=======================

1 Block in the chip
===================

Zurna-DBE is a flat hard block of 231.12 x 115.56 um, with its long edges
north and south. It sits between the four modulator slices on its west edge
and the sample consumers on its east edge, and the transmit bus passes
through it from the up-converters on its north edge to the DAC slices on its
south edge. The register port and the test access also enter on the north
and south edges. Its neighbours and their pins are listed below.

======  ==========================  ================================================  =========
Edge    Neighbour                   Ports                                             Pin layer
======  ==========================  ================================================  =========
West    modulator slices            mod_q, mod_j, clk_a, clk_b, rst_core_n            M4
East    sample consumers            smp_data, smp_valid                               M4
North   up-converters, register     tx_in_data, tx_in_valid, clk_tx, rst_tx_n,        M5
        bus                         cfg_*, clk_cfg, rst_cfg_n
South   DAC slices, test access     tx_out_data, tx_out_valid, clk_scan, test_mode,   M5
                                    scan_en, scan_in, scan_out
======  ==========================  ================================================  =========

The block uses M1 to M7 for its signals and its grid, so the chip's wires
cross it only above M7. The ports, the register map and the behaviour at the
ports are given in the Zurna-DBE interface document, and the design in the
Zurna-DBE specification.

2 Clocks
========

2.1 Sources and rates
---------------------

The block takes the five clocks below. clk_a and clk_b are asynchronous to
each other, and every other clock is asynchronous to all the rest, so the
chip needs no phase relation between any two of them.

=========  ===========  ======================================  =====================================
Clock      Period (ps)  Source                                  Timed ports
=========  ===========  ======================================  =====================================
clk_a      941.176      sampling PLL A divided by four, as in   mod_q, mod_j, smp_data, smp_valid
                        the modulator slices                    in rate A
clk_b      1333.333     sampling PLL B divided by four, as in   the same ports in rate B
                        the modulator slices
clk_tx     1000         transmit bus clock of the               tx_in_*, tx_out_*
                        up-converters and DAC slices
clk_cfg    5000         clock of the register bus               cfg_*
clk_scan   10000        tester's shift clock                    every data port in scan shift
=========  ===========  ======================================  =====================================

At the rate A speed grade PLL A runs at 4.5 GHz, and clk_a reaches the
block at 1.125 GHz (888.889 ps). The grade is a speed bin of the same
silicon, timed as a fifth mode, ``rate_a_fast``, with rate A's ports and
case analysis (Zurna-DBE specification, section 17). Every other clock is as
listed above.

clk_a and clk_b must both reach the block in both rates, because the clock
mux runs its own flops on each of them. Each of the two pins drives only its
branch gate and one buffer, so its load is small and fixed.

The specification limits every pulse at the mux output to at least 470 ps
in rate A, only 0.59 ps under half the clk_a period. The block's own
duty-cycle distortion from the clk_a pin to the mux output is budgeted at
0.5 ps, so clk_a must reach the pin with each phase at least 470.5 ps long,
within 0.088 ps of half its period. The phase follows from the budget and
not from a measured distortion, because the same silicon serves both grades
and the distortion changes from one layout to the next. At TT with maximum
delays it was 0.227 ps on release 1.1 and 0.283 ps on release 1.3 (run
records "Switch test on the final layout" and "Release 1.3 sign-off"). clk_b
has far more room, and its phases at the mux output lay within 1.18 ps of
its half period of 666.7 ps in the switch run of run record "Switch test on
the final layout".

At the speed grade the half period is 444.444 ps and the limit on the pulse
at the mux output is 444 ps. The block's distortion is budgeted at 0.35 ps,
so clk_a must reach the pin with each phase at least 444.35 ps long, within
0.094 ps of half its period. The switch run on each layout must show the
distortion of each grade within its budget. On the release 1.4 layout the
shortest pulses were 470.331 ps and 444.187 ps, with distortion up to
0.257 ps at both grades (run record "Release 1.4 sign-off"). The timing models do not carry these
phases (section 8.2), so the chip must meet them by a check of its own. The
phases that each grade asks of the clk_a pin are compared below.

=====================================  ==========  ===========
Item                                   rate_a      rate_a_fast
=====================================  ==========  ===========
Half period of clk_a                   470.588 ps  444.444 ps
Limit on the pulse at the mux output   470 ps      444 ps
Block's distortion budget              0.5 ps      0.35 ps
Shortest phase at the clk_a pin        470.5 ps    444.35 ps
=====================================  ==========  ===========

2.2 Insertion delay
-------------------

The port budgets of section 4 count from the mean arrival of each clock at
the block's port registers. The chip balances its trees by treating each
clock pin as a sink with that mean as its insertion delay, so that the
neighbours' registers on the same clock are balanced to the block's port
registers. The arrivals on the release 1.4 layout are listed below. The
means and the spreads at the port registers (the largest distance from the
mean) come from sign-off's clock check, and the latest register and the
skew over every register from the project's insertion and skew checks, all
in run record "Release 1.4 sign-off".

=========  ===========  ======================  ======================  ============  ===========  ========
Clock      Mode         Mean at port registers  Spread of the port      Latest        Skew, every  Limit
                        SS / TT / FF (ps)       registers, SS (ps)      register, SS  register,    (ps)
                                                                        (ps)          SS (ps)
=========  ===========  ======================  ======================  ============  ===========  ========
clk_a      rate_a       278.1 / 217.3 / 185.0   13.0 (at most 47.1)     317.3         61.4         350
clk_a      rate_a_fast  278.1 / 217.3 / 185.0   13.0 (at most 44.4)     317.3         61.4         350
clk_b      rate_b       278.9 / 218.1 / 185.9   13.0 (at most 66.7)     317.6         61.4         350
clk_tx     all rates    251.7 / 194.1 / 163.0   3.5 (at most 50.0)      278.7         7.2          350
clk_cfg    all rates    143.3 / 108.0 / 89.4    3.1 (at most 250)       \-            6.4
clk_scan   scan_shift   336.7 / 262.5 / 222.2   18.2 (at most 500)      387.5         75.7
=========  ===========  ======================  ======================  ============  ===========  ========

The skew limit is 80 ps in every domain. The skew check reports clk_cfg by
its spread alone, over its 2,082 registers. The clk_scan figures cover all
three trees that clk_scan feeds in scan shift (9,989 register and SRAM
clock pins, 311.8 to 387.5 ps), the registers behind the channel gates
included.

The two rates share every stage after the mux, and their mean arrivals at
the core registers differ by 0.3 ps against a limit of 25 ps (303.3 ps in
rate A, 303.6 ps in rate B). In the other rate each of clk_a and clk_b
clocks only the 13 flops of its mux branch, at 30 to 31 ps at SS, which lie
within 0.7 ps of each other.

``rate_a_fast`` runs clk_a through the tree of ``rate_a`` with the same case
analysis, so on one layout its arrivals equal those of rate_a. Its port
registers must lie within 44.4 ps (5% of 888.889 ps) around their mean,
where rate_a allows 47.1 ps. The insertion, rate match and skew limits are
those of rate_a, and the rate match covers rate_a, rate_a_fast and rate_b.
On the release 1.4 layout sign-off and the insertion check give the grade
the arrivals of rate_a, as the table shows.

2.3 Stopped clocks
------------------

The core clock stops during a rate switch and during ``rst_cfg_n``, while
the neighbours go on capturing on clk_a or clk_b. smp_valid is then low from
at least one core edge before the stop until two edges after the restart
(Zurna-DBE specification, section 7.2). The clock being left must keep
running until STATUS shows the switch complete, because only its own edges
can clear its branch of the mux. A switch to a stopped clock waits until
that clock runs.

3 Resets
========

Each reset pin is asserted asynchronously and released through a 2-flop
synchronizer on its own clock, so the chip's reset sources need no timing to
any clock. The minimum lengths and the clocks that must run during each
reset are listed below, as the Zurna-DBE specification derives them in
section 8.1.

==============  ===========  ==============  ===================================
Reset           Domain       Minimum length  Clocks running during the reset
==============  ===========  ==============  ===================================
``rst_core_n``  core         40 ns           the core clock
``rst_cfg_n``   register     50 ns           clk_a, clk_b and clk_cfg
                port, mux
``rst_tx_n``    transmit     4 ns            clk_tx
==============  ===========  ==============  ===================================

Both clk_a and clk_b must run for the whole of ``rst_cfg_n``. The clock mux
has no asynchronous reset, and each branch clears its enable on its own
falling edges, so a branch whose clock is stopped keeps its enable. A pulse
of ``rst_cfg_n`` far below its minimum length can also turn both enables on
(8 ns in a clock mux simulation, Zurna-DBE design review, finding DR-18), so
the chip's reset source must never produce one, glitches included.

The resets can be asserted in any order and together. At power-up the core
clock runs only after ``rst_cfg_n`` has set up the mux and handed the core
to rate A. ``rst_core_n`` must therefore stay asserted until the core clock
runs, which STATUS shows as rate A with no switch pending, and then for at
least its minimum length. A domain leaves reset two rising edges of its
clock after its pin rises, or three, and no port behind it accepts a
transfer before then (Zurna-DBE interface, section 6). smp_valid is 0
from soon after the fall of ``rst_core_n``, whether the core clock runs or
not, and tx_out_valid from soon after the fall of ``rst_tx_n``, ahead of
the first clk_tx edge, because each reset synchronizer masks its valid
output without a clock. These falls are not timed to any clock, and the
Liberty views carry no arc for them.
In scan test ``test_mode`` holds every reset synchronizer inactive, and the
reset pins have no effect.

Inside the block, the path from each reset pin to its synchronizer is
bounded at one period of the synchronizer's clock, counted from the pin
without clock latency, and has no hold or removal check. ``rst_cfg_n`` is
bounded in the same way to the falling-edge synchronizer in each branch of
the clock mux. The bound covers only the block's own wires, and the block's
sign-off closes it in every mode. The synchronizers retime the release, so
neither recovery nor removal time is required of the chip's reset source,
and the Liberty views carry no arc on the reset pins (section 8.2).

4 Port timing
=============

4.1 Budgets by mode
-------------------

Every budget counts from the mean arrival of its clock at the port registers
(section 2.2). The neighbour's side is what the interface document allows
the neighbour, and the block's side is the rest of the period, from which
the block also pays its setup uncertainty of 3% of the period. The budgets
of each mode are listed below.

===========  ===================  =========  =======================================  ============================
Mode         Ports                Clock      Neighbour's side                         Block's side
===========  ===================  =========  =======================================  ============================
rate_a       mod_q, mod_j         clk_a      valid 376 ps after the edge, held 40 ps  565.2 ps from pin to register
rate_a       smp_data, smp_valid  clk_a      470 ps from pin to its register          valid 471.2 ps after the
                                                                                      edge, held 30 ps
rate_a_fast  mod_q, mod_j         clk_a      valid 376 ps after the edge, held 40 ps  512.9 ps from pin to register
rate_a_fast  smp_data, smp_valid  clk_a      470 ps from pin to its register          valid 418.9 ps after the
                                                                                      edge, held 30 ps
rate_b       mod_q, mod_j         clk_b      valid 533 ps after the edge, held 40 ps  800.3 ps from pin to register
rate_b       smp_data, smp_valid  clk_b      667 ps from pin to its register          valid 666.3 ps after the
                                                                                      edge, held 30 ps
rate modes   tx_in_data,          clk_tx     valid 450 ps after the edge, held 0 ps   550 ps from pin to register
             tx_in_valid
rate modes   tx_out_data,         clk_tx     450 ps from pin to its register          valid 550 ps after the edge,
             tx_out_valid                                                             held 0 ps
rate modes   cfg_req, cfg_we,     clk_cfg    valid 2.75 ns after the edge, held 0 ps  2.25 ns from pin to register
             cfg_addr, cfg_wdata
rate modes   cfg_ack, cfg_rdata   clk_cfg    2.75 ns from pin to its register         valid 2.25 ns after the edge,
                                                                                      held 0 ps
scan test    every input          clk_scan   valid 3.5 ns after the edge, held 2 ns   6.5 ns from pin to register
scan test    every output         clk_scan   4.0 ns from pin to the strobe            valid 6.0 ns after the edge,
                                                                                      held 2.5 ns
===========  ===================  =========  =======================================  ============================

At the speed grade (``rate_a_fast``) the neighbour's budgets stay in
picoseconds, because the modulator slices and the sample consumer keep their
own clock-to-output delay and setup time, and the block's side shrinks with
the period of 888.889 ps. After its setup uncertainty of 26.67 ps the block
keeps 486.2 ps for the code inputs and 392.2 ps for the sample outputs. The
transmit bus and the register port keep the budgets of the other rate
modes.

In scan test (``scan_shift`` and ``scan_capture``) every data port is timed
to clk_scan, the functional ones included, with the tester timing of the
Zurna-DBE interface, section 7, counted from the port registers' mean
arrival. ``test_mode`` is static for the whole of a mode, and ``scan_en``
must be held at 0 outside scan test. The reset pins are asynchronous, and
inside the block their paths to the synchronizers are bounded at one period
of the destination clock.

4.2 Drivers and loads
---------------------

The block is timed with the drivers and loads below (Zurna-DBE
specification, section 10). The chip's driver at each input must be at least
as strong, and each output must see no more load.

=================================  ====================
Ports                              Driver or load
=================================  ====================
clk_a, clk_b, clk_tx, clk_cfg,     BUFx4_ASAP7_75t_L
clk_scan
every other input                  BUFx2_ASAP7_75t_L
every output                       5 fF
=================================  ====================

5 Pins
======

The pins follow the order agreed with the neighbours, given in the Zurna-DBE
interface document, section 1, and placed by the layout from its pin-order
file. North and south run west to east, and west and east run north to
south. Each edge's slots, free ones included, are spread evenly over the
core's span and snapped to a 0.048 um track grid, as listed below. North and
south hold the same number of slots, so ``tx_in_data[i]`` lies straight
above ``tx_out_data[i]``. The exact positions are those of the LEF view.

=====  =====  =======  ===================  ===========================================================
Edge   Slots  Ports    Pin (layer, um)      Order
=====  =====  =======  ===================  ===========================================================
North  346    336      M5, 0.024 x 0.48     tx_in_data[0:127]; clk_cfg, rst_cfg_n, cfg_req, cfg_we,
                                            cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, rst_tx_n, clk_tx;
                                            tx_in_data[128:255], tx_in_valid
South  346    292      M5, 0.024 x 0.48     tx_out_data[0:127]; scan_in, test_mode, scan_en, clk_scan,
                                            scan_out; tx_out_data[128:255], tx_out_valid
West   170    163      M4, 0.48 x 0.024     channel 0 codes, channel 1 codes; clk_a, clk_b,
                                            rst_core_n; channel 2 codes, channel 3 codes
East   68     68       M4, 0.48 x 0.024     smp_data and smp_valid of channel 0, 1, 2, then 3
=====  =====  =======  ===================  ===========================================================

The codes of a channel are its 16 bits of mod_q followed by its 24 bits of
mod_j. clk_a and clk_b lie at the middle of the west edge, beside the clock
mux, and clk_tx at the middle of the north edge, above the transmit spine.

6 Power
=======

6.1 Grid and supply pins
------------------------

The block has one supply, VDD with its ground VSS, and is signed off at SS
with 0.63 V. Its grid has M1 and M2 rails along the rows, M5 and M6 straps
over the core, M5 straps over every macro on the macro's M4 supply pins, and
M7 straps on top. The M7 straps are the block's supply pins, listed below in
die coordinates.

================  ==============================================
Item              Value
================  ==============================================
Layer             M7, vertical
Pins              17 pairs, VSS to the west of VDD in each pair
Width             0.544 um
Gap in a pair     0.096 um
Pitch             13.12 um
VSS pin centres   x = 14.672 + 13.12 k um, k = 0 to 16
VDD pin centres   x = 15.312 + 13.12 k um, k = 0 to 16
Extent in y       2.151 to 113.409 um
================  ==============================================

The chip's grid must cross every pin of both nets with M8 straps of the
pin's own net, at most 10.8 um apart along the pin, each with V7 onto the
pin. A pin left without a strap, or with its straps further apart, shifts
its current onto its neighbours and voids the drop of section 6.2.

6.2 IR drop
-----------

The block's own share of the drop is 3% of the supply per rail, 18.9 mV at
0.63 V, at its supply pins. In a hierarchy the drops of the levels add, so
the drop of the chip's grid from its bumps to the block's M7 pins comes on
top of the block's share, and the two together must fit the chip's limit.
The static drop at SS, with the power of the ``workload_a`` run of the
testbench, is listed below from sign-off's IR check in run record "Release
1.4 sign-off", with the same figures as release 1.3. Each net is fed at the 187 points where M8 straps 10.8 um apart
would land on its pins.

======  ===============  ===========  ====================================  =============
Rail    Drop             Limit        Worst instance                        Place (um)
======  ===============  ===========  ====================================  =============
VDD     14.7 mV, 2.33%   18.9 mV, 3%  ``u_ch0.u_estimator.u_pline_ram``     (59.0, 78.72)
VSS     16.0 mV, 2.54%   18.9 mV, 3%  ``u_ch0.u_estimator.u_pline_ram``     (59.0, 78.72)
======  ===============  ===========  ====================================  =============

The macros' power is the kit's typical-only view plus the specification's
allowance (Zurna-DBE specification, section 12.3), about 114 mW of the
block's total, so the power and the drop are estimates.

The same share of 3% per rail holds at the speed grade. Sign-off runs its
workload at the base grade's clock only, so the drop at 1.125 GHz is an
upper bound of the project's own (Zurna-DBE specification, section 17.6):
16.9 mV (2.68%) on the worst rail, from the figures of run record "Release
1.4 sign-off".

7 Scan
======

Every flop is a mux-D scan flop, except the clock mux's flops and the reset
synchronizers, and the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``.
Each chain stays within one clock domain and one channel gate and holds at
most 700 flops. The chains of the final layout are listed below with their
lengths, which the scan check of run record "Release 1.2 sign-off"
confirmed with a shift through every chain.

==============  ===============================  ==============
Chains          Flops                            Length (flops)
==============  ===============================  ==============
2c and 2c+1     channel c, behind its gate       689
8               transmit stage 2                 257
9               transmit stage 1                 257
10 to 12        register port and register file  693, 693, 694
13 to 15        ungated core flops               616, 616, 617
==============  ===============================  ==============

Scan test holds ``test_mode`` at 1 throughout. It passes clk_scan through
the clock mux and both test muxes to every scan flop and holds every reset
synchronizer inactive. ``scan_en`` at 1 shifts and at 0 captures, and the
tester drives and strobes every port as in section 4.1 and the Zurna-DBE
interface, section 7. A load takes as many clk_scan cycles as the longest
chain, 694, or 6.9 us at 10 ns, where release 1.1 took 2,080. ASAP7's scan
flop has only an inverting output, so the chains invert between flops and
the expected values follow the netlist view. The RTL ties ``scan_out`` low,
and only the netlist carries the chains. Both scan modes, ``scan_shift``
and ``scan_capture``, are signed off.

8 Views
=======

8.1 Files
---------

The views below are written by ``make eco-views`` into ``build/eco/views/``
from the final layout of the release 1.6 ECO. The LEF and the Liberty files of every mode are also
committed in ``views/``, and sign-off rebuilds them and compares them with the committed
copies.

=====================================  ============================  ======================================================
File                                   Modes and corners             Contents and use
=====================================  ============================  ======================================================
``zurna_dbe.gds``                      \-                            the merged layout, with the SRAM macros as empty cells,
                                                                     since the kit has no layout of them
``zurna_dbe.lef``                      \-                            outline, pins and M7 supply pins, obstructions on M1
                                                                     to M7
``zurna_dbe_{mode}_{ss,ff}.lib``       rate_a, rate_a_fast, rate_b,  the block as one cell in that mode, with the checks at
                                       scan_shift, scan_capture, SS  its inputs and the delays to its outputs against their
                                       and FF                        clock pins
``zurna_dbe.v``                        \-                            flat Verilog of the final layout, scan chains included
``zurna_dbe_{ss,ff}.spef``             SS and FF                     parasitics of the final layout, for flat timing with
                                                                     the netlist
``zurna_dbe_{mode}_{ss,ff}.sdc``       rate_a, rate_a_fast, rate_b,  one standalone file per mode and corner: clocks, case
                                       scan_shift, scan_capture, SS  analysis, port budgets and the crossings' bounds
                                       and FF
=====================================  ============================  ======================================================

For timing at the chip's level, the Liberty file of the mode is read, SS for
setup and FF for hold. The mode sets which clock runs the core and which
clocks reach the port registers, so each mode is a separate view. The
speed grade is timed with its own models, ``zurna_dbe_rate_a_fast_ss.lib``
and ``zurna_dbe_rate_a_fast_ff.lib``, which the views add beside the eight
of release 1.3, and a part of the base grade with those of ``rate_a``. Scan
test is timed with ``scan_shift`` for the shift cycles and ``scan_capture`` for
the capture cycles. Any check that must see inside the block is timed flat
with the netlist, the SPEF of the corner and the SDC of that mode and
corner. The SDCs are written per corner because the port budgets count from
the mean arrival at the port registers (section 2.2), which differs by
corner. The timing views are written without the port drivers of section
4.2, which the chip's own cells replace, and without derates, so the chip
must apply its own 5% on the block as on its other cells. Every exception in
the SDC is listed with its reason in the Zurna-DBE specification, section
16. The power in the Liberty files is an estimate.

8.2 Pins of the timing models
-----------------------------

Each input pin carries the setup and hold arcs that its mode's constraints
give it through a port budget, or no arc at all. Each output carries its
clock-to-output delays. The arcs of every pin group are listed below by
model. The core clock is clk_a in ``rate_a`` and ``rate_a_fast`` and clk_b
in ``rate_b``. The grade's models have the arcs of ``rate_a`` on the same
pins.

===============================  ===============================  ==========================  ==========================
Pins                             rate_a, rate_a_fast, rate_b      scan_shift                  scan_capture
===============================  ===============================  ==========================  ==========================
clk_a, clk_b                     tree insertion, minimum period   as in the rates, for the    as in scan_shift
                                 and pulse width. The clock of    clock mux's flops only
                                 the other rate reaches only its
                                 branch of the clock mux
clk_tx, clk_cfg                  tree insertion, minimum period   none                        none
                                 and pulse width
clk_scan                         none                             tree insertion, minimum     as in scan_shift
                                                                  period and pulse width
mod_q, mod_j                     setup and hold to the core       setup and hold to clk_scan  setup and hold to clk_scan
                                 clock
tx_in_data, tx_in_valid          setup and hold to clk_tx         setup and hold to clk_scan  setup and hold to clk_scan
cfg_req, cfg_we, cfg_addr,       setup and hold to clk_cfg        setup and hold to clk_scan  setup and hold to clk_scan
cfg_wdata[11:0]
cfg_wdata[31:12]                 none, never read                 none, never read            none, never read
scan_in                          none                             setup and hold to clk_scan  setup and hold to clk_scan
scan_en                          none, held at 0                  none, held at 1             setup and hold to clk_scan
test_mode                        none, held at 0                  setup and hold to clk_scan  setup and hold to clk_scan
rst_core_n, rst_tx_n, rst_cfg_n  none                             none                        none
smp_data, smp_valid              delay from the core clock        delay from clk_scan         delay from clk_scan
tx_out_data, tx_out_valid        delay from clk_tx                delay from clk_scan         delay from clk_scan
cfg_ack, cfg_rdata               delay from clk_cfg               delay from clk_scan         delay from clk_scan
scan_out                         delay from the clock of its      delay from clk_scan         delay from clk_scan
                                 chain's domain
===============================  ===============================  ==========================  ==========================

The models do not carry the clk_a phases of section 2.1. The minimum pulse
width of each clock pin is that of the block's cells, 84 to 130 ps on
clk_a at SS, so a chip's pulse-width check on the models passes
phases far shorter than the block needs. The chip must meet the phases of
section 2.1 by its own check at the clk_a pin.

The pins without an arc have these reasons:

- ``test_mode`` is static in every mode. The functional modes hold it at 0
  at the pin, so it has no arc there. The scan modes hold it at 1 at its
  loads, apart from the test enables of the four channel clock gates, so
  its only arcs are the checks at those gates against clk_scan.
- ``scan_en`` is held at 0 in the functional modes and at 1 in
  ``scan_shift``. Only ``scan_capture`` leaves it to the tester, and times
  it at every scan flop.
- The reset pins have no port budget in any mode. Section 3 gives the
  reason.
- ``scan_in`` has no port budget in the functional modes. With scan_en at 0
  no chain head takes it, and the block bounds its wires to the chain heads
  at one period of their clock, with no hold check.
- clk_tx and clk_cfg reach no register in scan test, where every test mux
  passes clk_scan. clk_scan is no clock in the functional modes.

The reset pins, and scan_in in the functional modes, are bounded by a
one-period maximum delay from the pin and have no port budget. The model
writer ignores such a bound and writes each of these paths as a setup arc
against the clock edge and its tree's insertion, the recovery checks at the
reset synchronizers included. Those arcs would ask the chip for a timing
that the block does not need, so ``flow/views_model.tcl`` deletes every arc
of the reset pins in every model, and of scan_in in the functional models,
and stops if a pin that it names is missing. The functional models keep the
scan_out delays, because a delay places no requirement on the chip. The
block bounds scan_out at one period with no hold check in those modes, so
the chip may leave it untimed there.

9 Functional ECO of releases 1.5 and 1.6
========================================

Releases 1.5 and 1.6 are one functional ECO on the routed layout of release
1.4, which release 1.6 extends by the mask of tx_out_valid. It changes six
behaviours and keeps every pin, the outline, the LEF, the placement of every
cell of release 1.4 and its clock trees.

=================================  ====================================================
Behaviour                          Releases 1.5 and 1.6
=================================  ====================================================
ATAP at power-up                   ATAP reads 0 after ``rst_cfg_n`` until the first
                                   copy, and the first copy after a core reset carries
                                   the taps of the channel's first tap load. Software
                                   no longer needs to ignore ATAP reads taken before
                                   that copy (Zurna-DBE design review, DR-37 and
                                   DR-38).
Copy during a tap load             A copy that falls due while a tap load is pending
                                   waits for the load.
Slip command and resets            ``rst_cfg_n`` alone no longer moves the decimation
                                   phase. A slip written while STATUS[2] is 1 has no
                                   effect (DR-43).
smp_valid during ``rst_core_n``    smp_valid is 0 from the fall of ``rst_core_n``,
                                   also at power-up while the core clock is stopped
                                   (DR-48).
Channel restart                    A channel enabled again starts with exactly the
                                   taps that it held or that a load gave it while it
                                   was disabled, and its first LMS update uses
                                   samples taken after the start (DR-49).
tx_out_valid during ``rst_tx_n``   tx_out_valid is 0 from the fall of ``rst_tx_n``,
                                   also at the first clk_tx edge after power-up
                                   (release 1.6, DR-52).
=================================  ====================================================

The layout patch adds 30 cells into free sites of the filler rows: one
guard per channel on each side of the tap copy, two gates on the slip
toggle, a mask of each smp_valid by the core reset, a mask of tx_out_valid
by the transmit reset, a guard per channel on the LMS update and eleven
buffers beside far drivers. It removes six cells (the slip toggle's hold
inverter and the inverter ahead of each smp_valid and the tx_out_valid port
buffer), moves no cell and routes only the changed nets, 80 by the frozen
check's count, with every other wire of release 1.4 kept. The figures of the
patch and its timing are in run records "One layout pass for four faults"
and "Transmit valid in reset". The views of section 8 are written from the
ECO's layout.

10 Open items
=============

Skew in scan shift, the supply pins on M7 and the clk_a duty cycle of the
base grade are closed on the final layout (sections 2 and 6). The items
below stay open.

=================================  ====================================================
Item                               State
=================================  ====================================================
Rate A speed grade                 The power and the drop of ``rate_a_fast`` are an
                                   upper bound of the project's own (section 6.2),
                                   because sign-off runs its workload at the base
                                   grade's clock only.
SRAM views                         Paths into and out of the SRAM macros, the power and
                                   the drop rest on the kit's typical-only views,
                                   derated by 10%, so every figure of the views that
                                   touches a macro is an estimate.
Via rule V6.M7.AUX.2               The rule asks for a V6 cut exactly as wide as its
                                   M7, measured across the M7. The V6 cuts are 32 nm
                                   squares, so every via under the 0.544 um M7 straps
                                   breaks it, as the stock grid's V4 and V5 cuts under
                                   the wider M5 and M6 straps break V4.M5.AUX.2 and
                                   V5.M6.AUX.2. Sign-off's DRC deck runs on 58 of 288
                                   windows a draw and does not judge this rule class,
                                   because stock blocks break it. Three further draws
                                   (seeds 2, 3 and 4) passed, with 12,138 V6.M7.AUX.2,
                                   13,609 V5.M6.AUX.2 and 19,337 V4.M5.AUX.2 markers in
                                   all, each on a via cut (run record "Mutant draws and
                                   DRC draws after release 1.0").
Mutant 101                         The read-back take condition of the tap receiver
                                   survives. The copy that it takes differs from the
                                   design's only after a rare reset sequence, and both
                                   are valid ATAP results, so no test at the ports can
                                   tell them apart (run record "Surviving mutants and
                                   short rst_cfg_n pulses").
=================================  ====================================================
