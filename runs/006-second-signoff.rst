.. ============================================================================
.. 006-second-signoff.rst
.. Run record: second whole sign-off of the routed layout
.. ============================================================================

===========================================
Run 006: Second Whole Sign-off of the Block
===========================================

The RTL of commit 2ac1aa1 (domain resets asserted on clock edges) was built
again from synthesis with the fixes of run 005: a clock buffer of its own for
each SRAM, M7 straps under the M9 straps, denser M5 straps over the SRAMs and
a bump point every 50 um on each supply. The layout scripts are those of
commit a6c0f4f. The whole sign-off took 38 minutes and ended::

  FAIL  ir           0 of 2 items passed, 2225 s
        fail drop/VDD: 6.8824 % (at most 3), 48.2 mV at u_pq.u_pq_lut0.u_macro (60.133, 5.28)
        fail drop/VSS: 6.078 % (at most 3), 42.5 mV at u_pq.u_pq_lut1.u_macro (60.133, 11.376)
  SIGNOFF FAIL tmo (not signed off): 27 passed; failed: ir, record

1. Cause and fix
================

The crossings check of run 005 traced ``rst_core_n`` through the
asynchronous clear of the reset synchronizer into the data inputs of every
synchronously reset flip-flop and into every clock-gate enable. The domain
synchronizers now assert and release on clock edges, and only the port
copies keep the asynchronous assertion, which gates the handshake outputs
alone. The constant AXI fields and the unread reserved inputs were listed
under ``[[allow]]`` with their reasons. Crossings and structure passed.

The drop still peaks in the three PQ tables, stacked at the south edge, whose
current enters the grid through their M4 stripes. It is open, listed in
``signoff/pending`` with the figure. The figures record is open as well,
because CI can't record and no run was made with ``--record``.

2. Figures
==========

The table compares the two whole runs.

===========================  ===========  ===========
Figure                       Run 005      Run 006
===========================  ===========  ===========
Setup slack, SS (ps)         +19.5        +40.7
Hold slack, FF (ps)          +5.4         +7.7
Clock-pin slew, TT (ps)      218.9        33.8
Clock skew (ps)              n/a          43.1
Port register skew (ps)      n/a          24.9
Insertion delay, SS (ps)     n/a          306.9
Router and DRC markers       0 and 194    0 and 0
Supply drop, VDD (%)         13.8         6.9
Supply drop, VSS (%)         7.9          6.1
Cell area (um2)              10,717       10,589
Utilization (%)              n/a          64.5
Power, TT (mW)               75.6         78.5
Failed checks                7            2
===========================  ===========  ===========

The die is 191.7 x 129.1 um (24,753 um2) with a core of 23,401 um2 (187.6 x 124.7 um). Power
includes 67.7 mW of SRAM power, which rests on typical-only views and the
5 mW a macro that the specification assumes, so it is an estimate. Not run
beside the sign-off: the project's own clock report on this layout.
