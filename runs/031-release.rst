.. ============================================================================
.. 031-release.rst
.. Run record: release run of release 1.4
.. ============================================================================

=====================================================================
Run 031: Release Run of Release 1.4
=====================================================================

``make signoff RELEASE=1`` ran from a clean checkout of commit ad10bbb with
an empty build folder, from 09:01 to 11:15 on 2026-12-25 (2 hours 14
minutes). It built the four layouts, the three shipped layouts' views, and
ran the four sign-off runs two at a time on 5 cores each, beside the own
checks.

The four databases came out as in run 030: release 1.1 bc24bab2213d721c,
release 1.2 ebf8289ff02e6321, the 1.2 GHz grade 72a151a261320439 and the
compact 82b73bc44eb82a88.

::

   SIGNOFF PASS tmo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tmo-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tmo-1g2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tmo-compact: 31 passed; not applicable: antenna, levels, faults

Each report has ``release`` true, and the record check passed for all four
against ``runs/signoff.csv`` (runs 025 and 030). The rebuilt check held the
committed views of the three shipped layouts equal to those built. Every
own check passed on all four layouts, and the power table of
``make power-grades`` held each drop to its share:

::

   Grade       Full    Idle   Ratio    Half   Ratio     VDD     VSS   Share
                 mW      mW              mW               %       %       %
   1g1       10.528   1.327   12.6%   4.933   46.9%    2.63    2.33    2.70
   1g2       11.486   1.448   12.6%   5.391   46.9%    2.61    2.35    2.67
   compact   10.389   1.302   12.5%   4.869   46.9%    2.62    2.18    2.70

The run ended with exit status 0. Memory use, sampled every ten minutes
during the sign-off runs, stayed at or under 26 GB of 47 GB with two runs at
a time, where four side by side had run out in run 030.
