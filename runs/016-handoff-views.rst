.. ============================================================================
.. 016-handoff-views.rst
.. Run record: hand-off timing views that time as sign-off
.. ============================================================================

=====================================================
Run 016: Hand-off Timing Views That Time as Sign-off
=====================================================

In runs 013 and 014 the check of the hand-off views failed at SS and TT,
because three outputs showed 10.4 to 15.7 ps less hold slack in the views
than in the flat block. This run found the cause on one gate arc, changed
how the router writes the timing models, and ran ``make -j2 handoff`` and
``make -j2 check-handoff`` on the final database of run 013 (``6_final.odb``,
sha256 466934ab1021c078, the same in run 014), with ``BUILD=build/views`` and
``HANDOFF_DB`` and ``HANDOFF_GDS`` pointed at that database. The layout was
not rebuilt.

1. Cause
========

The early paths of ``m_axi_arvalid``, ``m_axi_rready`` and ``reg_ack`` start
at the port reset synchronizers and pass an OA222 gate (``_052441_``,
``_052447_`` and ``_052462_``). In each of them B2 and C2 are joined to one
net, and A2 and C1 to another. The constants of mode ``func`` hold A1 at 1
and B1 (``test_mode``) at 0, so the gate passes B2.

The ``m_axi_rready`` path was timed at SS in both timers with the inputs that
the model writer gets: the hand-off netlist and SPEF, the plain ``func``
constraints without ``set_driving_cell``, the SS libraries with the clock
gate copies, one corner in the session. The sign-off timer, OpenSTA, gave::

      Cap    Slew   Delay    Time   Description
            15.48    0.06  324.41 v _052447_/B2 (OA222x2_ASAP7_75t_SL)
     9.26   47.46   37.57  361.98 v _052447_/Y (OA222x2_ASAP7_75t_SL)
            47.80    2.33  364.31 v output631/A (BUFx2_ASAP7_75t_L)
    10.22   50.87   48.23  412.54 v output631/Y (BUFx2_ASAP7_75t_L)
            50.97    1.29  413.83 v m_axi_rready (out)
                           249.43   slack (MET)

The router's timer gave 25.43 ps on the gate and 232.88 ps of slack. The
report lines of both timers on this arc compare as follows.

=====================  ============================  ============================
Item                   OpenSTA                       Router's timer
=====================  ============================  ============================
Input slew at B2       15.48 ps                      15.50 ps
Load on Y              9.26 fF, pi model C2 1.22     the same
                       fF, Rpi 0.89, C1 8.04 fF
Arcs enabled           6 with ``when`` and the       the same
                       unconditional one; the 3
                       with !A1 off by a constant
Arc taken (early)      ``when`` A1 !A2 !B1 C1 C2,    the unconditional arc,
                       39.55 ps from the table       40.58 ps from the table,
                                                     less 13.81 ps because B2
                                                     and C2 switch together
Early delay, derated   37.57 ps                      25.43 ps
Output slew            47.46 ps                      28.67 ps
Next buffer            48.23 ps                      43.85 ps
=====================  ============================  ============================

OpenSTA's ``report_edges`` (early:late) and ``report_dcalc -min`` gave for
the unconditional arc and the one that it takes::

  B2 -> Y combinational
    ^ -> ^ 49.16:50.30
    v -> v 40.57:41.50
  B2 -> Y combinational
    Condition: (((A1*!A2)*!B1)*C1)*C2
    ^ -> ^ 41.86:42.99
    v -> v 39.55:40.47

  B2 v -> Y v
  Pi model C2=1.22 Rpi=0.89 C1=8.04, Ceff=7.38
  ------- input_net_transition = 15.48
  Table value = 39.55
  Delay = 39.55

OpenSTA times each input of a gate alone and takes the smallest arc that
the constants leave. The router's timer, by default, times inputs that share
a net as switching together, and corrects the arc for it: 13.8 ps off the
early fall here, 9.5 ps off the early rise, and 3 to 4 ps on top of the
late arcs. Its lines are in ``tools/logs/handoff-arc.txt``. The model was
true to that timer, which is why its own flat timing agreed with the views
within 2.4 ps. The load and the parasitics were equal in both timers, and
the input slew differed by 0.02 ps.

The two notes on timing models in the sign-off tool's help were checked in
the scripts and hold. The model is written from constraints without
``set_driving_cell`` (the make rule strips the lines and fails if any is
left), and each corner is written in a session of its own that reads only
that corner's libraries.

2. Fix
======

The make include now gives the model writer a settings file, which turns
the joint timing of inputs off, so that the router times every input alone,
as OpenSTA does. With it the router's timer gave 37.58 ps on the gate and
249.45 ps of slack on the path above, against 37.57 and 249.43 ps in
OpenSTA. ``scripts/handoff_model.tcl`` sources the file that the make
include names, and stops with an error when none is named.

3. Check of the Views
=====================

The table gives, for each corner, the largest slack difference at any port
and the number of ports over the tolerance of 10 ps, before (run 014) and
after this change. The check compared all 612 ports at each corner.

======  ===================  ===================  ===========  ===========
Corner  Largest before (ps)  Largest after (ps)   Over before  Over after
======  ===================  ===================  ===========  ===========
SS      15.65                3.67                 3            0
TT      10.35                3.39                 1            0
FF      7.83                 2.87                 0            0
======  ===================  ===================  ===========  ===========

The hold slack of the three outputs, block against views, was as below in
ps.

==================  ======  ======  ============  ===========
Output              Corner  Block   Views before  Views after
==================  ======  ======  ============  ===========
``m_axi_arvalid``   SS      267.15  255.28        269.32
``m_axi_rready``    SS      268.18  253.95        270.53
``reg_ack``         SS      231.26  215.61        232.09
``reg_ack``         TT      136.58  126.23        137.35
==================  ======  ======  ============  ===========

Other ports came closer too, since gates with joined inputs lie on more
paths: at SS the setup of ``desc_ready`` from 8.71 to 3.15 ps apart, the hold
of ``m_axi_bready`` from 9.77 to 2.36 ps, ``reg_req`` from 6.77 to 0.83 ps and
``m_axi_wready`` from 5.47 to 2.93 ps. The check printed::

  HANDOFF CHECK PASS SS: every port within 10 ps (largest 3.67 ps)
  HANDOFF CHECK PASS TT: every port within 10 ps (largest 3.39 ps)
  HANDOFF CHECK PASS FF: every port within 10 ps (largest 2.87 ps)

The views written with the default setting are the failing case of the
check on the same database (run 014).

4. Build and Run Time
=====================

``make -j2 handoff`` into the empty folder took 6 min 37 s, and
``make -j2 check-handoff`` after it 2 min 43 s, each tool on 4 threads. The
LEF and the two SDC files equal the committed ones byte for byte. The three
Liberty files differ from the committed ones, which come from run 013, and
must replace them, or the rebuilt check of the next sign-off fails on them.

5. Not Done
===========

OpenROAD's own ``write_timing_model`` was not tried again, so the cause of
its 953 faults in run 014 stays unknown. ``make signoff`` was not run with
the change. The views were not read by a top-level flow, and mode ``shift``
still has no model. The netlist holds 6,246 cells with two inputs on one
net. Sign-off times all of them one input at a time, as the views now do,
and whether the router's joint timing is closer to the cells' behaviour was
not checked. The router's timer gives the flat block at FF the same worst
hold slack either way (7.88 ps, with the drivers of the plain ``func``
constraints), so the block's worst hold slack does not change with it.
