.. ============================================================================
.. 045-signoff-record.rst
.. Run record: make signoff RECORD=1 of the mended RTL
.. ============================================================================

=================================================
Run 045: Make Signoff RECORD=1 of the Mended RTL
=================================================

``make signoff RECORD=1`` ran from a clean checkout of commit f2bfe7c with
an empty build folder, from 10:48 on 2026-12-26, and exited with 0. It built the
four layouts side by side (to 10:51), wrote their hand-off views (to
10:54), ran the four sign-off runs two at a time on 5 cores each (``tmo``
and ``tmo-1g2`` to 11:27, ``tmo-compact`` and ``tmo-lp`` to 11:55) beside
the own checks (to 11:23), and ended with ``make power-grades`` and ``make
lp-power``, to 12:04 (1 hour 16 minutes).

1. Databases
============

The four databases came out with the sha256 of the working build of run
044, and the views that make wrote equal those committed in f2bfe7c.

================================  ================
Database                          sha256 (first 16)
================================  ================
1.1 GHz block, after hold repair  6ec7689214905af4
1.2 GHz grade                     fca22c610f3ef87f
Compact, after hold repair        3a1a7e4e349bbf24
Gated SRAM clocks                 c4235f2b5e3d0270
================================  ================

2. Sign-off
===========

All four configurations gave SIGNOFF PASS, and their figures were written
to ``runs/signoff.csv``, whose rows of ``tmo-eco`` were then removed, since
that configuration is no longer built.

::

   SIGNOFF PASS tmo: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tmo-1g2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS tmo-compact: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS tmo-lp: 30 passed; not applicable: antenna, levels, faults, record

The main figures are given below.

========================  ==========  ===========  ==========  ==========
Figure                    ``tmo``     ``tmo-1g2``  compact     ``tmo-lp``
========================  ==========  ===========  ==========  ==========
Setup slack, SS (ps)      +20.4       +20.3        +42.8       +17.4
Hold slack, FF (ps)       +3.4        +0.5         +5.4        +3.8
Cells at synthesis        48,415      48,647       48,415      48,397
Utilization after repair  61.8%       61.8%        74.6%       61.9%
Signal wire (um)          301,117     315,459      285,960     306,260
``power_mw``              77.90       85.33        78.11       61.25
Pixels per 1000 cycles    1000        1000         1000        1000
========================  ==========  ===========  ==========  ==========

Every draw killed all sign-off mutants and 18 of 20 control mutants
(survivors 92 and 95). Lines were 99.224% and branches 99.083% (``tmo-lp``
99.221% and 99.065%). The DRC deck ran on 52 of the die's 260 windows.

3. Own Checks
=============

Every own check passed on all four layouts: the clock report in both
modes, the four-state check, the clock gate checks with the stage 1 wait
(for ``tmo-lp`` with the SRAM pins), the scan flush of all eight chains
(4,658 shifts), the gated flip-flop share (98.7% on all four), the SLVT
share, the power ratios, the hand-off views, for the grade and ``tmo-lp``
the 616 pins of the abstract against the 1.1 GHz block's, and for the
compact its floorplan check and feed points. The clock gate checks ended
with the read address check of ``tb/pending`` open, as in run 041. Their
figures are given below.

=================================  ==========  ===========  ==========  ==========
Check                              ``tmo``     ``tmo-1g2``  compact     ``tmo-lp``
=================================  ==========  ===========  ==========  ==========
SLVT share of cells                4.4%        6.4%         8.5%        4.5%
Clock-path slew at SS (ps)         63.2        65.8         65.0        59.6
Port registers from mean, SS (ps)  +12.2       -19.7        -11.5       +28.8
Views against the flat block, SS   2.81 ps     7.13 ps      3.41 ps     4.24 ps
=================================  ==========  ===========  ==========  ==========

4. Power
========

``make power-grades`` held every drop to its share and gave the standard
cells' power at TT over the three load runs.

::

   Grade       Full    Idle   Ratio    Half   Ratio     VDD     VSS   Share
   1g1       10.461   1.263   12.1%   4.863   46.5%    2.62    2.33    2.70
   1g2       11.483   1.399   12.2%   5.360   46.7%    2.62    2.35    2.67
   compact   10.661   1.417   13.3%   5.054   47.4%    2.62    2.18    2.70
   lp        10.330   1.045   10.1%   4.686   45.4%    2.15    1.90    2.70

   PASS  lp full-load cells 10.330 mW, -1.9% of 10.528 (within 2%)
   PASS  lp idle run: 0 SRAM clock edges

``make lp-power`` gave the block power of the 1.1 GHz block and of
``tmo-lp`` at TT, standard cells and SRAM views, in mW.

::

   Load           1.1 cells       1.1 block        lp cells        lp block
   full              10.461          38.136          10.330          21.483
   half               4.863          32.532           4.686           9.983
   idle               1.263          28.928           1.045           2.076
   parked            32.903          60.568          32.644          33.675

The SRAM pins of the 1.1 GHz block are clocked at every one of the 24,163
edges of the full-load run, and those of ``tmo-lp`` only for their accesses
(384 to 13,313 edges). The SRAM gates and buffers draw 0.175 mW against
0.262 mW for the 1.1 GHz block's SRAM clock buffers.

5. Not Run
==========

No release run was made. The read address check of ``tb/pending`` is open,
so no release is made from this bench.
