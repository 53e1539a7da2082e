.. ============================================================================
.. 030-signoff-record.rst
.. Run record: make signoff RECORD=1 with the compact outline
.. ============================================================================

=====================================================================
Run 030: Make Signoff RECORD=1 with the Compact Outline
=====================================================================

``make signoff RECORD=1`` ran from a clean checkout of commit bce4e4b with an
empty build folder, from 07:12 to 08:56 on 2026-12-25. It built release
1.1, its ECO, the 1.2 GHz grade and the compact outline, the last three side
by side, wrote the hand-off views of the three shipped layouts, and started
the four sign-off runs side by side on 3 cores each, beside the own checks.

1. Databases
============

The three released databases came out with the same sha256, and the
compact's equals that of run 029.

================================  ================
Database                          sha256 (first 16)
================================  ================
Release 1.1                       bc24bab2213d721c
Release 1.2 (ECO)                 ebf8289ff02e6321
1.2 GHz grade                     72a151a261320439
Compact, after the hold repair    82b73bc44eb82a88
================================  ================

2. Sign-off
===========

``tmo`` (28 passed), ``tmo-eco`` (30 passed) and ``tmo-compact`` (30
passed) gave SIGNOFF PASS, and their figures were written to
``runs/signoff.csv``. ``tmo`` and ``tmo-eco`` kept their figures, and
``tmo-compact`` has its first record. The kernel stopped the grade's run for
lack of memory about 40 minutes in:

::

   Out of memory: Killed process 19540 (python3) ... anon-rss:7830188kB
   make[2]: *** [Makefile:462: signoff-grade] Killed

Each sign-off run held about 7 GB besides its tools, and a development
sign-off run of the compact and a CI run were on the machine too (the first
was stopped by the same shortage, the second was stopped by hand).
``make power-grades`` then failed, since the grade's drop log was missing:

::

   FAIL  power and drop of the grades: build/1g2/signoff/ir/VDD.log: No such file or directory

The grade's database is that of runs 025 and 026, whose record stands.
``make signoff`` now runs the four sign-off runs two at a time on 5 cores
each (commit 0582625). The release run, run 031, signs off all four.

The compact's main figures are given below.

====================================  ====================================
Figure                                Compact
====================================  ====================================
Setup slack, SS                       +16.0 ps
Hold slack, FF                        +11.2 ps
Clock slew                            42.1 ps
Port registers from the mean arrival  18.6 ps
Drop, VDD and VSS                     2.62% (18.3 mV, ``u_pq_lut0``),
                                      2.18% (15.3 mV, ``u_pq_lut1``)
Power with the SRAM estimate          77.8 mW
Signal wire                           288,830 um
====================================  ====================================

3. Own checks
=============

Every own check passed on all four layouts, the grade's included: the
clock report, the four-state check, the clock gate checks, the scan flush,
the gated flip-flop and SLVT shares, the power ratios, the hand-off views
(compact within 2.45, 2.07 and 1.86 ps at SS, TT and FF), and for the
compact the floorplan check and its feed points.

4. Savings
==========

``make compact-savings`` on this build compares the compact with release
1.2:

::

                                             1.2     compact   Change
   Die area                    um2       24745.3     20661.4   -16.5%
   Core area                   um2       23400.7     19455.0   -16.9%
   Signal wire, DEF paths      um         298724      288830    -3.3%
   Signal wire, router total   um         298723      288830    -3.3%
   Buffers                                  3639        4246   +16.7%
     clock tree                              977        1035    +5.9%
     hold                                    894        1781   +99.2%
     data path                              1768        1430   -19.1%
   Standard cells                          53753       54366    +1.1%
   Standard cell area          um2        9952.5      9960.8    +0.1%
   Full-load power             mW         10.528      10.389    -1.3%

A first use of the target read the compact's router total from the flow's
detailed route, before the hold repair (287,494 um). The target now reads
the hold repair's own route, which gives the table above.
