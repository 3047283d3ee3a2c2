..
   ------------------------------------------------------------------
   eco_power_up.rst   Functional ECO of the power-up tap copy
   ------------------------------------------------------------------

=======================================
Functional ECO of the power-up tap copy
=======================================

1 Cause
=======

At power-up the core-side read-back request of each channel keeps its
power-up value until the first core edge, because core flops reset
synchronously and the clock mux starts with both enables off. The tap
receiver leaves reset first and could take a copy of unreset taps, so ATAP
read nonzero after ``rst_cfg_n`` (design review DR-37). Once the core reset
ended, ``capture`` also copied the LMS taps before the channel's first tap
load had given them a value (DR-38). While the table of crossings at
power-up was derived from the RTL (specification, section 8.4), a third
fault was found: ``rst_cfg_n`` reset the slip toggle, so after an odd number
of slips a ``rst_cfg_n`` alone slipped the decimation phase once more
(DR-43). The ECO fixes all three on the routed layout of release 1.4.

2 Patch
=======

The RTL patch ``eco/rtl.patch`` takes no copy while ``core_reset_seen`` is
1, holds ``capture`` until the channel is configured with no tap load
pending or in progress, and clears the slip toggle while STATUS[2] is 1
instead of on ``rst_cfg_n``. The patched RTL is synthesized in full as the
ECO's netlist of record.

The layout patch (``flow/eco_patch.tcl``) starts from release 1.4's
``8_finish.odb`` as make rebuilds it, finds every net by query and writes
the gates by hand. The table below lists the cells that it adds, each in
the nearest run of filler cells that it fills exactly (``eco_patch.rpt``,
coordinates of the lower left corner in um).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Cell
     - Master
     - x
     - y
     - Function
   * - eco_take_guard_0 to _3
     - AND2x2
     - 150.2 to 154.5
     - 71.0 to 77.8
     - take of the copy AND core_reset_seen_n, ahead of the copy's buffer
       tree
   * - eco_capture_guard_0 to _3
     - AO32x1
     - 145.7 to 152.3
     - 69.7 to 76.7
     - acknowledge_seen_n AND (request OR configured AND no load), into
       capture and the request's next state
   * - eco_capture_guard_0_a2_feed
     - BUFx2
     - 75.2
     - 70.5
     - channel 0's configured, beside its inverter
   * - eco_capture_guard_3_a2_feed
     - BUFx2
     - 181.3
     - 64.0
     - channel 3's configured, beside its inverter
   * - eco_slip_hold_guard
     - NAND2x1
     - 149.7
     - 68.6
     - the slip toggle's hold term, in place of the inverter _079761_,
       which is removed
   * - eco_slip_clear_guard
     - AND2x2
     - 150.4
     - 68.6
     - the slip toggle's next state AND core_reset_seen_n

The patch changes 36 nets. In each channel these are the take net and the
take guard's output, the acknowledge synchronizer's output, the configured,
no-load and request nets that feed the capture guard, and its output. The
net of core_reset_seen_n is shared by the four take guards and the slip
gate. Two feed buffers add a net each, and the slip toggle's write term,
reset_n, next state and the outputs of its two gates make five more. The
frozen check counts 37, the 36 and the hold net of the removed inverter.

The changed nets are routed in a session of their own (``flow/eco_route.tcl``)
from the patched DEF, in which every other net's wiring is turned into
special wiring that the router cannot move. Their wiring is then spliced
into the patched DEF (``flow/eco_splice.py``). Every other net of the final
DEF is release 1.4's, text for text: a comparison of the two NETS sections
found all 64,231 unchanged nets equal. The last stage
(``flow/eco_finish.tcl``) reads the spliced DEF with every mode at SS and
FF, checks placement, the grid, antennas and the router's rules, extracts
the wires and fails if a path through a guard misses setup or hold. None
did, so no hold cell was added. Fill is placed in the sites that the patch
left free.

.. image:: eco_patch_area.png

The picture above (``make eco-picture``) shows the guard cells in red, the
cells around them in grey and the changed nets' wires, a colour per layer.
The two feed buffers lie outside it.

Three trials preceded the patch:

- With the slip toggle given no reset at all, a four-state simulation of the
  synthesized netlist kept it unknown for good (DR-44). The toggle is now
  cleared while STATUS[2] is 1.
- An OR2 that kept the slip toggle's inverter rerouted the reset net, and the
  router's check on the spliced layout found three end-of-line spacing
  violations between it and a held net (``Lef58EolKeepOut`` on M2 at
  141.33, 72.23), which the held-wire session had not reported. The NAND in
  place of the inverter routed clean.
- Without the feed buffers, channel 0's configured inverter drove 76 um more
  wire, and sign-off's electrical check found six pins over the 320 ps slew
  limit at SS, worst ``eco_capture_guard_0/A2`` at 351.6 ps. A buffer now
  goes beside any guard input's driver that lies over 30 um away.

3 Frozen check
==============

Sign-off's frozen check compares the ECO's final DEF with release 1.4's
(``[frozen]`` of ``signoff/zurna_dbe_eco.toml``), and its figures are held to
the targets set from the trial patch.

===============  ======  ======
Figure           Result  Target
===============  ======  ======
cells_added      12      at most 12
cells_removed    1       at most 1
cells_resized    0       \-
cells_moved      0       at most 0
nets_rerouted    37      at most 37
===============  ======  ======

Ports, pins, pin order, outline, placement and the clock trees are
unchanged. The one removed start cell, the slip toggle's hold inverter, is
listed under ``except`` with its reason. Filler cells do not count among the
figures: 40 were removed and 2 placed.

4 Timing and clocks
===================

``signoff run signoff/zurna_dbe_eco.toml --record`` on the working build
(R33) gave ``SIGNOFF PASS zurna_dbe_eco: 30 passed; not applicable:
antenna, levels, faults, record``, the frozen check and its four targets
included, and wrote the ECO's rows of ``runs/signoff.csv``. The routed
netlist is EQUIVALENT to the patched RTL (``make eco-equivalence``).
``signoff run signoff/zurna_dbe_eco.toml --release`` on the same build, run
alone afterwards, gave ``SIGNOFF PASS zurna_dbe_eco: 31 passed``, the lock
and the record included. Setup
and hold by mode and corner are compared below with the sign-off of release
1.4 (run record "Release 1.4 sign-off"), in ps.

==============  ======  ============  ============  ============  ============
Mode            Corner  Setup 1.4     Setup ECO     Hold 1.4      Hold ECO    
==============  ======  ============  ============  ============  ============
rate_a          SS      +82.0         +82.0         +3.0          +2.9        
rate_a          TT      +289.3        +289.3        +4.4          +4.5        
rate_a          FF      +327.1        +327.2        +2.2          +2.2        
rate_a_fast     SS      +31.3         +31.3         +3.0          +2.9        
rate_a_fast     TT      +238.6        +238.6        +4.4          +4.5        
rate_a_fast     FF      +276.4        +276.5        +2.2          +2.2        
rate_b          SS      +326.5        +326.5        +4.6          +3.9        
rate_b          TT      +387.9        +387.9        +5.2          +5.2        
rate_b          FF      +421.1        +421.1        +2.2          +2.2        
scan_shift      SS      +585.1        +585.1        +3.9          +3.9        
scan_shift      TT      +688.2        +688.2        +11.1         +11.0       
scan_shift      FF      +747.3        +747.3        +1.0          +1.1        
scan_capture    SS      +585.1        +585.1        +3.9          +3.9        
scan_capture    TT      +688.2        +688.2        +11.1         +11.0       
scan_capture    FF      +747.3        +747.3        +1.0          +1.1        
==============  ======  ============  ============  ============  ============

No slack got worse than release 1.4's by more than 0.7 ps. The worst hold
slack is +1.1 ps in scan shift and scan capture at FF, against +1.0 ps in
release 1.4. Every path through a guard keeps at least 37.8 ps of
setup at the speed grade and 32.6 ps of hold (``eco_guard_timing.rpt``).

The table below compares the other figures with release 1.4's, from
sign-off and from the project's own checks on the ECO layout (``make
eco-checks``, ``make eco-hold-cells``).

==================================  ===============  ===============
Figure                              Release 1.4      ECO
==================================  ===============  ===============
Insertion, clk_a, latest and mean   317.3, 303.3 ps  317.2, 303.3 ps
Insertion, clk_b, latest and mean   317.6, 303.6 ps  317.5, 303.6 ps
Insertion match                     0.3 ps           0.3 ps
Insertion, clk_tx                   278.7 ps         278.7 ps
Skew, worst (scan shift, clk_scan)  75.7 ps          75.7 ps
Hold cells                          1,877            1,877
Power, rate A workload, SS          140.74 mW        140.74 mW
Static IR drop, worst rail          2.54%            2.54%
Cell area without macros            8,498.5 um2      8,499.6 um2
Placed cells                        56,547           56,558
SLVT                                13.9%            13.9% (7,849 of 56,558)
Scan chains                         16, at most 694  16, at most 694
==================================  ===============  ===============

The switch check timed out on two SS runs when it first ran beside sign-off
and other runs on a load of about 30, and again on two SS runs beside CI and
the sweeps of section 5. Run a third time on the same build with nine
simulations at a time, it passed at both grades: shortest pulse 470.331 ps
at the base grade and 444.187 ps at the speed grade, distortion up to
0.257 ps at each (budgets 0.5 and 0.35 ps), with 1,918 and 2,069
timing-check violations, all on the listed synchronizer stages. The other
five own checks passed in the first run.

5 Tests
=======

The testbench changes are in ``eco/bench.patch``, so the twelve runs stay
twelve (DR-39). Every run now starts with the three reset pins at 1 and
drives them to 0 at 1 ps. Without that edge the simulator never applied the
asynchronous assertion to a reset synchronizer that started released, and
sign-off's mutant check failed its own run without a mutant
(``test=reset_phases`` seed 7 on the RTL as its synthesis reads it: ``ATAP 0
reads 1419 after the power-up rst_cfg_n``). The ``registers`` run, from seed
157 of the simulator's random start, checks ATAP at power-up three ways, and
the ``resets`` run checks the slip rule (specification, section 15.1).

Each check was seen to fail on release 1.4's RTL with the patched testbench
(sign-off's design and bench checks on a scratch description that names the
release 1.4 RTL) and to pass on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - Release 1.4's RTL
     - First failing lines on release 1.4
   * - ``registers``
     - BENCH FAIL, 100 errors
     - "ERROR 15145.000 ns: channel 0: ATAP 0 reads 1918 after the core
       reset, before the first configuration, expected 0"
   * - ``registers``, all-zeros start
     - BENCH FAIL, 48 errors, from the held request alone
     - "ERROR 40310.000 ns: channel 0: ATAP 1 reads -346 after rst_cfg_n
       with a copy request held by the stopped core clock, expected 0"
   * - ``resets``
     - BENCH FAIL, 23 errors
     - "ERROR 7117.234 ns: samples at edge 5601 out of the common
       decimation phase", then "valid samples at edge 5633 after rst_cfg_n
       alone, out of the decimation phase that 3 slips set before it" and
       "decimation phase 1 after a core reset with slips written while
       STATUS[2] read 1, 0 without"

On the patched RTL all twelve runs pass, in 6.3 s of sign-off's simulation
time (``rtl_simulation_s``). Mutants of the new lines, each built and run
through the twelve runs, are listed below.

=================================================  ============================================
Mutant                                             Result
=================================================  ============================================
``take_copy``: ``take`` dropped or inverted        killed by ``registers``, ``lms``, ``resets``
``take_copy = take``                               killed by the held request in ``registers``
``take_copy = take && core_in_reset``              killed by seven runs
copy_valid taken on ``take``                       killed by the held request in ``registers``
``taps_loaded``: ``configured`` dropped            killed by the read after the core reset
``taps_loaded``: ``!load_pending`` or              killed by the edge-by-edge first copy
``!tap_load`` dropped
``taps_loaded``: any term inverted                 killed by eight runs each
slip toggle: clear on STATUS[2] dropped            killed by ``resets``, slips while STATUS[2] is 1
slip toggle: reset to 0 on ``rst_cfg_n`` kept      killed by ``resets``, three slips
slip toggle: ``!reset`` dropped from the write     killed by ``resets``, a slip held over the end
                                                   of ``rst_cfg_n``
adapted_taps taken on ``take``                     survives; it differs only for a request
                                                   raised before a core reset, and the taps it
                                                   loads stay hidden while copy_valid is 0 or
                                                   are a copy of the running core's taps
acknowledge on ``take_copy``                       survives; such a request is cleared by the
                                                   core's own reset, so its acknowledge is
                                                   never waited for
=================================================  ============================================

Sign-off's own mutant draw on the ECO configuration gave 30/30 of all
mutants and 19/20 of the control mutants, the same 52 mutants and verdicts
as release 1.4's draw, with the same survivor (101, argued in run record
"Surviving mutants and short rst_cfg_n pulses").

The project's four-state check reads the RTL, where an unknown slip toggle
only drops the slips. A four-state bench of the netlists written for the
review and kept outside the repository (every flop unknown, the resets at
their minimum lengths, traffic and two slips) was therefore run once on the
ECO's synthesized netlist, which passed with
18,535 samples of every output and none unknown, and on its final netlist,
whose functional outputs are never unknown either (876, 896, 896 and 896
valid samples). There, and on release 1.4's final netlist alike, the only
unknowns are on scan_out, 17,475 samples, because the flops at the chains'
ends have no reset. With the toggle left without reset, the synthesized
netlist had kept smp_valid unknown from 168.2 ns (DR-44).

Sign-off's netlist simulation from random starts was repeated from the
``.cmd`` file beside its log of seed 1, with only the last
``+verilator+seed+N`` changed, on the ECO's synthesized and final netlists
(the bench builds of R33's gatesim check). A run passed only with its
``BENCH PASS`` line. The seed that takes effect was confirmed by logs that
change with the last seed alone and by seeds 1 to 3, which equal sign-off's
own logs line for line.

===========  ===============  =========  ======  ======  ==================================
Netlist      Test             Seeds      Passed  Failed  Release 1.4 (earlier testbench)
===========  ===============  =========  ======  ======  ==================================
final        ``registers``    1 to 200   200     0       35 failed, on an earlier final
                                                         netlist of the grade
synthesized  ``registers``    1 to 200   200     0       27 failed
final        ``resets``       1 to 774   774     0       not run
synthesized  ``resets``       1 to 400   400     0       not run
===========  ===============  =========  ======  ======  ==================================

The release 1.4 counts were taken with the testbench of release 1.4 (design
review DR-37). The ECO's testbench was not run on release 1.4's netlists.
On its RTL the held-request check fails from every start, the all-zeros
start included, so the netlists were expected to fail too. These runs are a
sample of start states, not a proof.

6 Not run or open
=================

- The release build, one ``make signoff`` from a clean checkout on an empty
  build folder with nothing else on the machine, was not run. The figures above come from the working build, in
  which release 1.4's database was rebuilt by earlier runs of the same
  scripts (its final DEF equals release 1.4's release build byte for byte)
  and the ECO stages, views and checks ran as ``make`` targets one by one.
- The project's four-state check still reads the RTL alone. The netlist runs
  above used a bench kept outside the repository.
- The held-wire route session does not see end-of-line spacing against held
  wiring. The finish stage's full rule check catches it, but the stage then
  fails and the patch must be changed by hand, as for the OR2 trial.
- The base configuration ``signoff/zurna_dbe.toml`` still names release
  1.4's files and testbench. It was not run on this build.
