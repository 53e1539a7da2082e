.. ============================================================================
.. 032-lp-gate-checks.rst
.. Run record: clock gate checks of the SRAM clock pins
.. ============================================================================

=====================================================================
Run 032: Clock Gate Checks of the SRAM Clock Pins
=====================================================================

The bench part of ``tmo-lp`` is ``lp/gate_checks.patch``. It adds a rule
for each of the nine SRAM clock pins to the clock gate checks. At every
clk_core rising edge, a pin must rise exactly when its macro's access input
(``ce_in``, ``ren_in`` or ``wen_in``) was high at the strobe before that
edge. The rule holds in reset as well, because the SRAM gates are the
exception to the reset group and open only for an access. It is waived only
while ``scan_en`` is high. Each pin may have a stated look-ahead, and every
pin has none. At the end of every run the checks print each pin's edges and
accesses over the run and over the power window, and the idle run fails on
any SRAM edge once the block is configured and enabled. A miss is an
``$error`` that gives the run, the pin and the time, and the bench verdict
then becomes BENCH FAIL.

``make lp-sources`` and ``make lp-gate-checks`` ran in a build folder of
their own on the working tree of aa44b21, with a first version of
``lp/sram_gate.patch`` that already held the read-once rule in ``tmo_pq``
and ``tmo_gain``. All 12 runs passed in 49 s.
``signoff run signoff/tmo_lp.toml --only lock,design,bench`` passed on the
same sources in Verilator. The gate checks are not in that bench's file
list. The final patches of commit 9d5be53 differ from those only in
comments and declarations, and ``make lp-gate-checks`` on them passed all
12 runs again with the same counts.

1. Counts
=========

The workload's power window is 9715 to 31679 ns (24,163 cycles), from the
start of the frames to the last frame done. Edges equal accesses on every
pin, so only one figure per pin is given. Without the gates, release 1.2
clocks every pin at every edge, which is 24,163 edges per pin in the window.

=======================  ============  =========  =========  =========
Pin                      Release 1.2,  Workload,  Workload,  Idle run,
                         window        run        window     run
=======================  ============  =========  =========  =========
``u_hdr_cache``          24,163        384        384        0
``u_pq_lut0..2`` (each)  24,163        12,354     12,288     64
``u_hist`` read          24,163        13,319     13,313     0
``u_hist`` write         24,163        12,679     12,545     128
``u_curve``              24,163        13,589     13,312     256
``u_stage0``             24,163        3,072      3,072      0
``u_stage1``             24,163        3,072      3,072      0
=======================  ============  =========  =========  =========

With the first version of the RTL patch, which still read a held pixel's
PQ words at every edge, the PQ pins took 23,386 edges in the window, all
of them accesses. The read-once rule brings them to 12,288, one per pixel.
In the idle run the whole-run edges are the reset initialisation (128
histogram clears and 256 unity-gain curve writes) and the setup's 64 table
writes per PQ macro. The window (8965 to 36965 ns) and the rest of the run
have none:

::

   FIGURE sram_pq_table_0_window_edges 0
   FIGURE sram_idle_edges 0

The core and both-resets runs judged 1,792 cycles in a core reset each.
Their 124 and 121 SRAM edges in reset all came with an access, in the
first cycles of a reset, before the synchronous domain reset had stopped
the access.

2. Bad copies
=============

Each bad copy is the patched RTL with one change, kept outside the
repository. The first two were run with ``make gate-checks`` on the copy's
RTL and the patched testbench, and also run by run. Release 1.2's ungated
sources (the ECO's copy) were run the same way.

The copies and their results are listed below.

========================================  ==============  ===========================================================================================
Copy                                      Runs that fail  First message
========================================  ==============  ===========================================================================================
Header cache gate on ``ce | busy``        11 of 12        ``u_hdr.u_hdr_cache.u_macro.clk rose at 9718.573 ns without an access``
Staging gates on the write term           11 of 12        ``u_axi_wr.u_stage0.u_macro.clk did not rise for its access at 11109.343 ns``
Release 1.2, no SRAM gates                12 of 12        ``u_hdr.u_hdr_cache.u_macro.clk rose at 3.181 ns without an access``
Curve read at every edge                  idle            ``u_gain.u_curve.u_macro.clk rose at 8965.012 ns in the idle run``
Gate on the falling clock edge            workload        ``u_stats.u_hist.u_macro.wclk rose at 17.271 ns, away from a clk_core edge``
Second rise 10 ps after each edge         workload        ``u_stats.u_hist.u_macro.wclk rose 2 times in the cycle of the clk_core edge at 17.725 ns``
Gate enable left open                     workload        ``u_hdr.u_hdr_cache.u_macro.clk went unknown at 3.181 ns``
Header cache access unknown at address 5  workload        ``access input of u_hdr.u_hdr_cache.u_macro.clk unknown at 9910.372 ns``
========================================  ==============  ===========================================================================================

The first two copies are the widened enable and the dropped access. Both
pass the idle run, in which the header cache and the staging buffers are
not used, and fail the other eleven. ``make gate-checks`` stops at the
workload run, the first. The copies after the third were run only in the
run named. Release 1.2 fails all nine pins at the same edge, the fourth of
the initial reset. That is the case of review finding L5: without gates, a
block held in reset clocks all nine pins.

Both copies were also run with the bench of release 1.2 and its gate checks
(the ECO's copy of ``tb/``), and all 12 runs passed on each. The
widened enable changes no output. The dropped access leaves the staging
read data unknown from reset on, and every write beat is all X, which the
AXI model's data compare lets through in four states. A probe bound into
the workload run printed the first beats:

::

   11112.010 wbeat wdata=xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
   BENCH PASS

In both copies the new rule alone fails the bench. The simulator exits
with 1 on ``$error``, so ``make gate-checks`` stopped at the first failing
run with ``Error 1`` and printed no ``GATES FAIL`` line:

::

   ERROR: lp/src/tb/tmo_gate_checks.sv:995: workload: u_hdr.u_hdr_cache.u_macro.clk rose at 9718.573 ns without an access
   BENCH FAIL workload: 51 failed checks (bench 51, AXI 0, descriptor 0, register port 0)
   make: *** [tools/checks.mk:89: gate-checks] Error 1

Commit d85f947 lets the run go on to its verdict, so that such a run now
ends with ``GATES FAIL`` and the name of the run.

3. Not checked
==============

The simulator starts in four states. The access inputs stay unknown for the
first three edges of the initial reset, until the synchronous domain reset
reaches them, and those edges are neither judged nor counted. The
look-ahead has not been used with a non-zero value. The bench never raises
``scan_en``, so the scan waiver has not run. The checks ran on RTL only,
with the kit's ICG model, and not on a netlist. The AXI model's compare of
unknown write data is unchanged, since the bench part adds only the SRAM
rules and counts.
