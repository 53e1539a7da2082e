.. ============================================================================
.. 028-compact-channel.rst
.. Run record: the compact with a 16 um channel at u_curve, routed
.. ============================================================================

=====================================================================
Run 028: The Compact with a 16 um Channel at u_curve, Routed
=====================================================================

The two changes planned in run 027 were made at commit 6a5ad60: the channel
between the keep-outs of ``u_curve`` and ``u_stage1`` is 16 um instead of
12 um (``u_curve`` moves 4 um west, to x = 90.504 um), and the pin script
lays out each half of an edge on its own. Both were first tried in a scratch
folder, where the global route had no overflow. ``make compact-final
compact-classes`` then rebuilt the layout in ``build/compact``. Its final
database (sha256 7cc0e245b9021ed7) equals that of the scratch run.

1. Placement and global route
=============================

The table compares the run with run 027. Areas are standard cells over the
rows (13,919.8 um2).

=====================================  ===========  ===========
Figure                                 Run 027      Run 028
=====================================  ===========  ===========
Start of placement, with tap cells     68.5%        68.5%
Detailed placement                     70.3%        70.3%
Clock tree and repair after it         71.3%        71.3%
Global route and repair                72.0%        71.8%
Half-perimeter wire length, placed     251,109 um   239,460 um
Worst setup slack, placed              -22.4 ps     -2.3 ps
Global route overflow                  4 (M6)       0
Worst setup slack, global route        +9.8 ps      -5.1 ps
Hold buffers after the tree            835          602
=====================================  ===========  ===========

The wider channel took the overflow to 0, and the tightest area of the
global route is now at 97% of what detailed routing can fill, south of
``u_stage1`` (x 131 um, y 6 um). The congestion estimate of ``make
build/compact/layout/congestion.png`` shows no hot spot.

Placed, the histogram read-modify-write misses by 2.3 ps and the reset
gate by 1.0 ps. At global route one endpoint misses, ``m_axi_arready`` to
``u_axi_rd.active``, by 5.1 ps, and every other class meets. Detailed
routing ended with no violation, and the flow's report gives +13.2 ps of
setup slack.

2. Sign-off
===========

``signoff run signoff/tmo_compact.toml -j 8`` passed lock, rebuilt,
placement, grid, size, structure, design, frozen, parasitics, electrical,
corners, equiv, crossings and lvs. It was stopped after lvs, once the
layout in its build folder was being rebuilt for the fix below, so drc,
power, ir, clocks, the bench checks and goals did not finish. The slack
check failed on hold:

::

   fail hold/func/TT: -0.000676 ns, desc_data[4] to u_desc.entry1[4]; 2 of 32993 endpoints miss
   fail hold/func/FF: -0.003702 ns, desc_data[4] to u_desc.entry1[4]; 10 of 32993 endpoints miss,
        by 0.0115 ns in all

Shift mode gives the same. All the misses are descriptor inputs
(``desc_data[3]``, ``[4]`` and ``[117]``) into ``u_desc.entry0`` and
``u_desc.entry1``. At FF their budget starts at the mean clock arrival,
148.9 ps, and the data path is an input buffer and an AND2 (36 ps). The
entry registers are clocked at 172.9 ps, 24 ps after the mean, behind their
own clock gate, which is within the 30 ps of the port register target but
leaves a path of 36 ps short by 3.7 ps. The flow repaired hold at global
route with 5 ps of margin on its estimate. Its final report, with its own
extraction, reads -0.9 ps on the same endpoint (3 endpoints miss), and
sign-off reads -3.3 ps, so the path lost about 9 ps from the estimate and
2.4 ps from the flow's extraction to sign-off's.

3. Own checks
=============

``make compact-checks`` passed every check on this layout:

::

   SCAN PASS: every chain flushed, 4658 shifts
   PASS  clock-path slew within its limit at every pin, and port registers within 30.0 ps of the mean
   HANDOFF CHECK PASS FF: every port within 10 ps (largest 4.00 ps)
   PASS  idle power        12.6% of full  (1.302 of 10.373 mW, limit 15%)
   PASS  half load power   46.9% of full  (4.862 of 10.373 mW, limit 60%)
   PASS  channels (narrowest 15.992 um, between u_stage0 and u_stage1)
   PASS  row regions (one region of 13933.2 um2)
   PASS  pin sides
   PASS  pin order (384 north, 97 south, 133 west, 0 east in the order of tmo.lef)

The clock gate checks passed every bench run with no stage 1 edge in the
wait for a table update, and ``make compact-feeds`` wrote the committed
feed points again from the final layout.

4. Plan
=======

The last misses are mended by a hold repair on the routed database
(``compact/hold_eco.tcl``), as a variant of the flow's last stage. It reads
the flow's extraction at both corners, repairs hold at FF to a margin of
8 ps (the flow's 5 ps and the 2.4 ps that sign-off read lower, rounded up)
without taking setup below 0, legalizes, and routes again only the nets of
new, moved or resized cells. The layout's placement, tree and routing stay
as they are elsewhere.
