.. ============================================================================
.. 044-mended-layouts.rst
.. Run record: the four layouts of the mended RTL
.. ============================================================================

============================================
Run 044: The Four Layouts of the Mended RTL
============================================

The mended register front end and bin count change the netlist of every
configuration, so every layout was made again from the RTL. The runs below
were made in the working build on commits 2f1ad2d to 22f72e4, each layout in
a few minutes, and each judged by sign-off's ``slack`` and ``electrical``
groups alone (about 4 minutes a configuration).

1. The ECO No Longer Applies
============================

The first layout of the mended RTL kept release 1.1's scheme: the RTL
without the stage 1 gate change, laid out, then the ECO script on its
routed database. The script stopped at once::

    Error: stage_1_gate.tcl, 75 expected one reader of the hold registers, found 0

Synthesis of the new netlist no longer forms the hold condition in one
cell that reads all three registers, which the script looks for. Rather
than write a second metal ECO for a layout that is made anew anyway, the
ECO's RTL and testbench change went into ``rtl/`` and ``tb/`` (commit
fbd2258), and the 1.1 GHz block became the flow's own layout of them. The
ECO's patch and scripts stay in ``eco/``.

2. Outline and Pins
===================

Sized from 54% of the new netlist's area (12,550.985 um2 with the SRAMs),
the 1.1 GHz block came out 191.617 x 129.084 um instead of
191.658 x 129.112 um, and its pin placer moved every pin: the first pin of
the abstract from y 71.136 to 55.968 um. The 1.2 GHz grade and the gated
SRAM clocks place their pins from the committed abstract, and the SoC's
slot expects it, so the new abstract would have broken both. The block now
sets release 1.1's die and core and places every pin from the committed
abstract, as the grade did (commit 22f72e4). The four new abstracts have
every pin of the views that they replace, and the three full-size outlines
are 191.658 x 129.112 um.

3. Hold at the 1.1 GHz Block
============================

After the flow's repair at global route, sign-off found one end short of
hold at FF::

    fail hold/func/FF: -0.001883 ns (at least 0), scan_in[2] to u_fetch.gen_slot[22].beat[23]$_DFF_P_/SI

The compact's hold repair on the routed database now runs on the 1.1 GHz
block too, with the flow's margin of 5 ps (``flow/hold_repair.tcl``). Its
first runs showed two faults of the script. It read the libraries without
the flow's dont-use list, and on the compact it placed HB1xp67 buffers, two
of which drove PQ table write data at 420 ps of slew at SS against the
limit of 320. It also ran without the flow's repair arguments and padded
ends that already met the margin. Both are mended.

=====================================  ===============  ===============
Hold repair on the routed database     Before           After
=====================================  ===============  ===============
1.1 GHz block, buffers for 7 ends      922              7
Compact, buffers                       1,168            59
Compact, pins over the slew limit      2                0
=====================================  ===============  ===============

With the kept outline the block's final repair placed 9 buffers.

4. Sign-off Slack
=================

The slack and electrical groups passed on the layouts of the 1.1 GHz block
and the compact of commit 22f72e4 and on those of the grade and the gated
SRAM clocks of commit fbd2258, whose settings that commit did not change.
The figures are sign-off's.

=================  ==================  ==================
Configuration      Setup, SS (ps)      Hold, FF (ps)
=================  ==================  ==================
``tmo``            +20.4               +3.4
``tmo-1g2``        +20.3               +0.5
``tmo-compact``    +42.8               +5.4
``tmo-lp``         +17.4               +3.8
=================  ==================  ==================

The grade's and the gated SRAM clocks' layouts are the flow's own final
databases. The record run of these layouts is run 045.
