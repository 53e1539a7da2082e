.. ============================================================================
.. 008-signoff-from-clean.rst
.. Run record: make signoff from a clean build with the new grid
.. ============================================================================

======================================================
Run 008: Sign-off From a Clean Build With the New Grid
======================================================

``make signoff`` rebuilt the block from synthesis to the GDS with the supply
grid of run 007 (commit 6a24eab) and ran the whole sign-off in both modes at
every corner. Every check of the layout passed, the drop among them. The
verdict is FAIL only because ``signoff/pending`` still lists the two drop
rows, under which nothing fails now::

  PASS  slack        42 of 42 items passed, 360 s
  PASS  clocks       16 of 16 items passed, 1233 s
  PASS  drc          3 of 3 items passed, 1207 s
  PASS  lvs          7 of 7 items passed, 586 s
  PASS  routing      6 of 6 items passed, 1041 s
  FAIL  ir           2 of 4 items passed, 1492 s
        fail pending/drop/VDD: nothing fails under the pending row tmo:ir:drop/VDD: remove the row
        fail pending/drop/VSS: nothing fails under the pending row tmo:ir:drop/VSS: remove the row
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL tmo (not signed off): 27 passed; failed: ir; open: record

1. Layout
=========

The build took six minutes to the GDS: 41 s for the tree and the repair after
it, 17 s for global routing with its repair, 16 s for detailed routing. The
tree of ``clk_core`` reached 16,082 registers through 6 to 9 cells. Repair
after the tree added 6,711 hold buffers and repair at global route 1,651,
most on scan paths between neighbouring flip-flops. Global routing left no
overflow (two gcell edges over the adjusted capacity, with free tracks) and
detailed routing no marker. Sign-off's own DRC deck found none beyond the
stock markers.

2. Clock tree
=============

The project's clock report (``make clock-report``, mode ``func``) gave the
figures below, on extracted wires.

========  ========  =========  ==========  =========  ==========  ==========
Clock     Corner    Mean (ps)  Skew (ps)   Port (ps)  SRAM (ps)   Slew (ps)
========  ========  =========  ==========  =========  ==========  ==========
clk_core  SS        313.6      39.1        +18.4      +44.5       50.7
clk_core  TT        222.0      25.1        +9.1       +27.4       36.3
clk_core  FF        170.3      22.2        +7.6       +18.3       29.2
clk_reg   SS        117.8      3.0         +1.7       n/a         20.9
clk_reg   TT        81.6       3.0         -1.6       n/a         13.8
clk_reg   FF        61.4       4.6         -3.0       n/a         10.4
========  ========  =========  ==========  =========  ==========  ==========

Port is the register on a port path farthest from the mean arrival, SRAM the
SRAM clock pin farthest from it, and slew the worst at a register or SRAM
clock pin. The constraints set no clock-path slew limit. In mode ``shift``
the report passed too, but the timer reaches only 193 registers of
``clk_core`` there: a clock gate whose test enable is held at 1 passes no
edge in OpenSTA, so the registers behind the gates are measured in ``func``
alone, and sign-off's own clock check covers them in both modes. Run on a copy of the
functional constraints with ``set_max_transition 30 -clock_path`` and a port
window of 10 ps (``WINDOW_PS=10``), the report failed as it should::

  FAIL  func clk_core slow: port register u_desc.frame_active$_DFF_P_/CLK is +18.4 ps from the mean, over 10 ps
  FAIL  func: clock-path slew 94.9 ps at clkbuf_sram_u_pq_u_pq_lut0_u_macro/A at slow, over 30.0 ps

That run also shows the slowest clock edge of the tree: the input of the PQ
tables' own clock buffers, fed over a long wire from the leaf's driver.

3. Figures
==========

The table compares the whole runs of 006 and this one.

===========================  ===========  ===========
Figure                       Run 006      Run 008
===========================  ===========  ===========
Setup slack, SS (ps)         +40.7        +13.7
Hold slack, FF (ps)          +7.7         +6.4
Clock-pin slew, TT (ps)      33.8         33.2
Clock skew (ps)              43.1         39.1
Port register skew (ps)      24.9         18.4
Router and DRC markers       0 and 0      0 and 0
Supply drop, VDD             6.9%         2.63% (18.4 mV)
Supply drop, VSS             6.1%         2.33% (16.3 mV)
Cell area (um2)              10,589       10,599
Utilization (%)              64.5         64.5
Power, TT (mW)               78.5         78.6
===========================  ===========  ===========

The worst setup path is the divider step of ``tmo_curve``
(``u_curve.u_divider.divisor_single[0]`` to ``remainder[3]``, +13.7 ps).

4. Own checks
=============

After sign-off, ``make signoff`` ran the project's own checks on the final
layout. The four-state check after reset and the scan flush passed (every
chain flushed in 4,658 shifts), 98.7% of the flip-flops are gated and 6.4% of
the cells are SLVT. Idle power is 14.5% of full load (limit 15%) and half load
48.3% (limit 60%). The clock report of mode ``shift`` stopped on an error,
because its script was edited while the run read it, and passed when run
again with ``make clock-report``. The picture is ``008-final-layout.png``.
