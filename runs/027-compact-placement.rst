.. ============================================================================
.. 027-compact-placement.rst
.. Run record: the compact outline placed and globally routed
.. ============================================================================

=====================================================================
Run 027: The Compact Outline Placed and Globally Routed
=====================================================================

The function of release 1.2 (the patched sources and design file of the ECO)
was synthesized for 909 ps and laid out on the compact outline with the
1.1 GHz constraints, scan flip-flops and clock gates in, OCV derates and the
specification's uncertainty. The run was made at commit 358cec0 with
``make compact-classes`` and then ``make compact-final`` into
``build/compact``. ``compact/config.mk`` sets the die to 174.8 x 118.2 um
(20,661.4 um2) and the core to (2, 2)-(172.8, 116.2) um, release 1.2's
margins. ``compact/macros.tcl`` keeps the U of release 1.2 with every SRAM on
its edge, in its order and orientation. ``u_curve`` stands as far east as a
channel of 12 um between its keep-out and that of ``u_stage1`` allows, and
the PQ tables are centred between the VSS bump 50 um and the VDD bump 25 um
west of the die's centre. ``compact/pins.tcl`` keeps every signal pin on the
edge and in the order of release 1.2's abstract and moves it in proportion to
the edge's length. The placement density is 0.78. Release 1.2 was placed
at 0.62, 0.07 above its lowest feasible density of 0.547, and the same margin
over the compact's 0.701, rounded up, gives 0.78.

1. Stage table
==============

Synthesis gave 48,334 cells and 12,547.7 um2 with the SRAMs, the same netlist
as the ECO's own synthesis. Over the core of 19,505.4 um2 that is 64.3% at
synthesis (65% was the goal), and 64.5% over the core that the rows cover.
The SRAMs take 4,406.6 um2 and the rows 13,919.8 um2 (release 1.2: 17,866.6
um2). The table gives the standard cells at each stage, from the design
area of each stage's log, over the core (SRAMs included) and over the rows.

===================================  ========  ========  ========  ========  ========
Stage                                Cells     Release   Release   Compact   Compact
                                     compact   1.2       1.2       core      rows
                                     (um2)     core      rows
===================================  ========  ========  ========  ========  ========
Synthesized netlist                  8,141.1   53.5%     45.6%     64.3%     58.5%
Floorplan after the scan swap        9,449.4   59.1%     52.9%     71.0%     67.9%
Start of placement, with tap cells   9,529.4   59.5%     53.5%     71.4%     68.5%
Detailed placement                   9,787.4   60.6%     54.9%     72.8%     70.3%
Clock tree and repair after it       9,927.4   61.2%     55.7%     73.5%     71.3%
Global route and repair              10,020.4  61.6%     56.2%     74.0%     72.0%
===================================  ========  ========  ========  ========  ========

Global placement ended at an overflow of 0.099 with a lowest feasible
density of 0.701 (release 1.2: 0.547) and a half-perimeter wire length of
251,109 um (release 1.2: 253,372 um).

2. Global route and congestion
==============================

The first global route, with the tree and its repair, left an overflow of 4
on M6 (release 1.2: 2, also on M6 over ``u_curve``). All four tiles lie over
the east edge of ``u_curve``, at x 101.5 to 102.6 um and y 33.1 and 39.3 um,
each one track over its capacity of 5 or 6.

::

   M6    257635    60308    23.41%    1 /  0 /  4
   Total 2296302  524805    22.85%    1 /  0 /  4
   Tightest area (106.0, 36.5) (108.3, 38.8) um: 103% of what detailed
   routing can fill

The nets in those tiles run from the statistics and register decode west of
``u_curve`` (x 55 to 92 um) to the gain lookup and the matrix coefficient
registers that placement put in the 12 um channel east of it (x 103 to
109 um), and two are read data of ``u_curve`` itself, whose pins face west.
Over an SRAM only M6 runs horizontally, and at y 32 to 44 um ``u_curve`` and
``u_stage1`` block M2 and M4 on both sides of the channel, so these nets drop
into the channel just east of ``u_curve``. The congestion estimate over the
cells (``runs/027-compact-congestion.png``, RUDY, ``make
build/compact/layout/congestion.png``) shows no other hot spot.

.. image:: 027-compact-congestion.png

3. Worst paths by class
=======================

The table gives the worst setup slack of each class at SS, placed with
ideal clocks, and after the tree, its repair and global routing. The classes
are those of ``make grade-classes`` (``scripts/path_classes.tcl``).

=====================================  =========  ========  ============
Class (start or end)                   Placed     Failing   Global route
=====================================  =========  ========  ============
Reset gate, ``rst_core_n`` to AXI out  -22.4 ps   3         +37.8 ps
AXI and descriptor inputs              +99.9 ps   0         +19.5 ps
AXI, descriptor and interrupt outputs  +44.8 ps   0         +33.0 ps
Register port and crossings            +103.9 ps  0         +92.6 ps
SRAM reads                             +538.9 ps  0         +587.7 ps
SRAM writes                            +107.5 ps  0         +54.7 ps
Clock gate enables                     +206.5 ps  0         +111.4 ps
Matrix multipliers (``u_gamut``)       +4.7 ps    0         +22.2 ps
Gain multipliers (``u_gain``)          +0.7 ps    0         +23.1 ps
Histogram read-modify-write            +14.1 ps   0         +21.6 ps
Reconstruction (lanes and fetch)       +102.7 ps  0         +124.7 ps
Other                                  -6.4 ps    1         +9.8 ps
Whole block                            -22.4 ps   4         +9.8 ps
=====================================  =========  ========  ============

The reset path through the port gate to the AXI outputs misses by 22.4 ps
placed, where the outputs count from the ideal clock, and meets after the
tree (+37.8 ps). After the tree the repair found 88 failing endpoints,
resized 8,674 cells (7,386 of them to a faster Vt), inserted 253 buffers and
835 hold buffers. Every class meets at global route (+9.8 ps, TNS 0).

4. Routed layout
================

``make compact-final`` routed the layout with no violation and a worst
setup slack of +17.0 ps in the flow's report. ``signoff run
signoff/tmo_compact.toml --only slack,clocks,electrical,frozen,placement,
macros,grid,routing,antenna,power,ir,goals`` passed slack, electrical,
frozen, placement, macros, grid, routing, power and ir. Hold at FF is
+2.5 ps. The drop is 2.61% on VDD and 2.18% on VSS, both at the PQ tables
(``u_pq_lut0`` on VDD), within the block's share of 2.70%. The port registers
and the rest of the clocks check are given in run 028, on the layout that
replaced this one.

5. Drop estimate
================

The estimate before layout followed the specification, section 11.2, from
release 1.2's measured drop (VDD 2.63%, VSS 2.33% in run 020). The PQ tables
stand at x 42.6 to 57.2 um, between the VSS straps fed at 42.602 um and the
VDD straps fed at 56.102 um, so their worst distance to a feed point is
9.2 um on VDD and 10.3 um on VSS, against 10.2 and 10.1 um in release 1.2.
Scaling the 8.6 mV of M8 and M9 with that distance, taking the 1.2 GHz
grade's denser PQ grid at its measured gain (about 1.6 mV on VDD and 1.3 mV
on VSS at this load), and adding 0.8 mV for the denser logic gives about
2.40% on VDD and 2.29 to 2.41% on VSS. Without the grid's gain it gives
2.63% and 2.47 to 2.60%. The measured 2.61% on VDD lies at the upper end.

6. Floorplan check
==================

The floorplan check of the compact (``make compact-floorplan``) passed the
outline, SRAM places, keep-outs, channels (narrowest 12.5 um, between
``u_stage1`` and ``u_curve``), one region of rows (13,933.2 um2) and pin order,
and failed the pin sides. Seven AXI read-data pins
(``m_axi_rdata[102]``, ``[112]``, ``[114]`` and ``[116]`` to ``[119]``)
stand east of the die's middle. Release 1.2 packs its read pins two tracks
apart up to 9 nm west of its middle, and the pin script, which pushes each
pin two tracks clear of the one before, moved the group 0.6 um east.

7. Plan
=======

Two changes go into the next run, both judged at global route in a scratch
folder before they were committed.

* The channel between the keep-outs of ``u_curve`` and ``u_stage1`` grows
  from 12 to 16 um, the width of the staging channel between its
  keep-outs. ``u_curve`` moves 4 um west, and the gap to ``u_hist`` shrinks
  from 28.9 to 24.9 um. This gives the nets that drop into the channel more
  tiles.
* The pin script lays out each half of an edge on its own, split at the
  middle, so that no pin crosses to the other half.
