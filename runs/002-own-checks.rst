.. ============================================================================
.. 002-own-checks.rst
.. Run record: first runs of the project's own checks
.. ============================================================================

==================================
Run 002: First Runs of Own Checks
==================================

The project's own checks cover the targets that sign-off does not measure.
Each was run once on a bad input, to see it fail, and then on the current
design. The netlist checks read the placed database that ``make place`` left
in the build folder (``3_place.odb`` and ``placed.def``), and the four-state
run reads the RTL of commit 4efc299.

1. Targets
==========

The checks and their make targets are listed below.

=================  ==========================================================  ========
Target             Check                                                       Run time
=================  ==========================================================  ========
``xcheck``         No control output unknown after reset, four states (RTL)    1 s
``scan-shift``     A pattern shifted through every chain of the netlist        12 s
``check-netlist``  Flip-flops behind clock gates, SLVT share of the cells      6 s
``check-power``    Idle and half-load power against full load                  0.1 s
=================  ==========================================================  ========

2. Four-state simulation after reset
====================================

The testbench starts every flip-flop and SRAM word unknown, holds the AXI,
descriptor and register inputs idle, and asserts both resets for their
minimum lengths (16 ``clk_core`` and 8 ``clk_reg`` cycles). It then writes
and reads back a matrix coefficient, writes a PQ word, commits the matrix and
sets ``ENABLE`` and ``IRQ_ENABLE``. Handshake outputs are judged from the
first edge of reset, and the other control outputs from the end of the
minimum length.

The current RTL fails. ``m_axi_arlen`` carries the two length bits of the AR
slots, which have no reset and are loaded only by an AR request, so they stay
unknown from reset until the first descriptor::

    XCHECK FAIL at 15.470 ns: m_axi_arlen is 000000xx
    XCHECK FAIL at 16.380 ns: m_axi_arlen is 000000xx
    ERROR: tb/tmo_xcheck_tb.sv:255: XCHECK FAIL: 827 unknown outputs or wrong reads
    make: *** [tools/checks.mk:24: xcheck] Error 1

No other output was unknown in any cycle. With a copy of the RTL in which
both slot lengths take 0 in reset (``make xcheck RTL_DIR=...``), the same
run passes::

    XCHECK PASS: control outputs known in 843 clk_core and 146 clk_reg cycles

The fix belongs to the front end's RTL and is not made here, so the target
fails on the current design.

3. Scan shift simulation
========================

The netlist is written from the placed database by the router and simulated
with the kit's cell models without timing. The kit models only its RVT cells,
so renamed copies of those models, made in the build folder, stand in for the
LVT and SLVT cells of the same function. A script traces each chain from
``scan_in`` to ``scan_out`` through buffers and inverters and gives its
length and polarity (every SDFH stage inverts, since the cell has only
``QN``). The testbench then runs mode shift with both clocks at 200 MHz and
shifts a pseudo-random pattern for twice the longest chain plus 64 cycles.
Because every flip-flop starts unknown, the first known bit at each scan
output also measures the chain's length in the simulation.

For the bad input, one flip-flop of chain 0
(``g_lane[2].u_lane.rd_y[5]``) had its scan enable tied low in the written
netlist, and ``make scan-shift`` was run on it::

    SCAN FAIL at 11400.0 ns: chain 0 bit 2: scan_out x, sent 0
    SCAN chain 0: 2278 flops, first known bit after 658 shifts, same polarity, 2343 bits checked, 1293 wrong
    ERROR: tb/tmo_scan_tb.sv:180: SCAN FAIL: 1294 mismatches
    make: *** [tools/checks.mk:54: scan-shift] Error 1

With the netlist written again from the database, every chain flushes. The
chain lengths agree with the stitching log.

=======  =====  ==============  ============
Chain    Flops  Polarity        Bits checked
=======  =====  ==============  ============
0        2278   same            2343
1        2278   same            2343
2        2278   same            2343
3        2277   inverting       2344
4        2277   inverting       2344
5        2277   inverting       2344
6        2277   inverting       2344
7        80     same            4541
=======  =====  ==============  ============

::

    SCAN PASS: every chain flushed, 4620 shifts

4. Clock gating and Vt mix
==========================

The netlist check reads the DEF with the LEFs. A flip-flop counts as gated
when the first cell behind its clock pin, past buffers and inverters, is an
ICG cell. Taps, fillers and macros are left out of the cell count. The bad
input was a copy of ``placed.def`` with every RVT cell renamed to its SLVT
twin and every ICG output taken off its net::

    FAIL  gated flip-flops         0.0%  (0 of 16028, limit at least 90.0%)
    FAIL  SLVT cells              87.8%  (45294 of 51574 standard cells, limit at most 28.0%)
    make: *** [scripts/checks.mk:15: check-netlist] Error 2

The placed design passes both. The 203 ungated flip-flops include the six of
the reset synchronizers.

::

    PASS  gated flip-flops        98.7%  (15825 of 16028, limit at least 90.0%)
    PASS  SLVT cells               4.3%  (2242 of 51574 standard cells, limit at most 28.0%)

5. Power ratios
===============

The power runs on the final netlist are not made yet, so the ratio script was
tried on hand-made reports in the form that ``report_power`` prints. The
standard-cell power of a report is the total of its sequential,
combinational and clock groups. The results are listed below.

=================================  ==========================  ======  ====
Input                              Result                      Exit    Seen
=================================  ==========================  ======  ====
idle 11 mW, half 55, full 100      PASS 11.0%, PASS 55.0%      0       yes
idle 16 mW, half 67, full 100      FAIL 16.0%, FAIL 67.0%      1       yes
half-load report missing           FAIL, no such file          1       yes
report cut off before its total    FAIL, no row for Total      1       yes
=================================  ==========================  ======  ====

6. Not checked
==============

The four-state run covers reset from an unknown start with idle inputs only.
Resets in mid-traffic and from random start states are runs of the main
testbench. The scan shift covers mode shift only, without capture, and uses
zero-delay cell models. The power targets remain unmeasured until the
activity runs on the final netlist exist.
