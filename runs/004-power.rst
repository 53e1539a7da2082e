.. ============================================================================
.. 004-power.rst
.. Run record: idle, half-load and full-load power at TT
.. ============================================================================

===================================
Run 004: Idle, Half and Full Power
===================================

The power targets compare the standard-cell power of three testbench runs at
TT: idle must stay within 15% of full load and half load within 60%. Full
load is the ``workload`` run (three frames back to back), half load the
``halfload`` run (the same frames at twice the full-load frame period) and
idle the ``idle`` run (configured and enabled, no descriptor). Each was
simulated on a netlist of the layout and analysed in OpenROAD by the
``power`` target of ``tools/power.mk``, which the Makefile does not include
yet, so it was named on the command line.

Two layouts were measured. Run 004a is the placed database of the build
folder (RTL of commit 0346b40, no clock tree), with parasitics estimated
from the placement. Run 004b is the routed database of the layout's own
build folder (RTL of commit 8c824dd), with its clock tree and parasitics
extracted from the routed wires. The commands were::

    make -f Makefile -f tools/power.mk -o $PWD/build/tmo/results/asap7/tmo/base/3_place.odb -j3 power
    make -f Makefile -f tools/power.mk POWER_DB=$PWD/build/pd/tmo/results/asap7/tmo/base/6_final.odb \
         POWER_PARASITICS=extraction -j3 power

The ``-o`` keeps make from rebuilding the placement, whose netlist is older
than the RTL. The routed database was removed by a new layout build during
the runs, so its netlist and SPEF, written before that, were kept in the
same way (``-o`` on ``build/power/6_final/tmo.v``, ``tmo.def`` and
``tmo.spef``).

1. Activity
===========

An RTL run of the same test first gives the window that the testbench
prints (``FIGURE power_start_ns`` and ``power_end_ns``). The netlist is
then simulated with the kit's cell models at zero delay, at the SDC's
periods (909 ps on ``clk_core``, 5 ns on ``clk_reg``), with every flip-flop
starting at a random value. The simulator writes a SAIF of the nets of the
netlist's top module from the window's start, and its time-out ends the run
at the window's end. The simulator records nothing inside a cell, so
``scripts/saif_pins.py`` gives every pin the record of its net. OpenROAD
then annotates every connected pin of both netlists (223,689 on the placed
one and 246,714 on the routed one) and leaves none to its own propagation.
The six pins that it lists as unannotated on the routed netlist are
unconnected carry outputs of full adders. The testbench reported no failure in
any gate-level run up to its time-out, and the half-load run ends with the
window and passes.

The windows of the three runs are listed below.

=========  ============  ==============  ============  ===========
Load       Run           Start (ns)      End (ns)      Length (us)
=========  ============  ==============  ============  ===========
Full       workload      9,715           31,679        22.0
Half       halfload      41,630          94,234        52.6
Idle       idle          8,965           36,965        28.0
=========  ============  ==============  ============  ===========

2. Results
==========

The power of each group at TT (0.7 V, 25 C) is given below in mW.
Standard-cell power is the sum of the sequential, combinational and clock
groups. The eight SRAMs are listed apart and are not part of the ratios.

=====  =====  ========  ==========  =========  =======  ==========  =======
Run    Load   Internal  Switching   Leakage    Cells    SRAMs       Ratio
=====  =====  ========  ==========  =========  =======  ==========  =======
004a   Full   5.426     3.082       0.037      8.544    27.675      100%
004a   Half   2.525     1.296       0.038      3.859    27.669      45.2%
004a   Idle   0.495     0.070       0.038      0.604    27.665      7.1%
004b   Full   7.085     4.010       0.046      11.141   27.675      100%
004b   Half   3.296     1.954       0.048      5.298    27.669      47.6%
004b   Idle   0.829     0.602       0.050      1.481    27.665      13.3%
=====  =====  ========  ==========  =========  =======  ==========  =======

The ratio check passes on both layouts. On run 004b it gave::

    PASS  idle power        13.3% of full  (1.481 of 11.141 mW, limit 15%)
    PASS  half load power   47.6% of full  (5.298 of 11.141 mW, limit 60%)

The idle and full-load runs of 004b were repeated from the start and gave
the same figures to the last digit.

3. Idle power
=============

With no descriptor, the gated flip-flops receive no clock edge, so idle power
is the clock root and what hangs on it. In run 004b it splits as follows.

==============================================  =======  ==========
Cells                                           Count    Power (mW)
==============================================  =======  ==========
``clk_core`` buffers above the clock gates      76       0.786
Buffers below the two open port gates           15       0.141
``clk_reg`` buffers                             4        0.004
Flip-flops that are clocked                     336      0.455
Clock gates                                     218      0.045
Other cells, mostly leakage                              0.050
==============================================  =======  ==========

The ``clk_core`` buffers above the gates feed the clock gates, the ungated
flip-flops and the SRAM clock pins, and they switch in every run. The two
port gates that stay open while the block is enabled are those of the
descriptor entry (``u_desc.u_entry0_gate``) and the AXI write port
(``u_axi_wr.u_port_gate``). Among the clocked flip-flops are the 120
descriptor port registers (``u_desc.entry0``, 0.167 mW). The other 216 are
always-on counters and state registers of ``u_hdr``, ``u_axi_wr``, ``u_pq``
and ``u_regs`` (``u_hdr.read_row`` and ``u_axi_wr.beat_count``, for
example). The clock tree takes idle from 7.1% of full load in the placed
design to 13.3% in the routed one, so the upper levels of the tree and the
descriptor entry are the first places to look if the margin shrinks.

4. Estimates and what was not checked
=====================================

The figures of run 004a rest on placement parasitics and an ideal clock, and
they leave out the clock tree. Run 004b is nearer the final design, but its
database is not yet the signed-off one. The SRAM power comes from the
typical-only views of the kit's fakeram models, in which it hardly depends
on the accesses (27.67 mW in every run), so it is an estimate. The zero-delay simulation counts no
glitches. The windows are whole nanoseconds, so each edge of a window can
lie up to half a nanosecond from the testbench's own time. The sign-off
power check on the final netlist, which runs the workload alone, was not
run here.
