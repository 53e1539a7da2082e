.. ============================================================================
.. 022-grade-placement.rst
.. Run record: the 1.2 GHz speed grade placed, worst paths by class
.. ============================================================================

====================================================================
Run 022: The 1.2 GHz Speed Grade Placed, Worst Paths by Class
====================================================================

The function of release 1.2, the stage 1 gate ECO included, was synthesized
for 833 ps and placed on the floorplan of release 1.2 with the grade's
constraints (``CORE_PERIOD_PS=833``), scan flip-flops and clock gates in, OCV
derates and the specification's uncertainty. ``make grade-place`` copies the
patched sources to ``build/1g2/src``, and ``grade_1g2/config.mk`` fixes the
die and core of release 1.2 (191.658 x 129.112 um, core from (2.052, 2.160)
to (189.648, 126.900)) and places all 614 signal pins where
``handoff/tmo.lef`` has them. The placement stage forgets the floorplan's pin
script and runs the pin placer, so the same script puts the pins back before
global placement. A first try without that moved 576 pins (the frozen check
of sign-off listed them), and was laid out again.

The run was made at commit e47c0e0. No layout setting of release 1.2 was
changed. The path report is ``make grade-classes``
(``scripts/path_classes.tcl``), which sorts every failing or worst endpoint
by the start and end pins of its worst path.

1. Synthesis and placement
==========================

The following table compares the grade with release 1.2, whose layout is
that of release 1.1 with the ECO (run 020). Synthesis reports its worst
slack without wires, so it only ranks netlists.

=============================  ==============  ==============
Figure                         Release 1.2     1.2 GHz grade
=============================  ==============  ==============
Period                         909 ps          833 ps
Cells after synthesis          48,504          48,770
Worst slack at synthesis       -129.8 ps       -126.3 ps
Design area after placement    14,224 um2      14,253 um2
Utilization after placement    60.9%           61.1%
=============================  ==============  ==============

2. Worst paths by class
=======================

The table gives the worst setup slack of each class at SS, placed with ideal
clocks, and after the clock tree, its repair and global routing, with the
tree's latencies and the port delays counted from its mean arrival. The
count is of failing endpoints. The classes are tried in the order listed, so
a path from an AXI input into a clock gate counts as ``axi_ready``.

=====================================  =========  ========  ============
Class (start or end)                   Placed     Failing   Global route
=====================================  =========  ========  ============
Reset gate, ``rst_core_n`` to AXI out  +13.4 ps   0         +51.1 ps
AXI and descriptor inputs              +78.9 ps   0         +27.5 ps
AXI, descriptor and interrupt outputs  +31.3 ps   0         +7.6 ps
Register port and crossings            +131.1 ps  0         +96.8 ps
SRAM reads                             +466.3 ps  0         +545.4 ps
SRAM writes                            +119.6 ps  0         +82.8 ps
Clock gate enables                     +243.8 ps  0         +133.0 ps
Matrix multipliers (``u_gamut``)       -5.6 ps    2         +29.7 ps
Gain multipliers (``u_gain``)          -19.6 ps   2         +12.4 ps
Histogram read-modify-write            +0.2 ps    0         +12.9 ps
Reconstruction (lanes and fetch)       +94.4 ps   0         +89.6 ps
Other                                  -42.4 ps   21        +7.6 ps
Whole block                            -42.4 ps   25        +7.6 ps
=====================================  =========  ========  ============

The worst placed path is the OETF segment code of ``u_oetf.u_red``
(``fraction_2[2]`` to ``code[5]``), 42.4 ps short. The multipliers miss by
5.6 and 19.6 ps. The total negative slack is 692 ps over 25 endpoints. After
the tree the flow's repair found 90 failing endpoints at -54.2 ps and -1,580
ps in total, and ended at +14.5 ps with 8,042 cells resized (6,879 of them
to a faster Vt), 437 buffers inserted and 411 removed. Global routing left
no overflow and +7.6 ps (TNS 0).

The reset path of the S4 finding, ``rst_core_n`` through the port gate to the
AXI valid outputs, has +13.4 ps of the 291 ps placed and +51.1 ps after the
tree, where the outputs count from the mean arrival. It needs no change of
its own.

3. Drop estimate
================

The drop of release 1.2 (run 020) scaled to the grade's load gives the
first estimate. The load grows by 9.4% (85.4 against 78.0 mW, standard cells
and SRAM clock power with the clock, SRAM load 5.5 instead of 5 mW), and the
SoC grid's share grows with it, which leaves the block 2.67% (specification,
section 13.5).

====  ===========  ========  =============  ======
Rail  Release 1.2  Grade     Block's share  Margin
====  ===========  ========  =============  ======
VDD   2.63%        2.88%     2.67%          -0.21%
VSS   2.33%        2.55%     2.67%          +0.12%
====  ===========  ========  =============  ======

In run 020 the worst VDD nodes are the supply pins of the three stacked PQ
tables (18.4 mV), and the worst standard cell, beside them, sees 8.6 mV. The
estimate misses the share on VDD by 1.4 mV.

4. Plan
=======

Every class meets timing at global route without a change at its cause, so
the grade goes on to detailed routing and sign-off with release 1.2's layout
settings. The drop is measured at sign-off on the routed grade. If VDD
misses the share there, the grade's grid gets more metal on the straps up to
M7 over the PQ tables, since M8 and M9 carry the frozen supply pins.
