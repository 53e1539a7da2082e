.. ============================================================================
.. 003-first-placement.rst
.. Run record: first placements at 909 ps
.. ============================================================================

===================================
Run 003: First Placements at 909 ps
===================================

The complete RTL was taken through synthesis, floorplan, scan flop swap,
timing-driven global placement, scan stitching and detailed placement with
``make`` at 909 ps. Slack is at SS 0.63 V 100 C with ideal clocks, placement
parasitics, 5% derates and 27 ps of setup uncertainty. A clean build takes
about 1.5 minutes on 8 threads, and two runs of one netlist gave the same DEF.

1. Runs
=======

Each row is one placement of the commit named.

=====  ========  ======  =========  ========  ========  ========  ==============
Run    Commit    Lanes   Cells      WNS (ps)  TNS (ps)  Failing   Core (um)
=====  ========  ======  =========  ========  ========  ========  ==============
003a   e47671a   2       44,170     -66       n/a       n/a       181.8 x 121.0
003b   9ed8923   2       44,170     -3.9      -5.4      2         181.8 x 121.0
003c   85abfc2   3       48,356     -0.6      -0.6      1         187.2 x 124.5
=====  ========  ======  =========  ========  ========  ========  ==============

2. Cause and fix
================

In run 003a synthesis had merged the test-mode bypass multiplexer of the port
reset synchronizer into the gate that cuts the AXI handshake outputs during
reset. The path from ``rst_core_n`` through that gate to ``m_axi_wvalid`` then
no longer met the 590 ps output budget, because the bypass in ``func`` is held
off only by case analysis on ``test_mode``. Synthesis now keeps the
synchronizer wrappers as written, and the same path has 27 ps of slack in run
003b (13 ps in 003c, where the outline is larger).

Run 003c is the three-lane design (run 001). Its worst paths were:

==========  ===========================  ===============================
Slack (ps)  Start                        End
==========  ===========================  ===============================
-0.6        ``u_stats.out_g[0]``         ``u_stats.lum_1[8]``
+3.5        ``u_stats.out_g[0]``         ``u_stats.lum_1[6]``
+3.6        ``u_gain.r_carry_4[1]``      ``u_gain.out_r[0]``
+13.2       ``rst_core_n`` (port gate)   ``m_axi_wvalid``
==========  ===========================  ===============================

Both leading paths are single-cycle sums after a multiplier stage, and the
clock tree will take more than their slack. The luminance sum of
``tmo_stats`` and the rounding add of ``tmo_gain`` were each split over two
stages (commit 26ace3d), and the bench passed unchanged.

3. Outline
==========

The core of run 003c is 187.2 x 124.5 um (3:2) with a die of 191.2 x 128.8 um.
Synthesized cells and the eight SRAMs fill 54.2% of the core, and 60.8% once
scan flops are swapped in and tap cells placed. SLVT cells are 4.3% of the
standard cells.
