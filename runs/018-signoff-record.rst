.. ============================================================================
.. 018-signoff-record.rst
.. Run record: make signoff RECORD=1 from a clean checkout of e13c0fc
.. ============================================================================

===============================================================
Run 018: Sign-off With the Figures Record From a Clean Checkout
===============================================================

``make signoff RECORD=1`` ran in a clean checkout of commit e13c0fc with an
empty build folder. That commit holds the RTL of 83406cf, the SRAM clock lead
and the hold repair of run 015, the hand-off models of run 016, the Booth
cases of run 017 and the views of the trial layout L5. The run rebuilt the
block from synthesis to the GDS and the hand-off views, ran the whole
sign-off with ``--record`` and then the project's own checks. The final
database equals that of L5 (sha256 bc24bab2213d721c).

1. Verdict
==========

The sign-off passed. The rebuilt check found the committed views equal to the
ones just built, and the record check wrote ``runs/signoff.csv``::

  PASS  rebuilt      6 of 6 items passed, 3 s
  PASS  slack        42 of 42 items passed, 437 s
  PASS  lvs          7 of 7 items passed, 607 s
  PASS  routing      6 of 6 items passed, 804 s
  PASS  gatesim      24 of 24 items passed, 1055 s
  PASS  drc          3 of 3 items passed, 1118 s
  PASS  clocks       16 of 16 items passed, 1149 s
  PASS  mutants      2 of 2 items passed, 1229 s
  PASS  power        4 of 4 items passed, 1406 s
  PASS  ir           2 of 2 items passed, 1600 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS tmo: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run was not made with ``--release``, so it is no release. The next commit takes ``runs/signoff.csv`` of this run into the repository.

2. Figures
==========

The table compares run 013 with this run.

==============================  =============  =============
Figure                          Run 013        Run 018
==============================  =============  =============
Cells at synthesis              48,496         48,496
Setup slack, SS (ps)            +13.9          +23.9
Hold slack, FF (ps)             +7.8           +2.6
Hold buffers                    2,690          894
Placed cells                    55,561         53,753
Cell area (um2)                 10,111         9,953
Utilization after repair        62.4%          61.8%
Die (um)                        191.7 x 129.1  191.7 x 129.1
Wire length (mm)                301.9          298.7
Clock skew, SS (ps)             43.3           36.3
Port register skew, SS (ps)     18.7           17.5
SRAM clock offset, SS (ps)      +25.6          -42.5
Clock-path transition, SS (ps)  67.6           67.3
Drop, VDD and VSS               2.63%, 2.33%   2.63%, 2.33%
Power in sign-off, TT (mW)      78.0           78.0
Idle power, share of full       12.5%          12.6%
Half-load power, share of full  46.8%          46.9%
Mutants caught, all / control   27/30, 18/20   29/30, 18/20
==============================  =============  =============

Hold slack is +2.6 ps at FF in both modes, and +12.1 ps at SS. The repair
now leaves no endpoint padded beyond its margin of 5 ps, and the largest loss
from the repair's estimate to extraction was 2.4 ps (run 015).

Other notes of the run: the DRC deck ran on 52 of the die's 260 windows, and
89,912 stock markers in 15 rules are not judged. The rtl check proved all but
49 of 49,432 compare points, which rest on 20,000 random cycles. Mutants 21,
92 and 95 survived (runs 012 and 017). Timing and power through the SRAMs
rest on typical-only views and are estimates.

3. Own Checks
=============

After sign-off the run made the project's own checks on the final layout.

Every one passed, so ``make signoff`` ended without an error.

==================  =========================================================
Check               Result
==================  =========================================================
Clock report        both modes: all 18,444 pins of the ``clk_core`` tree and
                    123 of ``clk_reg`` read at SS, TT and FF; worst 67.3 ps
                    at SS (``clkbuf_5_37__f_clk_core/A``), limit 80 ps; all
                    16,166 registers reached in both modes; port registers
                    within 17.5 ps of the mean; SRAM clock pins up to 42.5 ps
                    ahead of the mean at SS
Four-state check    control outputs known in 843 ``clk_core`` and 146
                    ``clk_reg`` cycles
Clock gate checks   all 12 bench runs
Scan flush          every chain flushed in 4,658 shifts (chains of 2,297,
                    2,296 and 80)
Netlist shares      98.7% of flip-flops gated, 4.9% SLVT cells
Power ratios        idle 12.6%, half load 46.9%
Hand-off views      every port within 10 ps: largest 3.71 ps at SS, 3.31 ps
                    at TT, 2.79 ps at FF
==================  =========================================================

4. Power
========

``make power`` took the bench runs of ``tools/power.mk`` on the routed
netlist of the final database with extracted parasitics, as in run 013. The
table gives the results in mW at TT.

======  ==========  =========  =======  ==============  ==========  =======================
Load    Clock tree  Registers  Logic    Standard cells  SRAMs       Share of full (limit)
======  ==========  =========  =======  ==============  ==========  =======================
Full    3.030       4.827      2.671    10.528          27.675      reference
Half    1.692       2.094      1.147    4.933           27.669      46.9% (at most 60%)
Idle    1.013       0.281      0.033    1.327           27.665      12.6% (at most 15%)
======  ==========  =========  =======  ==============  ==========  =======================

Full-load cell power fell from 10.620 to 10.528 mW with the 1,796 fewer hold
buffers, mostly in the logic. The idle share rose from 12.5% to 12.6%,
because the idle power stayed while the full load fell. The SRAM column rests
on the typical-only views of the macros and is an estimate.
