.. ============================================================================
.. 010-handoff.rst
.. Run record: hand-off views of the run 008 layout and their check
.. ============================================================================

=====================================================
Run 010: Hand-off Views of the Run 008 Layout
=====================================================

``make handoff`` and ``make check-handoff`` were written and run on a copy of
the final database of run 008 (``6_final.odb``, sha256 0b242e6fcf1fd579), with
``BUILD=build/handoff-test`` and ``FLOW_RESULTS`` pointed at the copy. The
views committed in ``handoff/`` come from that run and will be replaced by
those of the next clean run.

1. Views
========

The table gives each view and the way it is made.

=========  ==================================================  =========
View       Made by                                             Committed
=========  ==================================================  =========
GDS        copy of the flow's merged ``6_final.gds``           no
LEF        the router's abstract with every used layer         yes
           closed over the outline (34 VDD and 35 VSS pins
           on M9, 614 signal pins on M4 and M5)
Netlist    the router, with and without tap and fill cells     no
SPEF       OpenROAD's extraction with the platform's rules     no
           and via resistances, as at sign-off. The rules
           hold one model, so SS, TT and FF share one file.
SDC        the block's constraints with the port delays        yes
           written as plain values, by script
Liberty    the router's timing model, one corner a session,    yes
           from the netlist, SPEF and the plain ``func``
           constraints without the driving cells
=========  ==================================================  =========

The extraction equals sign-off's ``SS.spef`` of run 008 byte for byte apart
from its date line. The flow's own ``6_final.spef`` was not used: it comes
from the router's extractor and holds 56.5 pF of wire capacitance against
50.3 pF in sign-off's extraction.

2. Plain Port Delays
====================

The constraints take their port delays from the mean clock arrival by a
sign-off helper that integration does not have. The hand-off reads, at each
corner in a session of its own, the register that the helper chooses and its
early and late arrival. The chosen registers are the ones in sign-off's own
constraints at every corner. The kit's clock gates pass no edge in the timer
while their enables are held at 1, so the hand-off reads copies of the
sequential libraries without that condition. Mode ``shift`` then reaches
every register, as at sign-off. The arrivals in ps were as below, equal in
both modes.

==========  ======  =====  =====  =====  =============================================
Clock       Corner  Mean   Early  Late   Reference register
==========  ======  =====  =====  =====  =============================================
clk_core    SS      313.6  288.0  339.3  ``u_fetch.gen_slot[24].beat[5]$_DFF_P_/CLK``
clk_core    TT      222.0  205.7  238.3  ``u_gain.slope_2[15]$_DFF_P_/CLK``
clk_core    FF      170.3  156.9  183.7  ``u_gamut.digits[107]$_DFFE_PP_/CLK``
clk_reg     SS      117.8  107.7  128.3  ``u_regport.rdata_hold[11]$_DFF_P_/CLK``
clk_reg     TT      81.6   74.5   88.7   ``u_regport.xfer_wdata[13]$_DFF_P_/CLK``
clk_reg     FF      61.4   56.0   66.8   ``u_regport.xfer_wdata[6]$_DFF_P_/CLK``
==========  ======  =====  =====  =====  =============================================

A plain SDC holds one value a port, so each ``-max`` delay adds the late
arrival at SS and each ``-min`` delay the early arrival at FF, and output
delays subtract them. On the flat block, the plain ``func`` constraints gave
the same setup slack at SS and the same hold slack at FF as the block's own
constraints at every port, to 0.05 ps, with one exception. The reset path
from ``rst_core_n`` to the outputs is bounded by ``set_max_delay
-ignore_clock_latency``, under which sign-off drops the reference arrival,
so the plain delays give it 339.3 ps more (447.6 ps of slack against
108.3 ps). At the other
corner of each check the plain delays are pessimistic at inputs and
optimistic at outputs, by up to 182.4 ps, and the SDC says so.

3. Check of the Views
=====================

``make check-handoff`` reads the LEF and Liberty as a macro in an empty top
(``scripts/handoff_top.v``) with the kit's cells, and the flat routed
netlist with its SPEF, both in OpenROAD with the plain ``func`` constraints,
and compares the setup and hold slack of every port. It fails where any port
differs by more than 10 ps, about 1% of the core period. The table gives the
worst slack in ps over the inputs and over the outputs, block against macro,
and the largest difference at any one port.

======  ========  ===============  ===============  ==========
Corner  Ports     Setup            Hold             Largest
                  block / macro    block / macro    difference
======  ========  ===============  ===============  ==========
SS      inputs    32.1 / 28.9      -90.7 / -98.7    7.9
SS      outputs   68.9 / 64.6      172.6 / 174.1    8.2
TT      inputs    13.7 / 12.6      -22.7 / -29.4    6.7
TT      outputs   235.8 / 231.9    97.5 / 99.1      6.7
FF      inputs    3.0 / 2.4        9.6 / 7.8        4.6
FF      outputs   326.7 / 323.6    44.8 / 47.1      5.5
======  ========  ===============  ===============  ==========

These are slacks against the plain constraints, so the input hold at SS and
the input setup at FF carry the pessimism of section 2 and are no sign-off
figures. The check printed::

  HANDOFF CHECK PASS SS: every port within 10 ps (largest 8.16 ps)
  HANDOFF CHECK PASS TT: every port within 10 ps (largest 6.72 ps)
  HANDOFF CHECK PASS FF: every port within 10 ps (largest 5.54 ps)

The model's clock-to-output arcs are nominal, and the top's 5% derates apply
to them. With those derates set to 1 on the macro instead, the outputs were
14 to 30 ps apart. At the inputs the macro gives 2 to 4 ps more setup slack
and less hold slack than the block. About half of it is the wire from the
pin to the first cell, which the model's pin capacitance leaves out: with
that net's 0.29 fF added in the top, ``desc_valid`` came 1.4 to 1.5 ps
closer on both sides. The
model also leaves out exceptions with ``-to`` (the clock-domain crossings),
which the router warned of. No port was missing or extra in the views, and
``scan_en``, ``test_mode``, the unread ``desc_data[127:120]`` and
``reg_wdata[31:28]`` and the tied ``m_axi_awlen`` and ``m_axi_wstrb`` had no
path in either.

4. Check on a Changed View
==========================

25 ps were added to every value of the setup tables of ``desc_valid`` in a
copy of ``tmo_SS.lib`` in ``build/handoff-test/edited``, and the check was
run on it (``HANDOFF_VIEWS`` and ``HANDOFF_CHECK`` pointed there,
``HANDOFF_CORNERS=SS``). It failed as it should::

  desc_valid           input      1     137.12    115.06     -74.34    -77.84    22.06
  FAIL desc_valid: setup slack 137.12 ps in the block, 115.06 ps in the views (-22.06)
  HANDOFF CHECK FAIL SS: faults 1, tolerance 10 ps
  make: *** [tools/handoff.mk:160: check-handoff] Error 1

5. Run Time
===========

A clean ``make -j2 handoff`` into its own folder took 9 min 7 s, and
``make -j2 check-handoff`` after it 3 min 17 s, each tool on 4 threads. The
table gives the steps.

=================================  ===========  ==========================
Step                               Sessions     Time each
=================================  ===========  ==========================
Abstract, netlists, DEF            1            3 s
Extraction                         1            80 s
Clock arrivals                     6            2 min 10 s, two at a time
Plain SDC                          2            under 1 s
Timing models                      3            15 to 20 s
Flat block in the check            3            about 90 s
Views in the empty top             3            about 20 s
=================================  ===========  ==========================

That build gave the same Liberty, SDC, netlists, GDS and SPEF (but its
date line) as the first, and its check the same figures. Its LEF had one
more blank line after the header, from a change of the make rule after the
first build, and the committed LEF was taken from it. ``signoff run
--only rebuilt -D build=build/handoff-test`` then passed its six items.

6. Not Done
===========

The views were not read by a top-level flow (placement, routing or a top's
sign-off), and the GDS was not checked beyond the flow's merge. Mode
``shift`` has no Liberty model and is not compared. The [[rebuilt]] entries
were run against the test build only, and hold after the next clean run
only once its views are committed.
