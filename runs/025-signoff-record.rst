.. ============================================================================
.. 025-signoff-record.rst
.. Run record: make signoff RECORD=1 with the 1.2 GHz grade
.. ============================================================================

=================================================================
Run 025: Sign-off Record of Both Grades From a Clean Checkout
=================================================================

``make signoff RECORD=1`` ran in a clean checkout of commit 5d713c4 with an
empty build folder, from 00:30 to 02:29 on 2026-12-25 (2 hours). It rebuilt
release 1.1's layout, applied the stage 1 gate ECO of release 1.2, built the
1.2 GHz grade with the grid of run 024, wrote the hand-off views of both
grades, and ran the whole sign-off of ``tmo``, ``tmo-eco`` and ``tmo-1g2``
beside the project's own checks on all three layouts. It wrote the figures
of the three configurations to ``runs/signoff.csv``. Exit status 0.

1. Verdicts
===========

Last lines of the three sign-off runs::

  SIGNOFF PASS tmo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tmo-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS tmo-1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's ``rebuilt`` check had nothing to judge, since its views were
committed after this run's commit (87935bd, from this run's build). The
final databases have the sha256 below. Release 1.2's two equal those of
runs 020 and 021, so the split of the settings and the grade's own files
left them as they were.

=============  ==================  ==================
Layout         Database            sha256
=============  ==================  ==================
``tmo``        ``6_final.odb``     bc24bab2213d721c
``tmo-eco``    ``6_final.odb``     ebf8289ff02e6321
``tmo-1g2``    ``6_final.odb``     72a151a261320439
=============  ==================  ==================

Excerpt of the grade's run::

  PASS  frozen       4 of 4 items passed, 419 s
  PASS  slack        42 of 42 items passed, 434 s
  PASS  routing      6 of 6 items passed, 715 s
  PASS  lvs          7 of 7 items passed, 749 s
  PASS  gatesim      24 of 24 items passed, 1281 s
  PASS  clocks       16 of 16 items passed, 1286 s
  PASS  drc          3 of 3 items passed, 1346 s
  PASS  rtl          7 of 7 items passed, 1474 s
  PASS  ir           2 of 2 items passed, 1728 s
  PASS  goals        2 of 2 items passed, 0 s

2. Figures of the grade
=======================

The main figures of ``tmo-1g2`` are given below against ``tmo-eco``, the
1.1 GHz grade of release 1.2.

=====================================  ================  ================
Figure                                 1.1 GHz grade     1.2 GHz grade
=====================================  ================  ================
Period                                 909 ps            833 ps
Setup slack, SS                        +23.9 ps          +19.8 ps
Hold slack, FF                         +2.6 ps           +0.2 ps
Cells at synthesis                     48,496            48,762
Placed cells                           53,753            53,752
Cell area                              9,953 um2         9,932 um2
Utilization after repair               61.8%             61.7%
Mean clock arrival, SS                 317 ps            242 ps
Port registers from the mean, SS       17.5 ps           8.3 ps
Throughput, pixels per 1000 cycles     1000              1000
Power of the drop analysis             78.0 mW           85.5 mW
Drop, VDD and VSS                      2.63%, 2.33%      2.61%, 2.35%
=====================================  ================  ================

3. Own checks
=============

Every own check passed on all three layouts. On the grade, the clock gate
checks passed on all twelve bench runs with 0 stage 1 edges in the 15,903
cycles of the tables run's wait, the scan chains flushed in 4,658 shifts,
98.7% of the flip-flops sit behind clock gates, 8.0% of the cells are SLVT,
the clock path's slew is at most 60.2 ps at SS at every pin of the tree, and
the views lie within 2.40, 2.56 and 2.21 ps of the flat block at SS, TT and
FF. The abstract's 616 pins equal those of ``handoff/tmo.lef``. The power
table of both grades, ``make power-grades``, ended the run::

  Grade       Full    Idle   Ratio    Half   Ratio     VDD     VSS   Share
                mW      mW              mW               %       %       %
  1g1       10.528   1.327   12.6%   4.933   46.9%    2.63    2.33    2.70
  1g2       11.486   1.448   12.6%   5.391   46.9%    2.61    2.35    2.67

The standard cells of the grade draw 9.1% more at full load, close to the
ratio of the clocks, and the idle and half-load ratios are those of the
1.1 GHz grade.

4. Left open
============

The grade's hold slack at FF is 0.17 ps, on ``desc_data[116]``, an input
whose minimum delay is 0 (run 024). The VDD drop is within the share by
0.4 mV, at the PQ tables, and rests on typical-only SRAM views. The release
run of release 1.3 was not part of this run.
