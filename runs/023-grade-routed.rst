.. ============================================================================
.. 023-grade-routed.rst
.. Run record: the 1.2 GHz grade routed, sign-off checks and own checks
.. ============================================================================

=====================================================================
Run 023: The 1.2 GHz Grade Routed, Timing Met, Drop Over Its Share
=====================================================================

``make grade-final`` took the placement of run 022 through the clock tree,
repair, global and detailed routing and the GDS merge, with the layout
settings of release 1.2 (commit e47c0e0). The router ended with no
violation. Sign-off then ran on the grade's layout in parts, with ``--only``
(the settings of commit 4e91e68, which name the grade's power run), and
``make grade-checks`` ran the project's own checks on it. No whole sign-off
run was made.

1. Sign-off checks
==================

Excerpt of the two runs (``--only slack,clocks,electrical,frozen,routing``
and ``--only power,ir``)::

  PASS  frozen       4 of 4 items passed, 225 s
  PASS  electrical   13 of 13 items passed, 309 s
  PASS  slack        42 of 42 items passed, 312 s
  PASS  routing      6 of 6 items passed, 524 s
  PASS  clocks       16 of 16 items passed, 1159 s
  PASS  power        4 of 4 items passed, 1076 s
  PASS  ir           2 of 2 items passed, 1372 s

The worst slacks are given below with their paths.

==============  =========  ===============================================
Check           Slack      Path
==============  =========  ===============================================
Setup, func SS  +14.0 ps   ``m_axi_arready`` to ``u_axi_rd.active``
Hold, func FF   +0.8 ps    ``desc_data[85]`` to ``u_desc.entry1[85]``
Setup, shift    +580 ps    ``u_regs.xfer_ack`` to ``u_regport.u_ack_sync``
Hold, func SS   +18.1 ps   scan path into ``u_axi_rd.slot0_addr[0]``
==============  =========  ===============================================

The tree reaches the registers at 228.8 ps at SS with 25.9 ps of skew, the
port registers lie within 8.6 ps of the mean arrival, and the clock pins see
at most 43.7 ps of slew at typical. The frozen check found no change of
ports, pins, pin order or outline against release 1.2.

2. Own checks
=============

Every own check passed on the grade's layout.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Four-state check after reset           control outputs known in 843 core cycles
Clock gate checks, 12 bench runs       pass; 0 stage 1 edges in 15,903 wait cycles
Scan flush                             every chain flushed in 4,658 shifts
Flip-flops behind clock gates          98.7% (15,960 of 16,166)
SLVT cells                             8.2% (4,426 of 53,968)
Clock-path slew, port registers        pass at every corner in both modes
Idle power, TT                         12.2% of full load (1.416 of 11.597 mW)
Half-load power, TT                    46.5% of full load (5.393 of 11.597 mW)
Hand-off views against the flat block  within 2.1, 2.5 and 2.4 ps at SS, TT, FF
Abstract's pins                        all 616 equal to those of release 1.2
=====================================  ==========================================

3. Drop
=======

The whole block drew 85.6 mW in the drop analysis, against 78.6 mW in run
020. The drop is given below against the block's share of the 3% at the
grade's load (specification, section 13.5).

====  ========  =============  ======
Rail  Drop      Block's share  Margin
====  ========  =============  ======
VDD   2.87%     2.67%          -0.20%
VSS   2.55%     2.67%          +0.12%
====  ========  =============  ======

Both rails pass sign-off's 3%, but VDD misses the share by 1.4 mV, as
estimated in run 022. The worst VDD nodes are the supply pins of the three
PQ tables (20.1, 19.2 and 17.9 mV), and the worst standard cell, beside them,
sees 10.0 mV. The patch of grid over the tables therefore carries about half
of the drop, between the M6 straps and the tables' M4 pins. The vias there
count most: the sign-off analysis takes 11.8 ohm for each V4 and V5 cut.

The fix is a grid for the PQ tables alone in the grade, with M5 straps twice
as dense as over the other SRAMs (pitch 0.54 um), so that the M4 to M5 and
M5 to M6 cuts over the tables double. M8 and M9 stay as they are.
