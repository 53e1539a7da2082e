.. ============================================================================
.. 024-grade-pq-grid.rst
.. Run record: the 1.2 GHz grade with a denser grid over the PQ tables
.. ============================================================================

=================================================================
Run 024: A Denser Grid Over the PQ Tables Brings VDD Within Share
=================================================================

Run 023 left the grade's VDD drop at 2.87%, over the block's share of 2.67%,
with the three PQ tables as the worst nodes. Commit 5d713c4 gives the grade a
grid script of its own (``grade_1g2/pdn.tcl``). It builds the grid of
release 1.2 with the PQ tables left out of the SRAM grid, and adds a grid for
the tables alone whose M5 straps cross their M4 supply pins every 0.54 um
instead of every 1.08 um. M6 to M9 are unchanged, so the supply pins of the
abstract are those of release 1.2. The grid step gave the same 273 notes of
a skipped M4 to M5 via as release 1.2, none of them over the tables.

The grade was laid out again from the floorplan with ``make grade-final``,
and sign-off ran on it with ``--only slack,power,ir,grid,routing,frozen``.
Every one of these checks passed, with the router ending at 0 violations.

1. Drop
=======

The table compares the worst drop of each rail before and after the change.
The load of the analysis is 85.5 mW in both runs.

==============================  ==========  ==========  =============
Figure                          Run 023     Run 024     Block's share
==============================  ==========  ==========  =============
VDD, worst (``u_pq_lut0``)      2.87%       2.61%       2.67%
                                20.1 mV     18.3 mV     18.7 mV
VSS, worst (``u_pq_lut0``)      2.55%       2.35%       2.67%
VDD, worst standard cell        10.0 mV     10.2 mV
==============================  ==========  ==========  =============

Both rails are now within the block's share, VDD by 0.4 mV. The PQ tables
are still the worst nodes, so the margin rests on the typical-only SRAM views
and the 5.5 mW that the analysis adds to each table.

``scripts/power_grades.py``, which holds each grade's drop per rail to its
share, was run on the drop logs of run 023 and failed::

  FAIL  drop of 1g2 on VDD: 2.87% (block's share 2.67%)
  PASS  drop of 1g2 on VSS: 2.55% (block's share 2.67%)

2. Timing
=========

The new grid moved the placement a little. Setup and hold at sign-off are
given below against run 023.

==============  =========  =========  ===============================================
Check           Run 023    Run 024    Worst path in run 024
==============  =========  =========  ===============================================
Setup, func SS  +14.0 ps   +19.8 ps   ``u_curve.u_divider``, ``divisor_single`` to
                                      ``remainder``
Hold, func FF   +0.8 ps    +0.2 ps    ``desc_data[116]`` to ``u_desc.entry1[116]``
Setup, shift    +580 ps    +568 ps    ``u_regport.xfer_req`` to ``u_regs.u_req_sync``
==============  =========  =========  ===============================================

The hold margin at FF is 0.17 ps, on a descriptor input whose minimum input
delay is 0. The flow repairs hold with a margin of 5 ps on its own estimate,
which sign-off's extraction reads about 5 ps lower on this path. It is listed
as a weakness of the grade.
