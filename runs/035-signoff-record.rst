.. ============================================================================
.. 035-signoff-record.rst
.. Run record: make signoff RECORD=1 with the gated SRAM clocks
.. ============================================================================

=====================================================================
Run 035: Make Signoff RECORD=1 with the Gated SRAM Clocks
=====================================================================

``make signoff RECORD=1`` ran from a clean checkout of commit 0ec6356 with an
empty build folder, from 13:28 to 16:39 on 2026-12-25, and exited with 0. It built release
1.1 and its ECO, the 1.2 GHz grade, the compact outline and the gated SRAM
clocks side by side (13:28 to 13:36), wrote the hand-off views of the four
shipped layouts (to 13:44), ran the five sign-off runs two at a time on 5
cores each (``tmo`` and ``tmo-eco`` to 14:43, ``tmo-1g2`` and
``tmo-compact`` to 15:35, ``tmo-lp`` to 16:23) beside the own checks (to
15:04), and ended with ``make power-grades`` and ``make lp-power``.

1. Databases
============

The four released databases came out with the same sha256, and that of the
gated SRAM clocks equals run 034's.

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

All five configurations gave SIGNOFF PASS, and their figures were written
to ``runs/signoff.csv``. The first four kept their figures, and ``tmo-lp``
has its first record.

::

   SIGNOFF PASS tmo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tmo-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS tmo-1g2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS tmo-compact: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS tmo-lp: 30 passed; not applicable: antenna, levels, faults, record

The main figures of ``tmo-lp`` are those of run 034: setup +23.8 ps at SS,
hold +3.4 ps at FF, ``power_mw`` 61.317 mW against the goal of at most
63.0, drop 2.15% on VDD and 1.90% on VSS, 1000 pixels per 1000 cycles,
signal wire 312,314 um. With two sign-off runs at a time the machine kept
at least 5 GB free.

3. Own checks
=============

Every own check passed on all five layouts: the clock report in both
modes, the four-state check, the clock gate checks (for ``tmo-lp`` with the
SRAM pins), the scan flush of all eight chains, the gated flip-flop and SLVT
shares, the power ratios, the hand-off views (``tmo-lp`` within 5.37, 4.57
and 3.73 ps at SS, TT and FF), for the grade and ``tmo-lp`` the 616 pins of
the abstract against release 1.2's, and for the compact its floorplan check
and feed points.

4. Power
========

``make power-grades`` held every drop to its share and gave the SRAM table
of the four shipped layouts. Its lines for the 1.1 GHz layouts follow.

::

   Grade       Full    Idle   Ratio    Half   Ratio     VDD     VSS   Share
   1g1       10.528   1.327   12.6%   4.933   46.9%    2.63    2.33    2.70
   compact   10.389   1.302   12.5%   4.869   46.9%    2.62    2.18    2.70
   lp        10.403   1.151   11.1%   4.784   46.0%    2.15    1.90    2.70

   Pin                                      1g1 edges      1g1 mW        lp edges       lp mW
   u_axi_wr.u_stage0.u_macro/clk                24163       3.092            3072       0.509
   u_hdr.u_hdr_cache.u_macro/clk                24163       3.089             384       0.176
   u_pq.u_pq_lut0.u_macro/clk                   24163       3.088           12288       1.634
   u_stats.u_hist.u_macro/rclk                  24163       6.048           13313       3.296

   PASS  lp full-load cells 10.403 mW, -1.2% of 10.528 (within 2%)
   PASS  lp idle run: 0 SRAM clock edges

The 1.2 GHz grade's SRAM pins draw 3.36 mW each, 1.2/1.1 of the 1.1 GHz
layouts', since every pin is clocked at every edge. ``make lp-power`` gave
the table of run 034 again on the same databases, with release 1.2 at
38.20, 32.60, 28.99 and 60.30 mW at full, half and idle load and in core
reset, and ``tmo-lp`` at 21.56, 10.08, 2.18 and 33.98 mW.

5. Not run
==========

The release run (``make signoff RELEASE=1``) has not been made, so release
1.5 is not released.
