.. ============================================================================
.. 034-lp-layout.rst
.. Run record: routed layout and sign-off of tmo-lp
.. ============================================================================

=====================================================================
Run 034: Routed Layout and Sign-off of tmo-lp
=====================================================================

The layout of run 033 went on to the GDS with no change (``make
lp-final``), since every path class met at global route. Its database is
5bb12d3dd74aa72a. ``make lp-handoff`` wrote its views (committed in
96bcb6b), ``make lp-checks`` ran the project's own checks, ``make
lp-power`` the power of release 1.2 and ``tmo-lp`` at each load, and
``make signoff-lp`` the whole sign-off of ``tmo-lp`` on the working tree of
a3f4169.

1. Sign-off
===========

Every check passed except the record, since ``runs/signoff.csv`` has no row
for ``tmo-lp`` until a record run writes one.

::

   PASS  slack        42 of 42 items passed, 1281 s
   PASS  clocks       16 of 16 items passed, 2446 s
   PASS  power        4 of 4 items passed, 2657 s
   PASS  ir           2 of 2 items passed, 2927 s
   PASS  drc          3 of 3 items passed, 2976 s
   PASS  mutants      2 of 2 items passed, 3173 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tmo-lp: run once with --record, and commit it
   SIGNOFF FAIL tmo-lp (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The goals and the drop per rail are given below.

::

   power_mw                 61.317 (at most 63)
   bench_pixels_per_kcycle  1000 (at least 990)
   die_area_um2             24745 (at most 24760)
   drop/VDD                 2.1511 % (at most 3), 15.1 mV at u_pq.u_pq_lut0.u_macro (60.133, 5.28)
   drop/VSS                 1.899 % (at most 3), 13.3 mV at u_pq.u_pq_lut0.u_macro (60.133, 4.896)

Setup slack is +23.8 ps at SS and hold slack +3.4 ps at FF, in both modes.
The flow's own final report had given +18.97 ps and +3.92 ps. The port
registers lie 10.3 ps from the mean arrival, and the clock slew is 41.4 ps.
The mutant check caught all 30 mutants and 18 of the 20 control mutants.
The two that survive, 92 and 95, change only clock gate enables, which the
sign-off bench does not check.

2. Own checks
=============

``make lp-checks`` passed. The clock report in both modes has 61.4 ps of
transition at worst over the 18,296 pins of the ``clk_core`` tree at SS, the
SRAM gates and pins included, and the port registers within 10.4 ps of the
mean. The SRAM pins lead the mean by 52.5 ps at SS and 28.9 ps at FF. The
other checks gave 98.7% of the flip-flops behind gates, 5.0% SLVT, all eight
scan chains flushed, the four-state check passed, the views within 5.37 ps
of the flat block at every port, the SRAM clock gate checks over all 12
runs and the abstract's 616 pins equal to release 1.2's.

3. Power
========

``make lp-power`` gave the table below, with release 1.2's database
(ebf8289ff02e6321) run with the patched testbench for its parked run.

::

   Load           1.2 cells       1.2 block        lp cells        lp block
   full              10.528          38.203          10.403          21.556
   half               4.933          32.602           4.784          10.081
   idle               1.327          28.992           1.151           2.182
   parked            32.632          60.297          32.950          33.981

   Pin                                      1.2 edges      1.2 mW        lp edges       lp mW
   u_axi_wr.u_stage0.u_macro/clk                24163       3.092            3072       0.509
   u_gain.u_curve.u_macro/clk                   24163       3.090           13312       1.761
   u_hdr.u_hdr_cache.u_macro/clk                24163       3.089             384       0.176
   u_pq.u_pq_lut0.u_macro/clk                   24163       3.088           12288       1.634
   u_stats.u_hist.u_macro/rclk                  24163       6.048           13313       3.296
   u_stats.u_hist.u_macro/wclk                  24163       6.048           12545       3.296

   1.2           16 cells    0.2535
   lp            26 cells    0.1691

   PASS  lp full-load cells 10.403 mW, -1.2% of 10.528 (within 2%)
   PASS  lp idle run: 0 SRAM clock edges

The edges in the gate-level activity equal the clock gate checks' counts on
the RTL for every pin. The SRAM macros draw 11.15 mW at full load against
27.68 mW, within 0.1 mW of the estimate of section 15.5 of the
specification once the macros' leakage (1.03 mW) is added. The nine gates,
nine buffers and eight repeaters draw 0.169 mW, less than release 1.2's
sixteen SRAM clock buffers, which switched at every edge. The idle
standard-cell power is 11.1% of full load and half load 46.0%. Sign-off's
``power_mw`` of 61.32 mW is 0.1 mW under the estimate of 61.4 mW.

In core reset the standard cells draw 33 mW in both layouts, because the
reset forces every register clock gate open. The gated SRAM clocks take the
block from 60.3 to 34.0 mW there, and an idle, enabled block draws 2.2 mW.

4. Not run
==========

The layout was not rebuilt from a clean checkout in this run, and the
record row of ``tmo-lp`` is not written. The hold repair of the compact
outline was not needed, since sign-off found +3.4 ps of hold at FF.
