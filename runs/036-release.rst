.. ============================================================================
.. 036-release.rst
.. Run record: release run of release 1.5
.. ============================================================================

=====================================================================
Run 036: Release Run of Release 1.5
=====================================================================

``make signoff RELEASE=1`` ran from a clean checkout of commit e52d18b with
an empty build folder, from 17:32 to 20:25 on 2026-12-25 (2 hours 53
minutes), and exited with 0. It built release 1.1 and its ECO, the 1.2 GHz
grade, the compact outline and the gated SRAM clocks side by side (17:32 to
17:38), wrote the hand-off views of the four shipped layouts (to 17:44), ran
the five sign-off runs two at a time on 5 cores each (``tmo`` and
``tmo-eco`` to 18:36, ``tmo-1g2`` and ``tmo-compact`` to 19:26, ``tmo-lp``
to 20:08) beside the own checks (to 18:53), and ended with ``make
power-grades`` and ``make lp-power``.

1. Databases
============

All five databases came out with the sha256 of run 035.

================================  ================
Database                          sha256 (first 16)
================================  ================
Release 1.1                       bc24bab2213d721c
Release 1.2 (ECO)                 ebf8289ff02e6321
1.2 GHz grade                     72a151a261320439
Compact, after the hold repair    82b73bc44eb82a88
Gated SRAM clocks                 5bb12d3dd74aa72a
================================  ================

2. Sign-off
===========

All five configurations gave SIGNOFF PASS under the release bars (sign-off
1.6d). Each report has ``release`` true and an empty list of checks not
run.

::

   SIGNOFF PASS tmo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tmo-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tmo-1g2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tmo-compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tmo-lp: 31 passed; not applicable: antenna, levels, faults

The record check passed for all five against ``runs/signoff.csv``: it
found every figure of the records of runs 025, 030 and 035 again, for
``tmo-lp`` setup +23.8 ps at SS, hold +3.4 ps at FF, ``power_mw`` 61.317
mW (goal at most 63.0) and a drop of 2.15%. The rebuilt check held the
committed views of the four shipped layouts, ``handoff/lp/`` included,
equal to those built, and the frozen check found 0 changes to release
1.2's ports, pins, pin order and outline in ``tmo-lp``.

3. Own checks
=============

Every own check passed on all five layouts (39 PASS lines, no failure): the
clock report in both modes, the four-state check, the clock gate checks
(for ``tmo-lp`` with the SRAM pins), the scan flush, the gated flip-flop
and SLVT shares, the power ratios, the hand-off views, for the grade and
``tmo-lp`` the 616 pins of the abstract against release 1.2's, and for the
compact its floorplan check and feed points.

4. Power
========

``make power-grades`` held every drop to its share:

::

   Grade       Full    Idle   Ratio    Half   Ratio     VDD     VSS   Share
                 mW      mW              mW               %       %       %
   1g1       10.528   1.327   12.6%   4.933   46.9%    2.63    2.33    2.70
   1g2       11.486   1.448   12.6%   5.391   46.9%    2.61    2.35    2.67
   compact   10.389   1.302   12.5%   4.869   46.9%    2.62    2.18    2.70
   lp        10.403   1.151   11.1%   4.784   46.0%    2.15    1.90    2.70

``make lp-power`` gave the tables of runs 034 and 035 again:

::

   Load           1.2 cells       1.2 block        lp cells        lp block
   full              10.528          38.203          10.403          21.556
   half               4.933          32.602           4.784          10.081
   idle               1.327          28.992           1.151           2.182
   parked            32.632          60.297          32.950          33.981

   PASS  lp full-load cells 10.403 mW, -1.2% of 10.528 (within 2%)
   PASS  lp idle run: 0 SRAM clock edges

Memory use, sampled every ten minutes with ``free`` from 18:17 on (the
first sampler stopped after 17:42), stayed at or under 24 GB of 47 GB.
