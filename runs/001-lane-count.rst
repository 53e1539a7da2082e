.. ============================================================================
.. 001-lane-count.rst
.. Run record: decode lane count from the first synthesis
.. ============================================================================

========================================
Run 001: Lane Count from First Synthesis
========================================

The number of decode lanes (``NUM_LANES``, 2 or 3) is the sizing parameter of
the block, and it is set to the count that comes nearest the planned 50,000
standard cells at the first synthesis of the complete RTL.

Both counts come from ``make synth`` at the SS corner with LVT, RVT and SLVT
cells, registers kept by name, on the RTL of commit e47671a. The three-lane
netlist was made from a copy of the RTL with only the default of the
parameter changed.

=============  ========  ==========  ============  ======================
NUM_LANES      Cells     Registers   Area (um2)    Worst slack (ideal)
=============  ========  ==========  ============  ======================
2              44,170    14,315      11,778        -121.6 ps
3              48,356    16,028      12,499        -153.8 ps
=============  ========  ==========  ============  ======================

A lane costs about 4,200 cells and 1,700 registers. Three lanes come within
1,644 cells of 50,000, against 5,830 for two, so the default became 3 (commit
85abfc2). The bench passed all twelve runs with three lanes before the change
was committed. The worst slacks above are the synthesis estimate with ideal
clocks and wires by fan-out, before any repair, and decide nothing here.

A lane turns a tile around in about 53 cycles, so three lanes deliver a tile
about every 18 cycles, against the 32 cycles that its pixels take downstream.
