===========================
Zurna-DBE design review
===========================

1 Design under review
=====================

The design under review is the Zurna-DBE plan: the four-channel
jitter-corrected decimating receive back end with its transmit bus, the clock
mux and channel gates, the resets, the register port and its transfers to the
core, the floorplan, and the clock and power plans. It was checked against the
requirements alone by working concrete cases through it step by step,
recomputing its area, pin, timing, clock and power budgets across boundaries
and corners, and keeping only faults that could be shown with a failing case.
Findings DR-01 to DR-11 come from the first reading and DR-12 to DR-16 from a
second one. DR-17 and DR-18 were found by reading and simulating the design
as built. DR-19 to DR-26 come from a reading of the release 1.2 change
(scan chains of at most 700 flops, the scan clock feeds balanced across
corners, scan capture timing, the tester's timing and the recovery of hold
buffers) against the requirements and the specification alone, before the
change's first layout. DR-27 to DR-30 come from a reading of the release 1.4
plan, the rate A speed grade at 1.125 GHz, by a reader with no part in it,
against the requirements and the figures of release 1.3. DR-31 to DR-35
come from a second reading of the grade by another reader with no part in
the plan or the specification, against the requirements, section 17 of the
specification and its other passages on ``rate_a_fast``, the integration
notes, and the grade's constraints and sign-off entries. DR-36 and DR-37
were found on the speed grade's first layout, by the project's skew check and
by sign-off's netlist simulation from a random start. DR-38 to DR-42 come
from a reading of the release 1.5 plan, the functional ECO that closes DR-37,
by a reader with no part in it, against the requirements, the released RTL of
the tap copy and the specification's crossing and reset sections. DR-43 was
found while the table of crossings at power-up (specification, section 8.4)
was derived from the RTL. DR-44 to DR-47 come from a reading of the patched
RTL, the ECO's layout scripts and sign-off configuration, and the new
sections of the specification, by another reader with no part in the plan.
DR-48 to DR-51 were found on that ECO before its release, two by
simulations from random power-up states and channel restarts and two by
reading its constraints and its four-state check. DR-52 was found on release
1.5 by simulations from random power-up states.
The first of the release 1.4 readings also worked the cases below and found
no fault in them:

- the output path, 392.2 ps from the clk_a edge, about 369 ps after the
  late derate and the port registers' spread;
- the input path, 486.2 ps;
- the port-register window, 44.4 ps against a spread of 18.1 ps;
- the static drop at the fast clock, about 17.8 mV against 18.9 mV;
- the crossing bounds, which are one period of the destination clock and
  so follow the period;
- insertion and skew, which the grade takes from the same tree as rate_a.

Every fix is now part of the Zurna-DBE specification.

2 Findings
==========

The findings are listed below with their severity, the fix, and the test or
run that covers each, with its result. Results that name no record come from
the run record "Release 1.1 sign-off", which ran the testbench through
sign-off and the project's own checks on the routed layout of the release
1.1 commit. The covers of DR-27 on name the runs on the release 1.4 layout
that close them, or mark the finding open where no run can.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - In rate A half a clk_a period is 470.588 ps, only 0.59 ps above the
       minimum pulse at the mux output. The planned AND-OR cell falls 3 to 5 ps
       slower than it rises at SS, so the low phase shrinks to about 467.7 ps
       in every cycle, with or without a switch.
     - high
     - The branches are combined NAND into NAND from four NAND3 cells with
       fixed names, so every edge passes one rise and one fall. Each clock pin
       drives only its branch gate and one buffer for its flops, and
       ``u_nand_out`` drives only a small buffer beside it, ahead of the tree
       root. The clock branch gates are weak LVT NAND3xp33 cells, and
       ``u_nand_out`` and the buffer are SLVT, chosen so that the rise and fall
       differences of the stages cancel from the clk_a pin to the buffer
       output. The distortion budget is 0.5 ps at SS, TT and FF.
     - 200-switch netlist simulation of the final layout, with delays at SS,
       TT and FF, minimum and maximum, at 1 fs resolution, measuring both
       phases at the buffer output: passes in all six runs, shortest pulse
       470.361 ps and clk_a distortion up to 0.227 ps at TT (run record
       "Switch test on the final layout"). Rate A edges alone in the timer
       up to 0.187 ps on an earlier layout (run record "Clock mux duty cycle
       at the tree root")
   * - DR-02
     - The output RAM has no write mask, so a word is written only with its
       fourth sample, 6 cycles after the first, and read data return 2 cycles
       later. Delays of 1 to 3 samples need a sample back after 3, 5 or 7
       cycles, and a design with only a zero-delay bypass returns a word 256
       words old instead.
     - high
     - Output delays of 1 to 4 samples come from a register chain, and the RAM
       serves 5 to 1,023.
     - bench runs test=delays and test=odelay_events, the second with output
       delays of 1 to 4, 5 to 8, a RAM value and 1,023 across every event that
       breaks the two-cycle cadence: pass
   * - DR-03
     - A round trip between clk_cfg and the core takes about 36 ns, or 19
       output samples. Refreshing every register into the core reloads the taps
       before they can move more than 19 LSB, and refreshing on writes alone
       still reloads them on any unrelated write.
     - high
     - The core owns the working taps. They are loaded from the programmed taps
       only when the first configuration after rst_core_n arrives and on the
       per-channel load command.
     - bench run test=lms: passes
   * - DR-04
     - Clearing en_a asynchronously 150 ps after a clk_a rise leaves a high
       pulse of about 200 ps at the mux output. On release, the core reset
       synchronizer, clocked by the stopped mux output, never lets go.
     - high
     - The mux flops have no asynchronous reset. rst_cfg_n clears each enable
       through D at its own falling edge, the clock returns by a normal
       handover to rate A, and rst_core_n leaves the mux alone.
     - bench runs test=resets, test=reset_phases and test=reset_release, the
       last with the first transfer after each reset pin at the exact edge:
       pass. 200-switch netlist simulation of the final layout, with
       rst_cfg_n and rst_core_n asserted during 80 switches at delays
       stepped through the handover and every timing-check violation off
       the listed synchronizer stages failing the run: passes at SS, TT and
       FF (run record "Switch test on the final layout")
   * - DR-05
     - In scan shift a core reset synchronizer left on clk_a drives every core
       flop, now on clk_scan, with 117.6 ps between the nearest edges, and
       fails setup at every core endpoint. The rate register, on clk_scan in
       shift, reaches the clk_a select synchronizer with no bound, and scan
       flops on the raw clk_a would not shift.
     - high
     - test_mode holds every reset synchronizer output inactive, every clock
       mux flop is non-scan, and the crossings of scan shift are listed with
       their bounds.
     - sign-off timing and crossing checks on the final layout, scan_shift
       included: pass, worst setup +32.7 ps and hold +8.7 ps over every mode
       and corner (run record "Release sign-off"). Scan shift simulation
       through every chain: passes on the same layout, every bit of the 16
       chains back after exactly the chain length (same record)
   * - DR-06
     - The mux (42 ps), a separate test mux (54 ps) and a channel gate (52 ps)
       cost about 148 ps at SS, and the far east flops lie about 274 um from a
       west root, about 90 ps even with ideal repeaters on M7. With the kit's
       figure of about 300 ps for a tree of this size the insertion comes to
       about 410 ps, over the 350 ps limit.
     - high
     - The test mux is folded into the clock mux, the clock cells are LVT or
       SLVT, a buffered trunk runs to the die centre, and every stage has a
       budget (Zurna-DBE specification, section 13.2).
     - clock tree trial: 363.0 ps (rate A) and 365.7 ps (rate B), over the
       limit (run record "Placement with three taps per phase"), which moved
       the trunk to the gate row (run record "Core clock trunk on the gate
       row"). Insertion check on the final layout: passes, 317.7 ps (rate
       A) and 317.9 ps (rate B) at the latest register, rate match 0.3 ps,
       clk_tx 222.7 ps (run record "Insertion and rate match on the final
       layout")
   * - DR-07
     - The products reach the residual 10 pipeline cycles after the weighting
       stage plus the decimators' group delay, about 16 cycles, where the plan
       assumed the decimators' 7. With independent jitter codes the residual's
       sign is then unrelated to the stored product, and the taps random-walk.
     - medium
     - The product delay is the PDELAY register, with a default of 16 derived
       from the group delay (Zurna-DBE specification, section 3.3).
     - bench run test=lms: passes. Reference model: converges at PDELAY 16,
       the best product delay (run record "Reference model: LMS convergence
       and PDELAY")
   * - DR-08
     - With clk_b stopped, rate B is requested at 0 ns, clk_b starts at 19.400
       ns and rate A is requested again at 20.0 ns. en_b rises at 21.400 ns and
       en_a at 21.694 ns, so both branches are on and the output shows a 373 ps
       low pulse.
     - medium
     - Closed token handover: only the branch that holds the token can set its
       enable, and a reversed request passes the token back.
     - bench runs test=rate_switch and test=odelay_events: pass. 200-switch
       netlist simulation, with
       40 reversals and 40 stops and restarts of the target clock: passes at
       SS, TT and FF on the final layout, and both enables were never on
       together outside the short rst_cfg_n pulses of DR-18 (run record
       "Switch test on the final layout")
   * - DR-09
     - Sign-off adds the stated macro power to the Liberty power, giving 8.2 mW
       per 64x64 and 3.9 mW per 256x64, 114 mW in all where the plan counted 34
       mW. The limit applies at SS, where 3% of the supply is 18.9 mV.
     - medium
     - The grid over the macros is sized for 114 mW at 0.63 V, and the power
       corner is SS.
     - IR-drop trial on the first floorplan: 13.0 mV (2.07%) on VDD and
       13.2 mV (2.09%) on VSS against 3% (run record "Placement with three
       taps per phase"). Sign-off IR check on the final layout, fed where
       the chip's M8 straps land on the M7 pins: passes, 14.7 mV (2.33%) on
       VDD and 16.0 mV (2.54%) on VSS (run record "Release sign-off")
   * - DR-10
     - clk_scan reaches three trees through three test muxes, about 190 ps to
       the configuration flops and at least 320 ps to the core. The spread of
       about 130 ps exceeds the 80 ps skew limit in scan shift.
     - medium
     - The transmit and configuration trees are balanced to the core's
       insertion, with matched clk_scan feeds.
     - skew check on the final layout, every register measured in every
       mode: passes, 64.9 ps against 80 ps in every mode. In scan shift the
       9,989 clk_scan registers of all three trees, the gated flops
       included, lie within 64.9 ps (run record "Release sign-off")
   * - DR-11
     - (7,000 + 5,618) / 0.52 gives 24,265 um2, a core of 220.3 by 110.2 um,
       while the planned 224 by 112 um is at 50.3%. Equal core margins around a
       2:1 core give a 1.97:1 die.
     - medium
     - The die is 2:1, sized from the synthesized area at 52%, with east and
       west margins twice the north and south ones.
     - floorplan check, also run in CI: passes on the final layout, 52.44%
       utilization at the floorplan of the frozen core of 222.48 x 111.24 um,
       die 231.12 x 115.56 um, east and west margins 4.32 um against 2.16 um
       north and south (run record "Release sign-off")
   * - DR-12
     - After power-up, or after a reset of only the core or only the register
       side, the core's configuration copy no longer matches the registers, and
       a channel can run on stale delays and taps.
     - high
     - After either reset ends, the register side waits for each channel's
       acknowledge to be low and resends that channel's whole configuration.
       The core holds the channel in reset until it arrives.
     - bench run test=resets, with a joint release of rst_core_n and
       rst_cfg_n after which every copy marked current must hold the first
       configuration's taps: passes
   * - DR-13
     - A second configuration write that arrives during a handshake either
       disappears or changes the data that the core is still copying.
     - medium
     - Each channel has a held snapshot and a pending flag, and load commands
       are kept pending in the same way, so the core copy ends equal to the
       last writes.
     - bench run test=registers: passes
   * - DR-14
     - A synchronous reset cannot reach a channel whose clock gate is closed,
       so a disabled channel keeps its old state through rst_core_n.
     - high
     - Every channel gate is forced open during core reset, and the channel
       reset is held for enough gated edges.
     - bench runs test=gating and test=odelay_events: pass, with a core reset
       while a channel is disabled, working taps held by closed gates, and
       channels disabled and enabled again under output delays
   * - DR-15
     - An enable that is cleared through D at its own falling edge cannot be
       cleared while its clock is stopped, so a reset or a switch away from a
       stopped clock can leave its branch on.
     - medium
     - Both clk_a and clk_b must run during rst_cfg_n, whose minimum length is
       counted in edges of each, and the old clock must run until STATUS shows
       the switch complete.
     - bench runs test=resets and test=rate_switch: pass
   * - DR-16
     - The plan leaves open which of the two cycles carries an output, so
       channels of one chip, or chips of one system, can present their samples
       a cycle apart.
     - medium
     - One global decimation phase on the ungated core clock sets the output
       cycles, every channel starts on it, and the slip bit of COMMAND moves it
       by one cycle for multichip alignment.
     - bench runs test=gating and test=odelay_events: pass, with three slips
       in the first and 26 in the second, each moving every channel by
       exactly one cycle
   * - DR-17
     - While the core clock is stopped, during a rate switch or while
       rst_cfg_n holds the mux, the east output register keeps its last
       value. If smp_valid was high, a neighbour that captures on clk_a or
       clk_b takes the same sample in every cycle of the stop (2,600 to
       3,900 double captures a seed in a top-level run).
     - medium
     - A branch that must stop raises a drain flag and keeps its enable for
       five more falling edges. The flags, each through its own synchronizer
       on the core clock, clear smp_valid at the output register before the
       clock stops.
     - bench runs test=rate_switch, test=resets, test=reset_phases and
       test=odelay_events, which check that smp_valid is low while the core
       clock is stopped: pass
   * - DR-18
     - A pulse of rst_cfg_n of a few ns, far below the specification's 50 ns,
       can let branch A take the token while branch B is still draining, so
       that both enables are on together. In the netlist simulation pulses of
       3.5 to 7.5 ns did so with rate B in use, for up to 4.1 ns.
     - low
     - None in the design. The specification gives the minimum length of
       rst_cfg_n, what a shorter pulse does and how a reset of the minimum
       length clears it (Zurna-DBE specification, section 8.3). Holding
       branch A's token reset for about 16 of its edges would cover shorter
       pulses if a system needs them.
     - 200-switch netlist simulation of the final layout, with 56 rst_cfg_n
       pulses of 0.4 to 48 ns, each followed by a reset of the minimum
       length: passes at SS, TT and FF, with one enable on and normal
       handovers after every pulse in every run (run record "Switch test on
       the final layout")
   * - DR-19
     - The planned scan capture mode held scan_en at 0 and changed nothing
       else. The kit's scan flop has unconditional setup and hold arcs on D
       and SI that are never smaller than its conditional ones, so every D
       and SI slack of that mode equals scan shift's, and the path from
       scan_en to the 9,955 SE pins, which switches between shift and capture
       2.0 to 3.5 ns after an edge, was timed in no mode.
     - medium
     - ``scan_capture`` leaves scan_en to the tester with the scan input
       budget and keeps scan shift's case analysis on test_mode (Zurna-DBE
       specification, section 2.2).
     - sign-off of release 1.2 in four modes: scan_capture timed 30,827
       endpoints against scan shift's 20,872 on the R21a layout, and passed
       at SS and FF on the release layout (run record "Release 1.2
       sign-off")
   * - DR-20
     - The specification counted 9,951 scan enables held by case analysis,
       where the release 1.1 netlist has 9,955 scan flops, each with its SE
       pin on scan_en's buffer tree (408 nets).
     - low
     - The exception counts of section 16.2 are taken again from the release
       1.2 layout.
     - sign-off's exceptions check on release 1.2: pass, 53 exceptions,
       5,636 excepted endpoints
   * - DR-21
     - The macros' clock pins arrive first in the clk_scan group (down to
       about 301 ps at SS). A configuration tree set 10 ps after the ungated
       core flops at SS, with the core tree's late spread, would put its
       latest pin at up to 386 ps, 85 ps after the earliest macro pin.
     - medium
     - The configuration feed is set at most 10 ps after the ungated flops'
       mean at SS. Its own tree spreads by under 8 ps, so its latest pin
       stays within the group's spread.
     - skew check and sign-off's clocks check on release 1.2: pass, worst
       68.7 ps in scan shift
   * - DR-22
     - With the configuration tree later at SS, the reverse paths into it
       (584 adapted-tap copies and 8 handshake bits, real paths in scan
       test) lose about 30 ps of hold slack at SS, which the plan did not
       count.
     - medium
     - Counted: the hold cell sort of release 1.2 charges every chain to
       its binding scene and groups, these paths included. Feeding the
       configuration test mux from the core trunk, for common-path credit,
       was left for a later change.
     - hold cell sort of release 1.2: 8 cells on these paths (run record
       "Hold cells, scan chains and scan capture")
   * - DR-23
     - The tester budgets were derived at the clk_scan pin, but every port
       budget counts from the mean clock arrival at the port registers,
       which lies up to 0.36 ns after the pin edge at SS. An input may then
       change 2.14 ns after the registers' edge, not 2.5 ns.
     - low
     - The constraints count up to 0.5 ns of clk_scan insertion: inputs
       2.0 to 3.5 ns, outputs 2.5 to 4.0 ns (Zurna-DBE interface, section
       7).
     - sign-off's sdc check on release 1.2: pass, 42 of 42
   * - DR-24
     - The plan put tx_in_data's missing common-path credit at 21 ps at FF
       from the scan-mode arrival of the transmit tree. In rate A its latest
       register is at about 141 ps at FF, so the derates cost about 14 ps.
     - low
     - The figure is corrected in the hold section of the specification.
     - rate_a FF hold on the tx_in_data paths, release 1.2: +2.7 ps with
       325 cells, 1.3 a port
   * - DR-25
     - Hold buffers removed one by one, each judged alone, can together
       take a path below 0 (an HB4 and an HB1 in series on a path with 41 ps
       of slack), and the driver that takes a removed buffer's loads slows
       its other paths by up to 27 ps at SS.
     - low
     - The recovery decides one buffer at a time on the timing left by the
       removals before it, keeps every buffer whose driver has under 30 ps
       of setup slack, and is followed by a hold repair, routing, extraction
       and sign-off.
     - route stage reports and sign-off of release 1.2: the recovery took
       1,291 buffers out and sign-off's setup is +24.7 ps
   * - DR-26
     - A chain cannot start and end near the south edge where its pins lie
       when its whole group sits in the north band (transmit stage 1, the
       northmost configuration chain).
     - low
     - Each chain is ordered in a serpentine of strips, so that it leaves
       and returns at its southmost leaf cluster. The scan ports' nets are
       as long as the group's distance from the south edge, at 10 ns.
     - floorplan and scan check in CI, scan shift check on release 1.2:
       16 chains pass
   * - DR-27
     - Release 1.2's hold-cell recovery held power and cell area at release
       1.0's 140.8 mW and 8,687.6 um2, and the README still lists that rule.
       A layout at 142.0 mW and 8,750 um2 meets the grade's bound of 5% and
       breaks that rule.
     - low
     - The rule belonged to that recovery. The grade states its own bound,
       147.2 mW and 8,923.5 um2 at the base grade, which replaces it in the
       specification (section 17.6) and the README.
     - sign-off's power and cell area figures of the release run against
       the bound: 140.7 mW and 8,498.5 um2 (run record "Release 1.4 sign-off")
   * - DR-28
     - Spare cells of 1% are about 560 cells with tied inputs and open
       outputs, none serving the function. Spare scan flops outside the
       chains need an exception that the scan section of the specification
       does not allow.
     - low
     - No spare cells. A later change is an ECO that places new cells in the
       free sites (Zurna-DBE specification, section 17.5).
     - floorplan and scan check in CI, and the scan shift check on the
       release 1.4 layout: 16 chains pass, no spare cell placed (run record "Release 1.4 sign-off")
   * - DR-29
     - Channel c's chains hold 689 flops each against a limit of 700 on
       fixed pins. A retiming cut that holds two products instead of their
       sum in each of four phases adds about 88 flops a channel and gives
       chains of 733 flops.
     - high
     - An RTL change adds at most 22 flops to a channel, so the chains stay
       within 700 (Zurna-DBE specification, section 17.5).
     - scan check's chain lengths on the release 1.4 layout: 694 flops at
       most, the RTL unchanged (run record "Release 1.4 sign-off")
   * - DR-30
     - At 1.125 GHz the half period is 444.444 ps, so a limit of 444 ps
       leaves 0.444 ps. If the block takes all of it, a clk_a phase 0.2 ps
       short, which the base grade accepts, gives 444.444 - 0.2 - 0.283 =
       443.961 ps and fails.
     - high
     - The block's distortion budget is 0.35 ps at the grade, and the
       integration notes give the clk_a pin's shortest phase, 444.35 ps
       (Zurna-DBE specification, section 17.4).
     - 200-switch netlist simulation at 1.125 GHz at SS, TT and FF, with the
       distortion against 0.35 ps: shortest pulse 444.187 ps, distortion up
       to 0.257 ps (run record "Release 1.4 sign-off")
   * - DR-31
     - The base grade's phase at the clk_a pin counted on one measured
       distortion, though the same silicon serves both grades and the
       distortion moved from 0.227 ps on release 1.1 to 0.283 ps on
       release 1.3. If release 1.4 measures 0.34 ps, the speed grade
       passes (444.104 ps), but a chip that gives the base grade the
       470.283 ps that the integration notes asked for gets
       470.283 - 0.34 = 469.943 ps at the mux output, under 470 ps.
     - high
     - Each grade's shortest clk_a phase at the pin is its limit plus its
       distortion budget: 470.5 ps at the base grade, 0.088 ps under the
       half period, and 444.35 ps at the speed grade. Neither rests on a
       measured figure (Zurna-DBE specification, section 17.4).
     - 200-switch netlist simulation at 1.0625 GHz with the distortion
       against 0.5 ps, and at 1.125 GHz against 0.35 ps, at SS, TT and FF:
       shortest pulses 470.331 ps and 444.187 ps, distortion up to 0.257 ps
       at both grades (run record "Release 1.4 sign-off")
   * - DR-32
     - The grade's clocks and budgets stand in the sign-off configuration
       and the constraints, not in the specification's locked limits. A
       change that set clk_a to 0.941176 ns in the grade's entry of the
       configuration and to 941.176 ps in the grade's row of
       ``clocks.tcl`` would pass the lock comparison and the sdc check and
       time the grade at the base clock.
     - low
     - The grade's figures are stated once, in the tables of the
       specification's sections 17.1 and 17.2, and the configuration's
       entries and the grade's row must equal them. The locked limits name
       the base modes only, so both are read and compared at each release.
     - open. No check makes the comparison, and the specification lists
       it as a reading at each release
   * - DR-33
     - The grade's power and drop were "the smallest estimate" of the
       project's own, which reads as the most optimistic one. With a base
       drop of 17.9 mV, scaling every dynamic power by 941.176 / 888.889 =
       1.0588 gives 18.93 mV and fails 18.9 mV, while holding the macros'
       114 mW fixed gives about 18.1 mV and passes.
     - low
     - The grade's power and drop are an upper bound. Every power but
       leakage, the macros' included, is scaled by the clock ratio, and the
       drop by the power (``scripts/grade_power.py``, Zurna-DBE
       specification, section 17.6).
     - ``make grade-power`` and ``make grade-power-bad`` on the sign-off
       report of release 1.4: a bound of 148.8 mW and 16.9 mV (2.68%), and
       the bad report fails (run record "Release 1.4 sign-off")
   * - DR-34
     - The specification gave about 48% of the core as free for a later
       ECO, which is the 52% utilization at the floorplan. Sign-off of
       release 1.3 reports a utilization of 57.5%, macros included, so
       about 42.5% is free, and about 41% at the cell area bound of
       8,923.5 um2.
     - low
     - About 42% of the core is given as free, from sign-off's utilization
       (run record "Release 1.3 sign-off"), and about 41% at the bound
       (Zurna-DBE specification, section 17.5).
     - sign-off's placement figures on the release 1.4 layout: a
       utilization of 57.5%, so about 42.5% free (run record "Release 1.4 sign-off")
   * - DR-35
     - The clk_a phase limits stood only in prose. The timing models give
       clk_a a minimum pulse width of about 84 to 130 ps at SS, so a chip
       tree with 0.3 ps of rise and fall imbalance that gives 444.14 ps at
       the pin passes the chip's pulse-width check by about 340 ps, while
       the mux output pulse is 443.79 ps. The integration notes also called
       470 ps the shortest pulse that the block's registers accept, and the
       specification's section 8.3 the core clock's minimum, where the
       models give about 100 ps.
     - low
     - The integration notes state that the models carry the cells'
       minimum pulse width and not the pin phases, which the chip must meet
       by its own check (Zurna-DBE integration notes, sections 2.1 and
       8.2). 470 ps and 444 ps are each grade's limit on the pulse at the
       mux output (Zurna-DBE specification, section 8.3).
     - open for the models, which carry no pin-phase limit
   * - DR-36
     - The layout flow judged clk_scan skew over flops alone and with every
       corner loaded, and balanced the configuration tree's feed on tree
       means. The project's skew check counts the SRAM clock pins too and
       times one corner alone. On the speed grade's first layout the flow
       read 41.1 ps, while the check read 80.8 ps in scan shift: the
       configuration tree's latest flop at 392.6 ps against the output
       delay SRAM of channel 3 at 311.8 ps.
     - medium
     - The hold ECO stage times clk_scan at every register and macro clock
       pin with one corner loaded (``flow/skew_single.tcl``) and gives the
       far-end buffers of a test mux's delay chain their SLVT twin until
       the tree ends within 76 ps of the earliest pin outside it. Removing
       a buffer instead moved the configuration tree 9 ps early at FF and
       asked for 446 hold cells in scan capture. The flow's own skew figure
       (``report_clock_trees``) still leaves out the macros.
     - skew check on the release 1.4 layout: 75.7 ps in scan shift and
       scan capture (run records "Scan clock skew on the speed grade
       layout" and "Release 1.4 sign-off")
   * - DR-37
     - At power-up the channel control's readback_request has only a
       synchronous reset and the clock mux starts with both enables off,
       so the request can hold 1 until the first core edge, which comes
       2.5 to 3.5 clk_a periods after rst_cfg_n rises. The tap receiver's
       synchronizer can see the stale request first. Its first clk_cfg edge
       after the reset then takes a copy of the unreset readback_taps and
       sets copy_valid, and ATAP reads nonzero, against section 15.1 of the
       specification and section 3.2 of the interface document. In
       sign-off's netlist simulation from a random start (``test=registers``)
       35 of seeds 1 to 200 failed on the final netlist of the speed
       grade's first layout after its hold ECO, 27 on the synthesized
       netlist and 18 on the RTL (through a path of the simulator only).
       One full run, seed 40 on that final netlist, ended in 12 errors, all
       in the power-up ATAP check. Seed 3 failed on the first layout's final
       netlist before its ECO.
     - high
     - Release 1.4 left it open, because its RTL could change only where a
       timing report of the speed grade showed the need. Release 1.5 takes
       no copy while STATUS[2] shows the core in reset, by one AND gate per
       channel on the take ahead of its buffer tree, with no new flop. A
       request seen then is still acknowledged. Arming the receiver once the
       request is seen low instead broke the reset of a copy in flight
       (``test=resets`` failed with 73 errors).
     - ``registers`` run of the ECO's testbench: the copy request held by
       the stopped core clock at the end of ``rst_cfg_n`` and the ATAP read
       that follows fail on release 1.4's RTL and pass on the patched RTL
       and in the ECO's sign-off (run record "Functional ECO of the
       power-up tap copy")
   * - DR-38
     - Once the core reset ends, ``capture`` copies ``tap_work`` at the next
       core edge. The LMS taps have no reset and take a value only at the
       channel's first tap load, some 10 ns later, so when the
       synchronized core reset falls the receiver takes power-up taps, and
       ATAP reads them until the next copy. The register-side guard of
       DR-37 alone does not stop this.
     - high
     - ``capture`` also waits until the channel is configured with no tap
       load pending or in progress (existing flops), one gate per channel.
     - ``registers`` run of the ECO's testbench, second power-up ATAP read
       (run record "Functional ECO of the power-up tap copy")
   * - DR-39
     - The testbench already has twelve runs, the most that sign-off takes,
       so a thirteenth run for the power-up case fails the ECO's design
       and bench checks at its first landing.
     - medium
     - The power-up check goes into the ``registers`` run.
     - sign-off's design and bench checks of the ECO configuration in CI
   * - DR-40
     - From an all-ones start both mux enables are on, the core clock runs
       from the first clk_a edge and clears the request, and release 1.4
       passes the check that should fail on it.
     - medium
     - The ``registers`` run starts from a simulator seed that is shown to
       fail on release 1.4's RTL.
     - the check failed on release 1.4's RTL and passed on the patched RTL
       (run record "Functional ECO of the power-up tap copy")
   * - DR-41
     - A detailed route of the whole block after the changed nets' wires
       are removed also moves neighbouring nets and clock trunks, whatever
       their wire type, and the frozen check's clock_tree item covers cells,
       places and sinks but not wires.
     - medium
     - The changed nets are routed in a session of their own in which every
       other wire is held as special wiring, and their wiring is spliced
       into the patched DEF. The frozen figures carry targets.
     - frozen check and its targets, insertion and skew of the ECO layout
       against release 1.4 (run record "Functional ECO of the power-up tap
       copy")
   * - DR-42
     - The receiver's take is the enable of 48 x ERR_TAPS copy flops per
       channel, built from a mux per bit and a buffer tree, so copying the
       changed registers' fan-in cones from a new synthesis replaces about
       150 cells per channel.
     - medium
     - A hand patch, one gate per guard and channel on an existing net ahead
       of its buffer tree, proved against the new synthesis and the patched
       RTL.
     - equivalence of the ECO's routed netlist with the synthesized patched
       RTL (sign-off) and with the patched RTL (the project's proof)
   * - DR-43
     - The slip command crosses as a toggle, and ``rst_cfg_n`` reset the
       toggle to 0. After one slip write, a ``rst_cfg_n`` alone changed the
       toggle, and the core took a second slip that nobody wrote (a slip at
       1819.5 ns, ``rst_cfg_n`` for 50 ns, a second slip at 2024.8 ns in a
       simulation of release 1.4's RTL). Chips with an odd number of slips
       end one core cycle off those with an even number.
     - medium
     - The toggle is not reset by ``rst_cfg_n``. It is cleared while STATUS[2]
       is 1 instead (DR-44), and a slip write counts only outside the
       register side's reset.
     - ``resets`` run of the ECO's testbench: three slips and then
       ``rst_cfg_n`` alone fail on release 1.4's RTL (23 errors) and pass on
       the patched RTL (run record "Functional ECO of the power-up tap
       copy")
   * - DR-44
     - With the toggle left without any reset, a four-state simulation of
       the synthesized netlist keeps it unknown for good, smp_valid is
       unknown from 168.2 ns and no channel gives a valid sample. The
       project's four-state check runs on the RTL, where the unknown toggle
       only drops the slips.
     - medium
     - The toggle is cleared while STATUS[2] shows the core in reset, which
       gives it a known value at power-up and flushes it into the core
       during the core reset.
     - ``resets`` run, slips written while STATUS[2] is 1; the project's
       four-state check on the ECO's synthesized and final netlists, no
       control output unknown, and ``make check-xstate-bad``, which fails
       the netlist check on this case (run record "One layout pass for four
       faults", DR-51)
   * - DR-45
     - The hand patch removes the slip toggle's hold inverter, and the
       frozen check's placement item fails on a removed start cell
       (``fail placement: 1 changes: _079761_ (removed)``).
     - high
     - The removed cell is listed under ``except`` in the ECO's frozen table
       with its reason. An OR2 that kept the inverter rerouted the reset net,
       which left three end-of-line spacing violations.
     - frozen check of the ECO layout
   * - DR-46
     - The ECO configuration set no target on the frozen check's figures,
       so a route that moves neighbouring or clock wiring passes every keep
       item and DR-41 has no cover.
     - medium
     - Targets on cells_added, cells_removed, cells_moved and
       nets_rerouted, set from the trial patch.
     - sign-off's goals check on the ECO layout
   * - DR-47
     - The crossing table of the new specification section 8.4 still gave
       the slip toggle a reset to 0 by ``rst_cfg_n``.
     - low
     - The row and section 7.5 give the toggle's rule.
     - the specification, sections 7.5 and 8.4
   * - DR-48
     - At power-up the core clock is stopped until the clock mux leaves its
       reset, and the output register clears smp_valid only at a core edge,
       so it keeps its power-up value. From random power-up states, one or
       more bits of smp_valid are 1 from power-up to the first core edge,
       about 100 ns in, while ``rst_core_n`` is low.
     - high
     - The core reset synchronizer's output, asserted without a clock, masks
       smp_valid. The path from the synchronizer to the ports is a false
       path with its proof (specification, section 16.2).
     - every run that asserts ``rst_core_n`` checks smp_valid every 250 ps
       from the fall of the pin to 30 ns after its release; on the RTL
       before the mend ``registers`` (seed 157) fails with "smp_valid 1010
       0.249 ns into rst_core_n" and ``reset_phases``, ``resets``,
       ``reset_release`` and ``odelay_events`` fail too; all pass after it
       (run record "One layout pass for four faults")
   * - DR-49
     - At a channel restart the first gated edge carries the channel reset
       while y_valid and products_valid still hold their values from before
       the disable, so the LMS updates once. Taps loaded while disabled, or
       held, move by one step before any sample after the start, and the
       first samples differ from the arithmetic of section 3 by 1 to 3 LSB.
     - high
     - No LMS update at an edge of the channel reset. In the layout the
       guard gates the core copy of ADAPT beside the channel control,
       because the channel reset reaches the columns too late for the
       update's cone at the speed grade.
     - ``gating`` run: 12 restarts after a load while disabled and adapting
       and 12 after ADAPT set while disabled, each enabled on constant
       codes, with ATAP read against the taps of the start; 180 errors on
       the RTL before the mend, none after (run record "One layout pass for
       four faults")
   * - DR-50
     - The argument of specification section 6.2 needs the cleared tap-copy
       request and configuration acknowledge to reach their clk_cfg
       synchronizers before the released core reset reaches STATUS[2]'s,
       but the constraints bounded each path at one clk_cfg period, 5 ns.
       With the request path at 1.9 ns and the reset path at 0.2 ns both
       bounds hold and the order reverses.
     - medium
     - Both handshake paths are bounded at 400 ps, and ``make
       eco-reset-order`` checks the lag in every functional mode at SS and
       FF against half the speed grade's core period.
     - ``make eco-reset-order``: at most 60.6 ps on the layout and 360.2 ps
       at the bound, against 444.4 ps; ``make eco-reset-order-bad`` fails
       with release 1.4's constraints (run record "One layout pass for four
       faults")
   * - DR-51
     - The four-state reset check compiled the RTL only, where an unknown
       if condition takes a branch and hides a register left without reset
       (DR-44).
     - medium
     - The check also runs on the synthesized and the final netlist with
       the kit's cell models (``make check-xstate-netlist``).
     - passes on the ECO's synthesized and final netlists; ``make
       check-xstate-bad`` fails it on a netlist with the slip toggle left
       without reset (run record "One layout pass for four faults")
   * - DR-52
     - The transmit valid registers are cleared only at a clk_tx edge, the
       edge at which the neighbour captures tx_out_valid. From random
       power-up states tx_out_valid is 1 at the first edge of ``rst_tx_n``
       on about half of them, with the unknown power-up data, and under
       traffic a word launched at the edge before the fall is still valid at
       the next edge, while the pin is low.
     - high
     - The transmit reset synchronizer's output, asserted without a clock,
       masks tx_out_valid, so it is 0 from the fall of ``rst_tx_n``. The path
       from the synchronizer to the port is a false path with its proof
       (specification, section 16.2).
     - every run samples tx_out_valid ahead of every clk_tx edge during
       ``rst_tx_n``; before the mend ``registers`` (seed 157) and
       ``reset_phases`` (seed 7) fail at the power-up edge and ``resets``,
       ``tx_bus`` and ``reset_release`` at resets under traffic, and all
       pass after it (run record "Transmit valid in reset")
