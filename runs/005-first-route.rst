.. ============================================================================
.. 005-first-route.rst
.. Run record: first routed layout and first whole sign-off
.. ============================================================================

=====================================================
Run 005: First Routed Layout and First Whole Sign-off
=====================================================

The placed design of run 003 was taken through the clock trees, repair at the
slow and fast corners, global and detailed routing, filler cells and the GDS,
and the whole sign-off ran on the result. Timing closed at every corner and
in both modes. Sign-off failed on the clock-pin slew, the supply drop and two
rules of the DRC deck, all three from the layout, and on four items that
belong to the RTL and the sign-off configuration.

1. Flow
=======

The tree is built with the SRAM clock pins taken off their net, so that the
tree builder balances the registers alone, and the pins are hung on the
register tree afterwards. The constraints are then read again, so that the
port budgets count from the mean arrival of the built tree, and timing is
repaired at the SS and FF corners with a hold margin of 10 ps. The clock tree
of ``clk_core`` reached 16,082 registers at a depth of 6 to 9 cells, with
326 to 353 ps of insertion delay and 27 ps of skew as the tree builder
measured it at SS on placement wires. Repair after the tree added 7,887 hold
buffers, and repair at global route 1,696 more, most on scan paths between
neighbouring flip-flops.

2. Router markers at the register file
======================================

The first detailed route left 32 markers, all on M4 at the pins of
``u_hist`` and of two PQ tables::

  Violations left: 21 Metal Spacing on M4, 10 Lef58SpacingEndOfLine on M4, 1 Short on M4.
    6 at ( 75.70 23.19 ) - ( 75.75 24.06 ): pins or wires hemmed in by obstructions or supply wires

The register file's pins are 24 nm wide with 76 nm of free M4 between them
and the obstruction. Where an M5 track falls in that gap, the router drops
its via there and breaks the spacing to the obstruction. Snapping each pin
onto an M5 track made it worse (418 markers). Moving the register file by 4
to 44 nm against the M5 tracks gave 0, 12, 0, 0, 0 and 115 markers at the
register file, so each macro is now placed with its pins midway between two
M5 tracks. The four markers left at the PQ tables came from a wire of the top
pin of one table against the supply stripe of the table stacked on it, and
the tables now stand 0.48 um apart. The next route had no marker.

3. First whole sign-off
=======================

``signoff run`` took 38 minutes. Slack, LVS, routing, placement, the grid,
equivalence and the gate-level bench passed::

  PASS  slack        42 of 42 items passed, 527 s
  FAIL  electrical   11 of 13 items passed, 507 s
        fail slew/func/SS: 7 pins over; worst u_regs.u_req_sync.meta$_DFF_P_/CLK 0.3413 ns (at most 0.32)
  FAIL  clocks       14 of 16 items passed, 1922 s
        fail slew/func/TT: 218.88 ps (at most 60), u_regs.u_req_sync.meta$_DFF_P_/CLK; 41 of 16164 pins over
  FAIL  drc          3 of 5 items passed, 1758 s
        fail rule/M6.W.2: 180 of 'Max. vertical width of M6 : 640nm' at (88.94, 42.71) in tmo
        fail rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
  FAIL  ir           0 of 2 items passed, 2225 s
        fail drop/VDD: 13.76 % (at most 3), 96.3 mV at u_pq.u_pq_lut0.u_macro (60.085, 5.28)
        fail drop/VSS: 7.9446 % (at most 3), 55.6 mV at u_pq.u_pq_lut1.u_macro (60.085, 11.376)

The clock slew came from the SRAM clock pins. Each takes 25 fF, and three PQ
tables hung on one leaf of six registers slowed that leaf to 341 ps at SS.
Each SRAM now gets a buffer of its own beside its pins, fed from the input
net of the nearest leaf driver, so the SRAM clock keeps the registers' depth.

The M6 and V7 markers came from the via stacks from the M5 straps to the M8
straps. Each stack left an M6 pad as tall as the 1.6 um M8 strap, over the
640 nm limit. The grid now has M7 straps of 0.544 um under the M9 straps and
climbs from M5 to M9 by crossings alone.

The drop was worst inside the SRAMs, whose 5 mW each enters the grid through
their thin M4 stripes, and the bump points were 100 um apart along a row for
each supply. The SRAMs now have M5 straps at 1.08 um across their stripes,
and the bumps assumed for sign-off are 50 um apart for each supply.

The other failures are outside the layout: ``structure`` (40 constant outputs
and 12 unread inputs not listed under ``[[allow]]``), ``crossings``
(``rst_core_n`` reaches the enables of 2,341 clock gates through the reset
synchronizer's asynchronous clear), and ``record`` (no row in
``runs/signoff.csv``).

4. Figures
==========

The table gives the layout before and after this run's fixes to the router
markers, and the sign-off figures of the first whole run.

=======================  ============  ============
Figure                   First route   Sign-off
=======================  ============  ============
Router markers           32            0
Setup slack, SS (ps)     +14 (global)  +19.5
Hold slack, FF (ps)      +10           +5.4
Clock-pin slew, TT (ps)  n/a           218.9
Supply drop, VDD (%)     n/a           13.8
Cell area (um2)          10,717        10,717
Power (mW)               n/a           75.6
=======================  ============  ============

Not checked in this run: the clock tree report of the project's own script,
which was still being written.
