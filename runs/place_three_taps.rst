..
   ------------------------------------------------------------------
   place_three_taps.rst   Placement, clock tree and IR trials, 3 taps
   ------------------------------------------------------------------

=====================================
Placement with three taps per phase
=====================================

1 Run
=====

The committed design at ``ERR_TAPS`` = 3 was taken from a clean clone through
``make synth layout-ci equivalence-placed cts-trial ir-trial`` (synthesis at 4
threads, layout at 8). Synthesis took 10 s, the layout stages 16 s, the early
sign-off 2 minutes and the equivalence proof 25 s. Every figure below comes
from ``build/synth/reports/summary.txt`` and ``build/layout/reports/`` of that
run, with the rate-A constraints at SS, ideal clocks at placement, scan flops
and stitched chains, the channel clock gates, 5% derates and the uncertainty
in.

2 Results
=========

The main figures are listed below.

=====================================  ==========================================
Item                                   Result
=====================================  ==========================================
Synthesized cells                      49,843 (SLVT 5.7%), 7,236 um2 of cells
Die and core                           231.12 x 115.56 um, core 222.48 x 111.24 um
Utilization                            52.44% at the floorplan, 56% after placement
Setup, rate A at SS, placed            WNS -4.05 ps, TNS -4.05 ps (target about -47 ps)
Other clocks                           clk_b +988, clk_tx +366, clk_cfg +1262 ps
Hold, ideal clocks                     -7.6 ps at transmit inputs (repaired after the tree)
Global route estimate                  0 overflow; one spot at 118%, 0.5% of the die over 100%
Scan chains                            16: 12 of 459 to 460 flops, 2 of 257, 2,076, 1,849
Equivalence, placed netlist            equivalent, scan_en held at 0
Early sign-off on the placed DEF       placement, sdc, constrained, exceptions pass
=====================================  ==========================================

The worst path is the first stage of the error filter, from a product
register through the partial products of the 12 by 11 bit multiply and two
carry-save levels to the stage register::

    Startpoint: u_ch0.u_estimator.u_weighting.products[4]$_DFF_P_
    Endpoint:   u_ch0.u_estimator.u_error_filter.g_phase[..].lower_carry$_DFF_P_
    slack (VIOLATED)  -4.05

The tightest spot of the global route estimate, at (120.8, 68.4) um, lies at
the east face of channel 2's stack A, where the two delay lines' M4 pins meet
the estimator's logic.

3 Clock tree trial
==================

The trial built the core tree at SS, with clock wires estimated as M5: an
SLVT BUFx12f trunk from the mux through a repeater to the die centre, one
branch for each pair of columns, the channel gates (ICGx4) at the column
centres and a balanced tree below each. Macro clock pins hang on copies of
the nearest leaf buffer. The figures are latest arrivals with late derates.

===================================  =============  =============  =========
Figure                               Rate A         Rate B         Limit
===================================  =============  =============  =========
Core insertion, latest flop          363.0 ps       365.7 ps       350 ps
Core mean, B against A               2.7 ps                        25 ps
Core skew                            43.7 ps        43.7 ps        80 ps
Trunk at the channel gates           219.8 ps
Macro clock pins, latest             378.7 ps
clk_tx insertion, latest             200.7 ps                      350 ps
clk_cfg insertion, latest            179.1 ps
===================================  =============  =============  =========

The trunk reaches the channel gates at 220 ps against the 165 ps that the
specification's stage budget gives up to the gate input, so the core tree is
13 to 16 ps over its limit. The structure (trunk to the centre, gates at the
column centres) holds: the rate match and the skew are well inside their
limits. The first full pass must shorten the trunk: a larger first stage
from the mux, the trunk on M7, and the mux and root buffer moved towards the
middle of the west band's height are the candidates. The miss is listed in
``signoff/pending``.

4 IR-drop trial
===============

The grid was checked on this floorplan at SS (0.63 V), fed over its top
supply pins, with the macros' Liberty power plus the specification's 2.5 mW
per 64x64 and 1.0 mW per 256x64 (116.2 mW for the 16 macros, 144.9 mW for the
block) and an activity of 0.2 on data nets. The worst drop is 13.0 mV (2.07%)
on VDD and 13.2 mV (2.09%) on VSS, against 3%. The activity is a flat
estimate, not the testbench workload, and the macro views are typical-only,
so the drop is an estimate.

5 Not run
=========

Clock tree synthesis in the flow, routing, extraction and the sign-off timing
of all three modes were not run. Hold is judged only after the tree.
