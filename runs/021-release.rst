.. ============================================================================
.. 021-release.rst
.. Run record: release run of release 1.2 from a clean checkout
.. ============================================================================

=========================================================
Run 021: Release Run From a Clean Checkout of 389e4b4
=========================================================

``make signoff RELEASE=1`` ran in a clean checkout of commit 389e4b4 with an
empty build folder, from 21:08 to 22:24 on 2026-12-24 (76 minutes). It
rebuilt the block from synthesis to the GDS, applied the stage 1 gate ECO,
built the hand-off views from the ECO database, ran the whole sign-off of
both layouts with ``--release``, which allows no open item, and ran the
project's own checks on both beside it. Commit 389e4b4 holds the figures
record of run 020 and an empty ``signoff/pending``. After the record run's
commit 94b4c52 it adds the figures record, the power table target and a
change to the power runs' window, and a fix to the report of the path
timing. It is release 1.2 of the block.

The build reproduced run 020. The final database of release 1.1 has the same
sha256 (bc24bab2213d721c), and so has the ECO database (ebf8289ff02e6321).

1. Verdict
==========

Both configurations passed in full, in both modes and at every corner, and
the record check found the figures of run 020 again::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tmo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  rebuilt      6 of 6 items passed, 4 s
  PASS  frozen       6 of 6 items passed, 456 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tmo-eco: 31 passed; not applicable: antenna, levels, faults

``report.json`` of both gives the verdict PASS with ``"release": true``.

2. Own checks
=============

Every own check passed on both layouts, and ``make signoff`` ended with
status 0. On the ECO layout the checks ran on the patched RTL and testbench::

  XCHECK PASS: control outputs known in 843 clk_core and 146 clk_reg cycles
  SCAN PASS: every chain flushed, 4658 shifts
  PASS  gated flip-flops        98.7%  (15960 of 16166, limit at least 90.0%)
  PASS  SLVT cells               4.9%  (2644 of 53753 standard cells, limit at most 28.0%)
  PASS  idle power        12.6% of full  (1.327 of 10.528 mW, limit 15%)
  PASS  half load power   46.9% of full  (4.933 of 10.528 mW, limit 60%)
  HANDOFF CHECK PASS SS: every port within 10 ps (largest 3.71 ps)
  HANDOFF CHECK PASS TT: every port within 10 ps (largest 3.31 ps)
  HANDOFF CHECK PASS FF: every port within 10 ps (largest 2.79 ps)
  FIGURE pq_stage_1_wait_edges 0

All 12 runs passed the clock gate checks on both layouts, and the clock
report passed in both modes.

3. Notes
========

The rtl check of the ECO layout proved 16,117 of 16,166 registers' next
states and left 49 to its random runs, against 91 in run 020 on the same
netlist. That of the base layout left 89, as in run 020. The random runs
found no difference. The cause of the variation was not looked into.
