.. ============================================================================
.. 026-release.rst
.. Run record: release run of release 1.3, make signoff RELEASE=1
.. ============================================================================

=========================================================
Run 026: Release Run From a Clean Checkout of feb9929
=========================================================

``make signoff RELEASE=1`` ran in a clean checkout of commit feb9929 with an
empty build folder, from 02:34 to 04:32 on 2026-12-25 (2 hours). Commit
feb9929 holds the figures record of run 025, the committed views of both
grades and an empty ``signoff/pending``. It differs from the record run's
commit 5d713c4 in documents, run records, the figures record, the grade's
committed views and their ``[[rebuilt]]`` entries. It is release 1.3.

The build reproduced run 025 exactly. The final databases have the same
sha256: bc24bab2213d721c (``tmo``), ebf8289ff02e6321 (``tmo-eco``) and
72a151a261320439 (``tmo-1g2``).

1. Verdicts
===========

Every configuration passed with ``--release``, which allows no open item,
and ``report.json`` of each says ``"release": true``. Last lines of the three
runs::

  SIGNOFF PASS tmo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tmo-eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS tmo-1g2: 31 passed; not applicable: antenna, levels, faults

Excerpt of the grade's run::

  PASS  rebuilt      6 of 6 items passed, 5 s
  PASS  frozen       4 of 4 items passed, 380 s
  PASS  slack        42 of 42 items passed, 387 s
  PASS  ir           2 of 2 items passed, 1501 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s

The record check passed 19 of 19 figures for each configuration, and the
rebuilt check held the committed views of both grades equal to those built
in the run.

2. Own checks
=============

Every own check passed on all three layouts, with the figures of run 025,
and the power table of both grades ended the run::

  PASS  drop of 1g1 on VDD: 2.63% (block's share 2.70%)
  PASS  drop of 1g1 on VSS: 2.33% (block's share 2.70%)
  PASS  drop of 1g2 on VDD: 2.61% (block's share 2.67%)
  PASS  drop of 1g2 on VSS: 2.35% (block's share 2.67%)

Exit status 0. The weaknesses of run 025 stand: the grade's hold slack at FF
is 0.17 ps, and its VDD drop is within its share by 0.4 mV.
