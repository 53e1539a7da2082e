.. ============================================================================
.. 009-hold-repair.rst
.. Run record: hold buffers by cause, chain order and the SRAM clock feed
.. ============================================================================

===============================================================
Run 009: Hold Buffers by Cause, Chain Order and SRAM Clock Feed
===============================================================

Run 008 added 8,362 hold buffers (6,711 after the tree and 1,651 at global
route), and utilization grew from 59.7% at the start of placement to 64.5%.
This run counted the buffers by the path they delay, removed the cause, and
moved the SRAM clock buffers off the end of their long feed wires. The
layouts were built with ``make BUILD=build/L1`` and ``make BUILD=build/L2``
from commit 83406cf (RTL with the idle fix of the same day, flow of commit
8855931). Both gave the same netlist and the same figures.

1. Cause
========

``make hold-buffers`` (``scripts/hold_buffers.tcl``) follows each chain of
hold buffers from its driver to the pins at its end. A scan hop is a chain
that ends on an SI pin and starts at a scan flip-flop. It is counted under
one clock gate when both flip-flops take their clock through the same gate.
On the final database of run 008 it printed::

  Class                           Endpoints    Buffers
  functional, into a register           319        697
  functional, into a register, from a port         41        124
  functional, into a register, from logic        524       1067
  functional, into an SRAM, from logic         89        243
  scan, from a port                      27         43
  scan, one gate, two leaves              4          5
  scan, two gates                      5650       6183
  hold buffers 8362

Hops under one gate needed 5 buffers in all, and hops between two gates
6,183. The chains of run 008 were stitched by location alone, so neighbouring
flip-flops hung on different gates, whose branches of the tree differ by up to
22 ps at FF. A hop has no logic, so each such hop needed a buffer. The 10 ps
hold margin of the flow, on top of the 8 ps of uncertainty, added to it.

2. Fix
======

``flow/scan_stitch.tcl`` now orders the flip-flops of each domain by clock
gate: the flip-flops of one gate follow each other in columns of 5 um, and
the gates follow each other along columns of 20 um by the centre of their
flip-flops. Chains are cut from that order in equal lengths, and the rule that
no chain ends on a first synchronizer stage still holds. The 217 gate groups
of ``clk_core`` give about 220 changes of gate in all.

The hold margin of the repair fell from 10 ps to 5 ps. Run 008 was repaired
to 10 ps and reached +6.4 ps at sign-off, so no path lost more than 3.6 ps
between the repair's estimate and extraction (section 9.8 of the
specification).

The SRAM clock buffers stood beside their SRAMs and took their input from the
leaf driver's input net over up to 47 um of wire, from a tree buffer as small
as BUFx5. At SS that input saw 94.9 ps of transition. Moving the buffer to the
feeding driver made the buffer drive the wire and the SRAM pins together, and
the SRAM clocks came up to 28 ps later at FF, which took the hold buffers
into the SRAMs from 243 to 480. The buffer now stays beside the SRAM, and a
BUFx12f repeater beside the tree node one level higher drives the wire to it,
so the SRAM clock keeps its depth. The buffer inputs then see 11 to 17 ps of
transition at SS (placement estimate), and the SRAM clocks arrive at FF within
197 to 220 ps, against 201 to 214 ps in run 008.

3. Result
=========

On the final database of run L2 the count printed::

  Class                           Endpoints    Buffers
  functional, into a register           355        791
  functional, into a register, from a port         19         49
  functional, into a register, from logic        827       1510
  functional, into an SRAM, from logic        147        255
  scan, from a port                      11         25
  scan, one gate, two leaves              9          9
  scan, two gates                        43         51
  hold buffers 2690

The table compares run 008 with run L2. Slack and checks come from
``signoff run --only slack,electrical`` on run L1, which is the same layout.

===============================  ===========  ===========
Figure                           Run 008      Run L2
===============================  ===========  ===========
Hold buffers after the tree      6,711        1,622
Hold buffers at global route     1,651        1,068
Hold buffers in all              8,362        2,690
Instances, without fill          64,686       58,763
Utilization after repair         64.5%        62.4%
Setup slack, SS (ps)             +13.7        +13.9
Hold slack, FF (ps)              +6.4         +7.8
Chain lengths                    6 x 2,297,   6 x 2,297,
                                 2,296, 80    2,296, 80
Full-load cell power, TT (mW)    11.157       10.620
Idle power, share of full        14.5%        12.5%
Half-load power, share of full   48.3%        46.8%
===============================  ===========  ===========

The power figures of run L2 come from ``make BUILD=build/L2 power`` on its
final database with extracted parasitics. They also carry the idle fix of
commit 83406cf (run 011), so the table does not separate the two changes. The
hold buffers took about 0.18 mW of the full load in run 008.

Slew, capacitance and fanout passed with the new 80 ps clock-path limit in
both modes. The functional hold buffers rose from 2,131 to 2,605 despite the
smaller margin. The new entry gates of the descriptor port take their enable
from ``desc_valid``, whose minimum input delay is 0, which accounts for part of
this. The rest was not traced in this run.

4. Whole sign-off of run L2
===========================

``signoff run signoff/tmo.toml -D build=build/L2`` then ran every check on
the L2 layout, with the bench of the working tree at the time. Every check of
the layout passed::

  PASS  slack        42 of 42 items passed, 1024 s
  PASS  clocks       16 of 16 items passed, 2361 s
  PASS  drc          3 of 3 items passed, 2197 s
  PASS  ir           2 of 2 items passed, 2602 s
  PASS  goals        2 of 2 items passed, 0 s
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL tmo (not signed off): 28 passed; failed: rebuilt; open: record

The rebuilt check failed because the committed hand-off views were still
those of run 008 (run 010). The drop was 2.63% on VDD and 2.33% on VSS, the
clock skew 43.3 ps and the port register skew 18.7 ps at SS, and the die
191.7 x 129.1 um (24,745 um2, goal at most 24,760).
