.. ============================================================================
.. 014-release.rst
.. Run record: release run, make signoff RELEASE=1 from a clean checkout
.. ============================================================================

=========================================================
Run 014: Release Run From a Clean Checkout of 667ca94
=========================================================

``make signoff RELEASE=1`` ran in a clean checkout of commit 667ca94 with an
empty build folder. It rebuilt the block from synthesis to the GDS and the
hand-off views, ran the whole sign-off with ``--release``, which allows no
open item, and then the project's own checks. Commit 667ca94 holds the
figures record and the hand-off views of run 013 and an empty pending list.
It is release 1.0 of the block, with the one open item of section 3.

1. Verdict
==========

The sign-off passed in full, in both modes and at every corner::

  PASS  rebuilt      6 of 6 items passed, 5 s
  PASS  slack        42 of 42 items passed, 414 s
  PASS  lvs          7 of 7 items passed, 628 s
  PASS  routing      6 of 6 items passed, 815 s
  PASS  gatesim      24 of 24 items passed, 1055 s
  PASS  drc          3 of 3 items passed, 1184 s
  PASS  power        4 of 4 items passed, 1262 s
  PASS  clocks       16 of 16 items passed, 1295 s
  PASS  mutants      2 of 2 items passed, 1316 s
  PASS  rtl          7 of 7 items passed, 1372 s
  PASS  ir           2 of 2 items passed, 1421 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... synth_cells=48496 die_area_um2=24745 core_area_um2=23401 cell_area_um2=10111
           wire_length_um=3.0188e+05 power_mw=78.046 period_ns=0.909 setup_slack_ns=0.013928
           hold_slack_ns=0.007823 ...
  SIGNOFF PASS tmo: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives ``"verdict": "PASS"`` and ``"release": true``. The
record check found every figure of run 013 again, and the rebuilt check found
the committed LEF and SDC equal to the ones just built and no Liberty entry
different. The build reproduced run 013 exactly: the final database has the
same sha256 (466934ab1021c078).

2. What the checks left out
===========================

The notes of the run say what the checks did not cover:

- The DRC deck ran on 52 of the die's 260 windows, and 89,807 stock markers
  in 14 rules that stock blocks also break are not judged.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and the SRAMs are black boxes taken as their LEF pins.
- The rtl check proved all but 49 of 49,432 compare points, which rest on
  20,000 random cycles (``u_gain.gain_3``).
- Timing and power through the SRAMs rest on typical-only views and are
  estimates. The activity comes from a run without cell delays, so glitch
  power is left out.
- Mutants 18, 21, 92 and 95 survive (run 012); the bars passed.
- The crossings check verified structure only, and took the listed reason
  for ``rst_core_n`` in mode ``shift``.

3. Own checks
=============

After sign-off, ``make signoff`` ran the project's own checks four at a time
on the final layout. Every one passed but the check of the hand-off views, so
``make signoff`` ended with an error.

==================  =========================================================
Check               Result
==================  =========================================================
Clock report        both modes: all 18,444 pins of the ``clk_core`` tree and
                    123 of ``clk_reg`` read at SS, TT and FF; worst 67.6 ps
                    at SS, limit 80 ps; all 16,166 registers reached in
                    ``shift``; port registers within 18.7 ps of the mean
Four-state check    control outputs known in 843 ``clk_core`` and 146
                    ``clk_reg`` cycles
Clock gate checks   all 12 bench runs
Scan flush          every chain flushed in 4,658 shifts
Netlist shares      98.7% of flip-flops gated, 5.8% SLVT cells
Power ratios        idle 12.5%, half load 46.8% of full load
Hand-off views      FAIL at SS and TT, PASS at FF
==================  =========================================================

The view check times the LEF and Liberty views as a macro in an empty top and
the flat routed block, both in OpenROAD with the same constraints, and fails
where a port's slack differs by more than 10 ps::

  FAIL m_axi_arvalid: hold slack 267.15 ps in the block, 255.28 ps in the views (-11.87)
  FAIL m_axi_rready: hold slack 268.18 ps in the block, 253.95 ps in the views (-14.23)
  FAIL reg_ack: hold slack 231.26 ps in the block, 215.61 ps in the views (-15.65)
  HANDOFF CHECK FAIL SS: faults 3, tolerance 10 ps
  FAIL reg_ack: hold slack 136.58 ps in the block, 126.23 ps in the views (-10.35)
  HANDOFF CHECK FAIL TT: faults 1, tolerance 10 ps
  HANDOFF CHECK PASS FF: every port within 10 ps (largest 7.83 ps)

The other 609 ports lie within 10 ps at every corner. The three failing ports
are pessimistic in the views: they show less hold slack than the block. Their
early paths start at the port reset synchronizers (``u_port_rst_sync`` and
``u_regport_rst_sync``) and pass an OA222 gate that joins the reset into the
handshake output. The same session, run by hand with the router's own timer
in place of OpenROAD, gave 252.9, 251.6 and 215.0 ps at SS for the flat
block, within 2.4 ps of the views. The two timers differ by about 12 ps on
that gate's early delay (25.5 against 37.6 ps for ``m_axi_rready``), so the
model is true to the timer that wrote it. A model written by OpenROAD's own
``write_timing_model`` was tried as well and was worse: 953 faults at SS, up
to 30.8 ps optimistic at the descriptor inputs. On the run 008 layout every
port was within 8.2 ps (run 010).

The item stays open in ``signoff/pending``. The views are safe on these
ports, since they are pessimistic, and the integration notes give the
deviation.
