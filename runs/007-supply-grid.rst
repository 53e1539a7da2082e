.. ============================================================================
.. 007-supply-grid.rst
.. Run record: supply grid against the drop at the PQ tables
.. ============================================================================

======================================================
Run 007: Supply Grid Against the Drop at the PQ Tables
======================================================

Run 006 left the static drop as the one failure of the layout: 48.2 mV
(6.9%) on VDD and 42.5 mV (6.1%) on VSS, both at the stacked PQ tables,
against a limit of 21 mV. This run found the cause and changed the grid.

1. Cause
========

The drop map of run 006 was under 14 mV everywhere except at the SRAMs, and
it peaked inside the three PQ tables. Sign-off puts each SRAM's power (8.1 mW
with the 5 mW of the specification) into the grid at one node near its
centre. A PQ table is 14.6 x 6.0 um, so one pair of M6 straps at 5.4 um
crosses it, and the M8 and M9 straps ran only every 10.8 um for each supply.
The current of a table therefore left through one M6 strap and a long way on
thin M9, while the 33.6 um tall register file, crossed by six M6 pairs, saw
14 mV.

The drop with the SRAMs' power alone matched the whole run to 0.4 mV
(47.8 mV against 48.2 mV on VDD), so each grid below was judged by the same
analysis as sign-off's, on the floorplan, with the SRAMs' power only. Each
try took three minutes.

2. Tries
========

The table gives the worst drop of each try with the SRAMs' power alone.

=====  ==========================================================  =======  =======  ===============
Try    Grid                                                        VDD mV   VSS mV   Router markers
=====  ==========================================================  =======  =======  ===============
base   run 006: M6 every 5.4 um, M7 to M9 every 10.8 um            47.8     42.0     0
v1     base, M6 straps every 1.35 um in the SRAMs' own grid        34.5     47.2     n/a
v4     v1, M7 to M9 every 5.4 um                                   17.0     15.3     128 (V6 cut)
v5     v4 without the SRAMs' M6 straps                             31.0     22.4     n/a
v8     M6 every 2.7 um, M7 to M9 every 5.4 um                      18.2     16.2     0
=====  ==========================================================  =======  =======  ===============

Try v4 was best on drop, but its SRAM grid split an M7 strap that ran along
the edge of ``u_stage0``, and the grid generator laid overlapping V6 arrays
on both parts: 128 cut-spacing markers on VSS at x = 172.5 um. The repair of
supply vias removed none, and no offset of the M7 straps keeps clear of every
SRAM edge with margin. Try v8 doubles the M6 straps of the core grid instead,
which the SRAMs share, and routed with no marker.

3. Result
=========

The layout of try v8 routed with no marker and no overflow, with +11.1 ps of
setup slack at global route and +10.0 ps of hold at FF after repair. The
bump points of sign-off were moved onto the new M9 straps (189 points). The
flow's own drop analysis, fed over all M9 straps at SS, fell from 21.3 mV to
12.8 mV on VDD.

=========================  ===========  ===========
Figure                     Run 006      Try v8
=========================  ===========  ===========
Drop, SRAMs alone, VDD     47.8 mV      18.2 mV
Drop, SRAMs alone, VSS     42.0 mV      16.2 mV
Flow's drop at SS, VDD     21.3 mV      12.8 mV
Router markers             0            0
Setup slack, global (ps)   +29.8        +11.1
=========================  ===========  ===========

The whole sign-off of this grid is the next run. The margin left to 21 mV is
about 3 mV, so the drop at the PQ tables stays the figure to watch.
