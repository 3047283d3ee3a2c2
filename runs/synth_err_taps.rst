..
   ------------------------------------------------------------------
   synth_err_taps.rst   First synthesis count and the ERR_TAPS choice
   ------------------------------------------------------------------

=====================================
First synthesis: cell count by taps
=====================================

1 Runs
======

The full RTL was synthesized at SS (0.63 V, 100 C) against the rate-A
constraints, with registers kept apart and LVT as the main flavour, once for
each allowed number of error-filter taps per phase. Each run is
``make synth SYNTH_PARAMETERS=ERR_TAPS=N SYNTH_DIR=build/synth_tN``, 4 threads,
about 10 s each. The figures below are from ``build/synth_tN/reports/summary.txt``.

========  ======  ==========  ============  =========  ===================
ERR_TAPS  Cells   Registers   Cells (um2)   SLVT (%)   WNS, ideal clock
========  ======  ==========  ============  =========  ===================
1         30,094  7,449       4,522         4.7        -63.5 ps
2         40,213  8,721       5,898         5.5        -55.9 ps
3         49,878  9,969       7,230         6.1        -143.1 ps
========  ======  ==========  ============  =========  ===================

2 Decision
==========

Three taps per phase come nearest the planned 50,000 cells, so ``ERR_TAPS`` is
3 in the RTL and in the reference vectors. Each tap per phase adds about 9,700
cells, about 2,400 a channel, nearly all in the error filter's multipliers and
the LMS.

The WNS column is the synthesis tool's own estimate with an ideal clock and no
placement, and it moves by tens of picoseconds between runs of nearly equal
RTL (an earlier run of the three-tap design gave -85.5 ps). The worst path is
in every case the first stage of the error filter (the 12 by 11 bit partial
products and their carry-save reduction), then the half-band's first adder.
Placement with repair is the figure that counts (see the placement records).

3 Not checked
=============

Scan flops are not in these netlists, and the macro views are the kit's
typical-only abstracts, so every figure here is an estimate.
