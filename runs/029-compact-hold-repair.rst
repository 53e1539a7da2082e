.. ============================================================================
.. 029-compact-hold-repair.rst
.. Run record: hold repair on the routed compact
.. ============================================================================

=====================================================================
Run 029: Hold Repair on the Routed Compact
=====================================================================

Run 028 left 10 descriptor inputs 3.7 ps short of hold at FF. Commit
2fb8068 adds a hold repair on the routed database (``compact/hold_eco.tcl``)
as a variant of the flow's last stage, named in ``compact/config.mk``.
``make compact-final`` runs it on the flow's final database, then the
flow's final report and GDS merge on the result. Its database is
82b73bc44eb82a88, and commit 6166a39 holds the hand-off views written from
it.

1. The repair
=============

The script reads the flow's final extraction at SS and FF with the layout's
final constraints, removes the fill, and repairs hold with a margin of 8 ps
and no setup margin given up. It then legalizes, destroys the wires of every
net of a new, moved or resized cell, and routes those nets again with an
incremental global route and a detailed route.

::

   worst slack min -0.93          (flow's extraction, before)
   worst slack max 13.24
   hold violations before: 3
   [INFO RSZ-0046] Found 140 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 945 hold buffers.
   worst slack min 11.25          (after, new wires estimated)
   worst slack max 14.35
   cells added 945, moved or resized 509, nets routed again 2581

The detailed route left 3 violations after its first pass and none at the
end. The flow's final report on the result has no hold violation and
+14.8 ps of setup slack. The design area grew from 14,408 to 14,448 um2.
The margin of 8 ps reached 140 endpoints, and 945 buffers are more than the
10 endpoints that sign-off found short needed. They take 0.3% of the core.

2. Sign-off
===========

``signoff run signoff/tmo_compact.toml -j 8`` on this layout passed lock,
rebuilt, placement, grid, size, structure, design, frozen, parasitics,
electrical, slack, corners, crossings, equiv, lvs, exceptions, clocks,
constrained, sdc, bench, coverage, rtl, routing, macros, gatesim, power, drc
and mutants (survivors 21, 92 and 95, as for release 1.2). The kernel then
stopped it for lack of memory, while the record run of run 030 was running
beside it, so ir, goals, levels, faults and record did not run. Run 030
gives them.

``make compact-checks`` passed every own check:

::

   SCAN PASS: every chain flushed, 4658 shifts
   HANDOFF CHECK PASS SS: every port within 10 ps (largest 2.45 ps)
   HANDOFF CHECK PASS TT: every port within 10 ps (largest 2.07 ps)
   HANDOFF CHECK PASS FF: every port within 10 ps (largest 1.86 ps)
   PASS  gated flip-flops        98.7%  (15960 of 16166, limit at least 90.0%)
   PASS  SLVT cells               4.8%  (2631 of 54366 standard cells, limit at most 28.0%)
   PASS  idle power        12.5% of full  (1.302 of 10.389 mW, limit 15%)
   PASS  half load power   46.9% of full  (4.869 of 10.389 mW, limit 60%)
   FLOORPLAN CHECK PASSED

The repair raised full-load standard-cell power from 10.373 to 10.389 mW
(run 028), and left every other own check as it was. The clock gate checks,
the scan flush and the feed points passed as in run 028.
