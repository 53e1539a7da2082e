.. ============================================================================
.. 020-eco-stage-1-gate.rst
.. Run record: the stage 1 gate ECO of tmo_pq and its sign-off record
.. ============================================================================

================================================================
Run 020: ECO of the Stage 1 Gate of tmo_pq, Sign-off With Record
================================================================

The stage 1 clock gate of ``tmo_pq`` was enabled by ``advance & main_valid``,
so it stayed open while a first pixel waited at the unit's input for a table
update or a register access (``block`` high), and clocked a stage that takes
no data. The clock gate checks count 15,903 such edges in the tables run. The
ECO enables the gate by ``enter`` (``advance & main_valid & ~block``), with the
reset term as before. The RTL and scripts of release 1.1 stay as they are, so
``make`` still rebuilds its final database (sha256 bc24bab2213d721c), and the
ECO is a script on that database.

``make signoff RECORD=1`` then ran in a clean checkout of commit 94b4c52 with
an empty build folder, from 19:36 to 21:07. It rebuilt the base layout and the
ECO, signed off both and ran the project's own checks on both.

1. Why the change is safe
=========================

The two enables differ only at edges where ``advance``, ``main_valid`` and
``block`` are all 1. At such an edge ``enter`` is 0, so ``valid_1`` is loaded
with 0 and ``pixel_read`` is 0, and no table read starts. Stage 2 takes the
stage 1 registers only on ``advance & valid_1``, and a stalled pixel reads its
table word again only while ``valid_1`` is 1. ``valid_1`` returns to 1 only at
an edge where a pixel enters, and that edge opens the gate under both enables.
The stage 1 registers therefore hold the same values under both enables
whenever they are used. The rule is stated in sections 4.2 and 11.1 of the
specification. The rtl and equivalence checks of the ECO configuration
compare the ECO netlist with the patched RTL.

2. The change
=============

``eco/stage_1_gate.patch`` changes the one enable line of ``rtl/tmo_pq.v``
and extends the clock gate checks of ``tb/tmo_gate_checks.sv``. While
``block`` is high, the stage 1 gate may pass no edge, and each run prints
the edges and cycles of the wait and the longest wait's window as FIGURE
lines. ``make eco-sources`` applies the patch to copies under
``build/eco/src``, and ``make`` synthesizes that RTL alone as the reference of
the equivalence check (``build/eco/synth``).

``eco/stage_1_gate.tcl`` works on the routed database of release 1.1.

1. It finds the gate by name, the OR that drives its enable, the AO21 that
   reads the first-pixel flag, ``TABLE_UPDATE`` and the pending access
   (``~block``), and the AND of that term and one OR input (``enter``). The
   other OR input is the reset term. Each query must find exactly one cell.
2. ``enter`` already loads ``valid_1`` and starts the table read, so the OR's
   input B moves from ``advance & main_valid`` (``_017397_``) to ``enter``
   (``_017398_``). No cell is added, resized or moved, so no filler is
   removed.
3. In an incremental global route, the wires of those two nets are destroyed
   and routed again. The detailed router ended with 0 violations in 1.6 s.
4. It connects the supplies and writes the database. The flow's final report
   and GDS merge then run on it as a variant of their own, and ``make eco``
   copies the DEF, GDS and netlist to ``build/eco/layout``.

The counts expected before the run were 0 cells added, removed, resized or
moved, and 2 nets rerouted. The frozen check of the ECO configuration found
exactly these counts (cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 2 in its report), and its goals hold them::

  PASS  frozen       6 of 6 items passed, 448 s
  PASS  goals        7 of 7 items passed, 0 s

The ECO database (sha256 ebf8289ff02e6321) came out the same in two more runs
of the script.

3. Timing of the changed path
=============================

``make eco-timing`` times the gate enable on both layouts at SS and FF with
OpenROAD's extraction and the constraints of mode ``func``. It ran on
databases equal to those of this run. The table gives the slack of the
worst path through the OR's input B, in ps.

=================  ============  ==========
Check              Release 1.1   ECO
=================  ============  ==========
Setup at SS        +461.5        +425.8
Hold at SS         +211.6        +244.7
Setup at FF        +676.4        +658.8
Hold at FF         +95.6         +112.2
=================  ============  ==========

The reset input's paths stay the worst of the enable, at +369.1 ps of setup
at SS and +167.5 ps of hold at FF. The path through ``enter`` gains the AND
gate, about 36 ps at SS, and needed no sizing or buffer.

4. Clock gate check, failing and passing
========================================

With the patched testbench on the unpatched RTL, the tables run failed at
the first cycle of the wait and stopped itself after 50 more cycles, and the
``resets_reg`` run failed 7 times::

  BENCH FAIL tables at 18538.540 ns: u_pq.u_stage_1_gate open while its stage takes no data
  BENCH FAIL tables: 51 failed checks (bench 51, AXI 0, descriptor 0, register port 0)
  FIGURE pq_stage_1_wait_edges 51
  BENCH FAIL resets_reg: 7 failed checks (bench 7, AXI 0, descriptor 0, register port 0)

A copy of the checks with the counters and without the tightened rule gave
the whole count of the unpatched RTL in the tables run, 15,903 edges in
15,903 cycles of waiting. On the patched RTL every run passed, and
``make eco-checks`` of this run printed::

  FIGURE pq_stage_1_wait_edges 0
  FIGURE pq_wait_cycles 15903
  FIGURE pq_wait_start_ns 18539
  FIGURE pq_wait_end_ns 32994

5. Power
========

``make power-eco-table`` gives standard-cell power at TT from gate-level
activity on both routed netlists with their parasitics. It ran outside this
run, on databases equal to those of this run. The tables run is taken whole
(44 to 159,380 ns), and the wait is its longest wait, 18,539 to 32,994 ns.
The table gives the total and its sequential and clock groups in mW, for
release 1.1 (base) and the ECO.

=========  ======  =========  ==========  ======  ========  =========  ======
Run        Base    Base seq.  Base clock  ECO     ECO seq.  ECO clock  Change
=========  ======  =========  ==========  ======  ========  =========  ======
Tables     4.964   2.060      1.968       4.959   2.056     1.966      -0.1%
Wait       3.329   1.147      2.083       3.269   1.103     2.067      -1.8%
Full load  10.528  4.827      3.030       10.528  4.827     3.030      0.0%
Idle       1.327   0.281      1.013       1.327   0.281     1.013      0.0%
Half load  4.933   2.094      1.692       4.933   2.094     1.692      0.0%
=========  ======  =========  ==========  ======  ========  =========  ======

Idle is 12.6% and half load 46.9% of full load on both layouts. In the wait
the 32 stage 1 flip-flops save 44.4 uW and the buffer of the gated branch
14.4 uW. The full, idle and half load runs wait for no table update, so the
gate sees the same enable there.

6. Sign-off
===========

Both configurations passed::

  SIGNOFF PASS tmo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tmo-eco: 30 passed; not applicable: antenna, levels, faults, record

``runs/signoff.csv`` now holds the record of both. The ECO configuration
also passed the rebuilt check on the views made from the ECO database. They
equal those of release 1.1 but for the database named in their headers.

==================================  =============  =============
Figure                              ``tmo``        ``tmo-eco``
==================================  =============  =============
Setup slack, SS (ps)                +23.9          +23.9
Hold slack, FF (ps)                 +2.6           +2.6
Cells at synthesis                  48,496         48,326
Cell area (um2)                     9,953          9,953
Wire length (mm)                    298.7          298.7
Power at TT, sign-off workload      77.955 mW      77.955 mW
Registers proved by rtl             16,077         16,075
Mutants caught                      29 of 30,      29 of 30,
                                    18 of 20       18 of 20
==================================  =============  =============

The ECO's cell count at synthesis is that of the patched RTL synthesized
alone, the reference of its equivalence check. The rtl check left 89 and 91
registers to its random runs, which found no difference. Every own check
passed on both layouts: clock report, four-state check, clock gate checks of
all 12 runs, scan flush in 4,658 shifts, 98.7% of flip-flops gated, 4.9%
SLVT, idle 12.6% and half load 46.9%, and the hand-off views within 3.71,
3.31 and 2.79 ps at SS, TT and FF.

7. Not checked
==============

The failing run of the patched checks on the unpatched RTL was made once by
hand and is not part of ``make``. The power table and the path timing were
made on rebuilt databases equal to this run's, not inside it.
