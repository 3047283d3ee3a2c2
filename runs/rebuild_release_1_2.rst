..
   ------------------------------------------------------------------
   rebuild_release_1_2.rst   Release 1.2 rebuilt from its commit
   ------------------------------------------------------------------

====================================
Release 1.2 rebuilt in one pass
====================================

1 Run
=====

Release 1.2 was signed off on a build that did not come from one clean
checkout in one pass (run record "Release 1.2 sign-off", section 1). Its
commit 1e362be was therefore cloned afresh, with an empty build folder, and
``make signoff`` ran once, with nothing taken from an earlier build. The run
was held to nine cores (``taskset -c 0-8``), with the thread counts fixed in
``tools/``: 8 for the layout, 4 for synthesis and the views. Other jobs ran
on the remaining cores beside it.

The run started at 03:47 and ended at 06:13 (2 h 26 min). The layout
stages took 56 minutes (routing 24, the hold ECO stage 10, the clock trees
10), the views 6, the sign-off command 61 and the equivalence proof and own
checks 23. The checkout sits beside the specification's locked limits, so
the lock and record checks ran as well.

.. code-block:: text

   SIGNOFF PASS zurna_dbe: 30 passed; not applicable: frozen, antenna, levels, faults
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   checks: 6 passed, 0 failed

2 Comparison with release 1.2
=============================

The rebuilt figures were compared with release 1.2's by
``scripts/compare_release.py``, which ``make release-compare`` runs. Each row
of ``runs/signoff.csv`` at 1e362be is compared at its six digits, every
figure of the sign-off report of release 1.2's own build exactly (the
bench's run time aside), and the named files byte for byte::

    python3 scripts/compare_release.py --report REBUILT/signoff_full/report.json \
        --record <(git show 1e362be:runs/signoff.csv) \
        --reference-report RELEASE/signoff_full/report.json \
        --same REBUILT/layout/final.def RELEASE/layout/final.def \
        --same REBUILT/layout/final.v RELEASE/layout/final.v \
        --same REBUILT/layout/results/8_finish.spef RELEASE/layout/results/8_finish.spef \
        --same-gds REBUILT/layout/final.gds RELEASE/layout/final.gds

Release 1.2's build folder was still on the machine. The results are listed
below.

=================================  ==================================  =========================================
Item                               Compared                            Result
=================================  ==================================  =========================================
``runs/signoff.csv``               15 rows, six digits                 every row equal
Sign-off report                    138 figures                         every figure equal
Final DEF and netlist              bytes                               equal
Final GDS                          bytes                               equal apart from 171 time stamps
Extracted SPEF of the finish       bytes                               equal apart from the ``*DATE`` line
LEF and four Liberty models        bytes (``cmp``)                     equal
Own checks                         every line of their output          equal
Hold cells (``make hold-cells``)   summary                             equal: 2,037, of which 1,991 delay cells
                                                                       and 46 buffers
Scan chains                        scan check                          equal: 16 chains, 9,955 flops, longest
                                                                       694, 758 shift cycles
=================================  ==================================  =========================================

The comparison script was seen to fail on bad inputs: a record with the
hold slack one digit off (``make release-compare-bad``), a GDS with one byte
changed in its middle, and a DEF given as a GDS.

3 Findings
==========

The GDS differed from release 1.2's in 1,026 bytes, all of them in the 171
BGNLIB and BGNSTR records, which hold the time of writing. With those
cleared, the two streams are equal. The GDS merge now writes no time stamps
(commit 4c82e85), so a rebuild of the same layout gives the same bytes, and
the comparison of a GDS clears them (``--same-gds``) for streams written
before that commit. The merge stage alone reruns for that change: the
content hashes of every other layout stage's inputs are those of release
1.2.

The extracted SPEF files, those of the views included, differ only in their
``*DATE`` line. The SPEF header requires that line, so it stays, and a
comparison of SPEF files leaves it out.

No other difference was found.

4 Not checked
=============

The rebuild ran on the machine and thread counts of release 1.2's build, so
it shows that the release comes out of its commit alone, not that another
machine or thread count gives the same layout. The DRC draws with seeds 5
and 6 and the mutant draws were not repeated on the rebuilt layout.
