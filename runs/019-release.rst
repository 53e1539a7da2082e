.. ============================================================================
.. 019-release.rst
.. Run record: release run, make signoff RELEASE=1 from a clean checkout
.. ============================================================================

=========================================================
Run 019: Release Run From a Clean Checkout of 0be1631
=========================================================

``make signoff RELEASE=1`` ran in a clean checkout of commit 0be1631 with an
empty build folder, from 16:20 to 17:16 on 2026-12-24 (56 minutes). It
rebuilt the block from synthesis to the GDS and the hand-off views, ran the
whole sign-off with ``--release``, which allows no open item, and then the
project's own checks. Commit 0be1631 holds the figures record of run 018
(``runs/signoff.csv``, committed in ae92971), the hand-off views of trial L5
and an empty ``signoff/pending``. It differs from the record run's commit
e13c0fc only in documents, run records and the figures record. It is
release 1.1 of the block.

The build reproduced run 018 exactly: the final database has the same sha256
(bc24bab2213d721c), and every figure below equals that of run 018.

1. Verdict
==========

The sign-off passed in full, in both modes and at every corner. Excerpt of
the log, with the notes left out (they are in section 2)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 3 s
  PASS  placement    4 of 4 items passed, 50 s
  PASS  equiv        6 of 6 items passed, 312 s
  PASS  bench        16 of 16 items passed, 346 s
  PASS  slack        42 of 42 items passed, 410 s
  PASS  corners      11 of 11 items passed, 420 s
  PASS  macros       23 of 23 items passed, 533 s
  PASS  lvs          7 of 7 items passed, 594 s
  PASS  routing      6 of 6 items passed, 689 s
  PASS  rtl          7 of 7 items passed, 1285 s
  PASS  gatesim      24 of 24 items passed, 1299 s
  PASS  drc          3 of 3 items passed, 1333 s
  PASS  clocks       16 of 16 items passed, 1364 s
  PASS  mutants      2 of 2 items passed, 1399 s
  PASS  power        4 of 4 items passed, 1460 s
  PASS  ir           2 of 2 items passed, 1634 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... synth_cells=48496 die_area_um2=24745 core_area_um2=23401 cell_area_um2=9952.5
           wire_length_um=2.9872e+05 power_mw=77.955 period_ns=0.909 setup_slack_ns=0.023926
           hold_slack_ns=0.002568 ...
  SIGNOFF PASS tmo: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives ``"verdict": "PASS"`` and ``"release": true``. The
record check found every figure of run 018 again, and the rebuilt check found
the committed LEF and SDC equal to the ones just built and no Liberty entry
different.

2. What the Checks Left Out
===========================

The notes of the run say what the checks did not cover:

- The DRC deck ran on 52 of the die's 260 windows, and 89,912 stock markers
  in 15 rules that stock blocks also break are not judged.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and the SRAMs are black boxes taken as their LEF pins.
- The rtl check proved all but 89 of 49,432 compare points, which rest on
  20,000 random cycles. In run 018 it was 49 points on the same netlist.
  The check was not run again to find out why the count differs.
- Equivalence was checked with ``scan_en`` and ``test_mode`` at 0 only, and
  the eight ``scan_out`` outputs were not compared.
- Timing and power through the SRAMs rest on typical-only views and are
  estimates. The activity comes from a run without cell delays, so glitch
  power is left out.
- Mutants 21, 92 and 95 survived (runs 012 and 017); the bars passed.
- The crossings check verified structure only, and took the listed reason
  for ``rst_core_n`` in mode ``shift``.

3. Own Checks
=============

After sign-off, ``make signoff`` ran the project's own checks four at a time
on the final layout. Every one passed, so ``make signoff`` ended without an
error (exit status 0).

==================  =========================================================
Check               Result
==================  =========================================================
Clock report        both modes: all 18,444 pins of the ``clk_core`` tree and
                    123 of ``clk_reg`` read at SS, TT and FF; worst 67.3 ps
                    at SS (``clkbuf_5_37__f_clk_core/A``), limit 80 ps; all
                    16,166 registers reached in both modes; port registers
                    within 17.5 ps of the mean; SRAM clock pins up to 42.5 ps
                    ahead of the mean at SS
Four-state check    control outputs known in 843 ``clk_core`` and 146
                    ``clk_reg`` cycles
Clock gate checks   all 12 bench runs
Scan flush          every chain flushed in 4,658 shifts
Netlist shares      98.7% of flip-flops gated (15,960 of 16,166), 4.9% SLVT
                    cells (2,644 of 53,753)
Power ratios        idle 12.6% (1.327 of 10.528 mW), half load 46.9%
                    (4.933 of 10.528 mW)
Hand-off views      every port within 10 ps: largest 3.71 ps at SS, 3.31 ps
                    at TT, 2.79 ps at FF
==================  =========================================================

4. Timing Views a Corner at a Time
==================================

A timing model written with several corners loaded can take the slow
corner's clock-to-output delays into the fast view and hide hold misses at
the top. The make include writes each model in a session of its own, with
only that corner's libraries read. In the views of this run the clock to
``m_axi_arvalid`` arc starts at 406.0 ps at SS, 288.9 ps at TT and 222.3 ps
at FF (first entry of its rise table), and the view check compares each
corner's view with the flat block at the same corner.

5. Open Items of the Release
============================

``signoff/pending`` is empty in commit 0be1631, and the run allowed no open
item. The weaknesses that stay known are those listed in the status of the
README: the DRC windows, the typical-only SRAM views and the assumed bump
map, mutants 21, 92 and 95, the 738 hold buffers on input ports with a
minimum input delay of 0, a hold slack of +2.6 ps at FF, and the stage 1
gate of ``tmo_pq``, which stays open while a frame waits for a table update.
