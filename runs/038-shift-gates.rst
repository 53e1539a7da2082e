.. ============================================================================
.. 038-shift-gates.rst
.. Run record: the scan shift step and its clock gate rule
.. ============================================================================

======================================================
Run 038: Scan Shift Step and the Clock Gate Shift Rule
======================================================

Section 8.3 of the specification opens every clock gate through its test
enable in mode ``shift``, and section 15.3 opens the SRAM gates of
``tmo-lp`` the same way. No bench run had raised ``scan_en``, so the SRAM
rule's scan waiver had never run and the register gates had no shift rule.
The both-resets run now ends with a scan shift, and the clock gate checks
hold every gate to an edge at every clock edge of its domain while
``scan_en`` and ``test_mode`` are both high.

In the RTL the scan chains are not yet stitched. ``scan_en`` reaches the
``test_en`` pin of each of the 218 ``tmo_clkgate`` instances (and of the
nine SRAM gates in ``tmo-lp``) and does nothing else, so in shift every
register is clocked at every edge and loads whatever its data input holds.
``test_mode`` selects the port side of all four reset synchronizers
(``rst_out_n = test_mode ? rst_in_n : stable``), so with ``rst_core_n`` and
``rst_reg_n`` high both domain resets and both port resets stay released.
The synchronizer flip-flops keep running on the ungated clocks and hold 1,
so lowering ``test_mode`` changes no reset level.

1. The Shift Step
=================

The shift was first written as a run of its own, ``test=shift``. Sign-off
allows twelve runs and the bench has twelve, so its design check failed a
list of 13 before the bench ran:

::

   FAIL  design       13 of 14 items passed, 8 s
           fail bench/runs: 13 runs (at most 12)

The same steps therefore end the both-resets run (``test=resets_both``),
after the case that the run already played, and no run was added. The step
sets up the basic case, enables the block with no descriptor and
waits 100 cycles. It then raises ``scan_en`` and ``test_mode`` together,
clear of both clocks' edges, for 2000 ``clk_core`` cycles (1.82 us, 363
``clk_reg`` edges) with both clocks at their functional periods. It lowers
both, pulses both resets at their minimum lengths, and runs the basic case
against the model as the other runs do.

The block is idle in shift, because the idle rule of the checks holds 172
of the 218 functional enables low there. A gate whose test enable is lost
then misses the first shift edge. With frames in flight many gates are open
on their own, and a lost test enable can hide behind them for long
stretches.

The ports carry scan data in shift, not transfers. Before shift the run
clears the port models' record of a reset, and they judge the ports again
from the next reset on, as after power-up. The interrupt check is paused
for the same stretch.

Both resets follow the shift. In the RTL the register port's state
machine has no clock gate and its two gated registers are loaded again
before use, so a core reset alone brings the function back. In the layout
the ``clk_reg`` domain is chain 7 and shifts too, and ``reg_ack`` then
carries chain data, so the register port model must stop judging the port
in shift. It judges it again only after a register reset, so a core reset
alone returns the block to traffic whose register port is not checked.
Both resets at their minimum lengths are the least that brings back every
check. Sign-off's gate simulation drives ``scan_en`` and ``test_mode`` from
the bench (they are ports of the RTL), so on the final netlist the chains
really shift.

Variants of the first form (copies of the bench outside the repository) were run
in the two-state simulator on the RTL and on the final netlist of release
1.1 from the main build folder, with Verilator seed 1 and a random start on
the netlist. The results are given below.

==============================================  =======  ===============================================
Variant                                         RTL      Final netlist
==============================================  =======  ===============================================
Both resets                                     pass     pass (seeds 1, 2 and 3, and all ones)
Port models judging through the shift           pass     fail, first ``irq_frame_done high before any
                                                         frame was done`` at 9056.761 ns, then AXI
                                                         reads at 0xffffffffff
Register port judged in shift, core reset only  not run  fail, ``reg_ack without a request`` at
                                                         9064.667 ns
Core reset alone                                pass     pass
Core reset alone, random ``scan_in``            not run  pass
Both resets, random ``scan_in``                 not run  pass
==============================================  =======  ===============================================

A core reset alone brought the function back in every case tried, even
with random scan data on the netlist. A request that the register front
end holds in shifted state could still be performed by the core after a
core reset. That case was not constructed.

2. Rules
========

The shift rule judges each gate output at every edge whose strobe saw
``scan_en`` and ``test_mode`` high. The output must be low at the strobe and
high 100 ps after the edge. The 216 gates of the core domain are judged at
``clk_core`` edges and ``u_regport.u_field_gate`` and
``u_regport.u_rdata_gate`` at ``clk_reg`` edges. The list holds every
instance of the gate wrapper in the elaborated RTL, the same 218 gates as
run 012. A miss is an ``$error`` with the run, the gate and the edge time,
and counts toward the bench verdict. A shift that judges no edge of either
clock fails.

In shift the registers hold no functional state (shifted data in the
layout, and in the RTL whatever the open gates loaded). The functional
enable rules (idle, disable, stages, entries and curve) therefore pause from
the first falling ``clk_core`` edge with ``scan_en`` or ``test_mode`` high
until a falling edge that sees the core domain reset asserted in ``func``.
They judge again from the first edge after that reset, as after every
reset. The reset group is judged through the reset as in every run. Nothing
else raises ``scan_en``, so every other run, and the both-resets run up to
the shift, is judged exactly as before. With the pause taken out, the shift
still passed on the RTL, so the pause hides nothing in this step.

In ``lp/gate_checks.patch`` the scan waiver of the SRAM rule is replaced.
While ``scan_en`` and ``test_mode`` are high each of the nine SRAM clock
pins must rise at every ``clk_core`` edge. The access rule is not judged in
those cycles, and every other SRAM rule is unchanged.

The both-resets run prints the gates and edges judged, and ``make
gate-checks`` and ``make lp-gate-checks`` fail when its log has no shift
edge. Every configuration gives the same figures, and ``tmo-lp`` adds the
SRAM pins.

::

   FIGURE shift_gates 218
   FIGURE shift_core_edges 2000
   FIGURE shift_reg_edges 363
   FIGURE shift_gate_edges 432726
   FIGURE sram_shift_cycles 2000
   FIGURE sram_shift_edges 18000

That is 216 gates at 2000 ``clk_core`` edges and 2 gates at 363 ``clk_reg``
edges, and nine SRAM pins at 2000 edges. In ``tmo-lp`` each pin's edges
exceeded its accesses by exactly 2000 in the shift run of the first form,
so no access fell in the shift.

3. Bad Copies
=============

Each bad copy is one change, kept outside the repository. In the first
form each was run with ``make gate-checks`` on its sources, and its shift
run also with the clock gate checks of release 1.5. After the shift moved
into the both-resets run, both copies were run again with ``make
gate-checks`` on the committed bench (the ``tmo-lp`` copy with the patched
testbench of ``make lp-sources``). The results are listed below.

==============================================  =====================  ===============
Copy (``test_en`` of one gate tied low)         Committed checks       Checks of 1.5
==============================================  =====================  ===============
Release 1.1, ``u_gamut.u_stage_1_gate`` (fine)  first seven runs open  shift passes
                                                on the listed item
                                                only, ``resets_both``
                                                fails
``tmo-lp``, ``u_stats.u_hist.u_write_gate``     the same               shift passes
==============================================  =====================  ===============

``make gate-checks`` stops at the first failing run, so the four runs
after ``resets_both`` were not run on the copies. In the first form the
other twelve runs passed on both. Both copies fail at the first shift edge,
and the make target ends with ``GATES FAIL +test=resets_both +case=basic
+verilator+rand+reset+2 +verilator+seed+13``. The first messages are:

::

   ERROR: tb/tmo_gate_checks.sv:1059: resets_both: u_gamut.u_stage_1_gate did not rise at the clk_core edge at 93641.089 ns in shift
   ERROR: build/lp/src/tb/tmo_gate_checks.sv:1543: resets_both: u_stats.u_hist.u_macro.wclk did not rise at the clk_core edge at 93641.089 ns in shift

With the checks of release 1.5, which waived the SRAM pins while
``scan_en`` was high and had no rule for the register gates, both copies
passed the shift run of the first form.

4. Runs on the Unchanged Sources
================================

The four-state clock gate checks ran all 12 runs on each copy of the
sources with the committed bench. Every run ended ``BENCH PASS with a check
open in tb/pending``, open on ``m_axi_araddr`` only (run 037), and every
target passed.

============================  ==========  ==================================
Target                        Runs        Shift figures of ``resets_both``
============================  ==========  ==================================
``make gate-checks``          12, open    218 gates, 432,726 gate edges
``make eco-gate-checks``      12, open    218 gates, 432,726 gate edges
``make grade-gate-checks``    12, open    218 gates, 432,726 gate edges
``make lp-gate-checks``       12, open    the same, and 18,000 SRAM pin edges
============================  ==========  ==================================

``make gate-checks`` took 33 s. The FIGURE lines of every run equal those of
release 1.5's bench, apart from the new shift figures, and in ``tmo-lp`` the
whole-run SRAM edge counts of the two extended runs. The core reset and
both-resets runs now end after 113 and 112 core resets (111 each before).

In the two-state bench of sign-off the both-resets run simulates 114 us
(85 us before) in 2.3 s of wall time, and all 12 runs passed (run 041).
Sign-off's gate simulation, which drives ``scan_en`` and ``test_mode`` on
the synthesized and final netlists where the chains really shift, passed
the run from its three random starts and from all ones on every
configuration (run 041).

5. Not Checked
==============

The clock gate checks run on RTL only, with the kit's clock gate model. The
shift keeps ``clk_core`` at its functional period, not the 5.0 ns of mode
``shift``, which matters only for timing. ``scan_in`` is held at 0 in the
committed run. The hold of the synchronizers through ``test_mode`` falling
was read from the RTL, not checked by a rule. A register request left in
shifted state and taken by the core after a core reset alone was not built.
The bad copies were not run in the four runs after ``resets_both`` with the
committed bench.
