.. ============================================================================
.. 011-idle-power.rst
.. Run record: what the idle block still clocks, and the port gate enables
.. ============================================================================

=============================================
Run 011: Idle Power and the Port Gate Enables
=============================================

Run 008 gave idle standard-cell power of 14.5% of full load at TT, against the
specification's 15%. Removing most hold buffers (run 009) lowers full load by
about 0.18 mW, which would have taken the ratio to about 15.0%. This run found
what the idle block still clocks, from the per-instance power of run 008's
idle run (``build/power/6_final/idle/instances.rpt``), and changed the two
enables that served no function.

1. What idle clocks
===================

The idle run configures and enables the block and sends no descriptor. The
table splits its 1.621 mW. The share of a tree buffer is split evenly over its
fanout, so the rows under the tree are approximate.

==========================================================  ===========  ==========
Cause                                                       Cells        Idle (mW)
==========================================================  ===========  ==========
``clk_core`` tree above the gates                           112 buffers  0.757
of it, to 91 closed clock gates                                          0.309
of it, to 193 always-on flip-flops                                       0.424
of it, to the SRAM clock buffers and the 2 open gates                    0.024
Open gate ``u_desc.u_entry0_gate``                          120 flops    0.245
Open gate ``u_axi_wr.u_port_gate``                          12 flops     0.064
Always-on flip-flops, 90 of them in ``u_hdr``                193          0.269
SRAM clock buffers                                          8            0.188
Closed clock gates                                          91           0.038
Other cells, mostly leakage                                              0.061
Total                                                                    1.621
==========================================================  ===========  ==========

The descriptor entries were clocked whenever the port was ready, although they
load only on an accepting edge. The AXI write port registers were clocked
whenever ``ENABLE`` was set, although nothing moves on that port between
frames. In full load ``u_entry1_gate`` stood open between frames in the same
way, at 0.196 mW.

2. Fix
======

Commit 83406cf opens each descriptor entry gate only on an accepting edge for
that entry (``desc_valid`` and ready), and the AXI write port gate only while
a frame is being taken or has responses due, or while ``m_axi_bready`` is
still low after a reset. The port gate therefore stays open while transfers are
outstanding, which is case 1 of the second review. The path from
``desc_valid`` to the entry gates passes two gates and had +294 ps of setup
slack at global placement.

The bench, coverage and mutants passed (``signoff run --only
lock,design,bench,coverage,mutants``: 16 of 16 bench items, 99.2% of lines,
97.9% of branches, 27 of 30 and 18 of 20 mutants), as did the four-state
check and the equivalence of the placed netlist with the RTL. The design
review table has the finding as row L5.

3. Result
=========

On the final database of run L2 (run 009), ``make power`` gave:

======  =======  =========  =======  =======  ==========
Load    Clock    Registers  Logic    Cells    Share
======  =======  =========  =======  =======  ==========
Idle    1.012    0.281      0.033    1.327    12.5%
Half    1.691    2.095      1.185    4.971    46.8%
Full    3.030    4.830      2.760    10.620   100%
======  =======  =========  =======  =======  ==========

Figures are in mW at TT. Idle fell from 1.621 to 1.327 mW, close to the 1.313
mW that the run 008 figures predicted. The always-on flip-flops and the SRAM
clock buffers were left as they are. They are the next 0.45 mW if the margin
is needed again, but the SRAM clocks then need a gate of their own and a new
place on the tree.
