.. ============================================================================
.. 013-signoff-record.rst
.. Run record: make signoff RECORD=1 from a clean checkout of 52d7541
.. ============================================================================

===============================================================
Run 013: Sign-off With the Figures Record From a Clean Checkout
===============================================================

``make signoff RECORD=1`` ran in a clean checkout of commit 52d7541 (RTL of
83406cf, flow of 8855931, clock report of 52d7541), with an empty build
folder. It rebuilt the block from synthesis to the GDS and the hand-off
views, ran the whole sign-off with ``--record``, and then the project's own
checks. The layout is the one of run 009 (L2): the final database has the
same sha256 (466934ab1021c078).

1. Verdict
==========

Every check of the design and the layout passed. The two failures were
expected. The committed hand-off views were still those of run 008 (run
010), so the rebuilt check found them different from the ones just built.
The record check wrote ``runs/signoff.csv``, so the pending row that held it
open had nothing left under it::

  PASS  slack        42 of 42 items passed, 350 s
  PASS  clocks       16 of 16 items passed, 1028 s
  PASS  drc          3 of 3 items passed, 1035 s
  PASS  mutants      2 of 2 items passed, 1090 s
  PASS  ir           2 of 2 items passed, 1425 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row tmo:record: remove the row
          note: 17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL tmo (not signed off): 28 passed; failed: rebuilt, record

Commit 667ca94 then took ``runs/signoff.csv`` and the views of this run into
the repository and emptied ``signoff/pending``. Run 014 rebuilt the block from
that commit.

2. Figures
==========

The table compares run 008 with this run.

==============================  =============  =============
Figure                          Run 008        Run 013
==============================  =============  =============
Cells at synthesis              48,564         48,496
Setup slack, SS (ps)            +13.7          +13.9
Hold slack, FF (ps)             +6.4           +7.8
Hold buffers                    8,362          2,690
Placed cells                    61,484         55,561
Cell area (um2)                 10,599         10,111
Utilization after repair        64.5%          62.4%
Die (um)                        191.7 x 129.1  191.7 x 129.1
Wire length (mm)                343.1          301.9
Clock skew, SS (ps)             39.1           43.3
Port register skew, SS (ps)     18.4           18.7
SRAM clock offset, SS (ps)      +44.5          +25.6
Clock-path transition, SS (ps)  94.9           67.6
Drop, VDD and VSS               2.63%, 2.33%   2.63%, 2.33%
Power in sign-off, TT (mW)      78.6           78.0
Idle power, share of full       14.5%          12.5%
Half-load power, share of full  48.3%          46.8%
==============================  =============  =============

Other notes of the run: the DRC deck ran on 52 of the die's 260 windows, and
89,807 stock markers in 14 rules are not judged. The rtl check proved all but
49 of 49,432 compare points, which rest on 20,000 random cycles. Mutants 18,
21, 92 and 95 survived (run 012).

3. Own checks
=============

After sign-off the run made the project's own checks on the final layout,
one after the other. Each passed but the check of the hand-off views.

==================  =========================================================
Check               Result
==================  =========================================================
Clock report        both modes: every one of 18,444 pins of the ``clk_core``
                    tree and 123 of ``clk_reg`` read at SS, TT and FF; worst
                    67.6 ps at SS (``clkbuf_5_37__f_clk_core/A``), limit
                    80 ps; port registers within 18.7 ps of the mean
Four-state check    control outputs known in 843 ``clk_core`` and 146
                    ``clk_reg`` cycles
Clock gate checks   all 12 bench runs
Scan flush          every chain flushed in 4,658 shifts (chains of 2,297,
                    2,296 and 80)
Netlist shares      98.7% of flip-flops gated, 5.8% SLVT cells
Power ratios        idle 12.5%, half load 46.8%
Hand-off views      failed at SS and TT: 3 of 612 ports over 10 ps (run 014)
==================  =========================================================

In mode ``shift`` the clock report now reaches all 16,166 registers, as in
``func``. The constants on ``scan_en`` and ``test_mode`` reach every clock
gate's SE pin, and OpenSTA turns off the gate's one unconditional rising arc
when a conditional arc between the same pins is true, so before this the
timer reached only the 193 ungated registers of ``clk_core``. The report lifts
those constants, disables the closed-gate arc, and checks that each gate's
unconditional fall equals the open gate's, which holds for the one gate cell
of the design (``ICGx2_ASAP7_75t_R``) in its Liberty at every corner.

4. Power
========

``make power`` takes the bench runs named in ``tools/power.mk``: full load is
``test=workload``, half load ``test=halfload`` (the same three frames at twice
the frame period, 4K60) and idle ``test=idle`` (configured and enabled, no
descriptor), all on the ``workload`` case at the 909 ps period. A short RTL
run of each gives its window, and the routed netlist of the final database,
simulated with the kit's cell models from random flip-flop values, gives the
activity of that window. The power is then read at TT with parasitics
extracted from the same database. The table gives the results in mW.

======  ==========  =========  =======  ==============  ==========  =======================
Load    Clock tree  Registers  Logic    Standard cells  SRAMs       Share of full (limit)
======  ==========  =========  =======  ==============  ==========  =======================
Full    3.030       4.830      2.760    10.620          27.675      reference
Half    1.691       2.095      1.185    4.971           27.669      46.8% (at most 60%)
Idle    1.012       0.281      0.033    1.327           27.665      12.5% (at most 15%)
======  ==========  =========  =======  ==============  ==========  =======================

The SRAM column rests on the typical-only views of the macros and is an
estimate. The sign-off power check, on the workload alone and with 5 mW added
to each SRAM, gave 78.0 mW in all.
