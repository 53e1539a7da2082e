.. ============================================================================
.. 042-port-timing.rst
.. Run record: port timings of the documents
.. ============================================================================

======================================
Run 042: Port Timings of the Documents
======================================

Several timings in the specification, the interface document and the
integration notes were estimates, or counted from an event that they did
not name. Two probes measured them on the RTL of commit fbd2258, and an
earlier run of both on commit 42c57ad gave the same figures. Neither probe
is part of ``make test``. Each probe fails on a bad input.

1. Port Timing Probe
====================

``make timing-probe`` runs ``tb/tmo_timing_tb.sv`` with the bench's AXI
memory at a read latency of 40 cycles and the ``basic`` case, at
``clk_core`` 909 ps and, for the register accesses, again at 833 ps, in
about 2.5 s. An edge is a rising edge of ``clk_core``, counted from 1
after the named event. A register's change "at edge n" is its new value
seen just after edge n. The figures are given below. Seeds 1, 2 and 3 gave
the same figures at both periods.

======================================================  ===============
Figure                                                  Value
======================================================  ===============
``READY`` set, edges after ``rst_core_n`` rises         259
``desc_ready`` 1 with a descriptor waiting              260
First register request copied after a core reset        35
Synchronized core reset released                        2
First tile, header R beat to payload AR handshake       11 cycles
``tmo_fetch`` takes the header to payload AR            6 cycles
Descriptors accepted back to back, idle block           3
Frames accepted and not done, responses held back       4
``RD_ERROR``, ``WR_ERROR`` after the beat or response   second edge
``FRAME_DONE``, ``FRAME_COUNT`` after the response      second edge
Register access, ``clk_reg`` cycles, 909 and 833 ps     6 (200 writes,
                                                        200 reads)
Back-to-back acknowledges, ``clk_reg`` cycles           7 (200)
======================================================  ===============

The register accesses took exactly 6 cycles from the ``clk_reg`` edge that
first samples ``reg_req`` to the edge that samples ``reg_ack``, over random
phases between the clocks, because the core's turnaround from the request
level to the acknowledge level measured 3.64 to 4.54 ns at 909 ps and 3.33
to 4.17 ns at 833 ps, inside one ``clk_reg`` cycle. A synchronizer that
resolves one cycle late was not simulated. The interface document gives 6
to 8 cycles for it, one late cycle in each crossing.

A copy of the RTL with ``init_done`` held at 0 fails the probe ("READY not
seen").

2. W Ahead of AW
================

``make wbound-probe`` runs the bench's ``workload`` case (three frames of
512 x 8, 48 bursts) under ``tb/tmo_wbound_tb.sv``, which holds
``m_axi_awready`` low for 10,000 cycles at nine points and keeps
``m_axi_wready`` high. It records the most W bursts completed ahead of
their AW handshakes, in about 2 s. The bench passed throughout, with the
read address check of ``tb/pending`` open as before.

=====================================  ==============
AW held after AW j of a segment        W ahead
=====================================  ==============
j = 0, at a segment or frame start     4
j = 1                                  3
j = 2                                  6
j = 3                                  5
=====================================  ==============

Six is the bound. A segment ends only when its 256 beats and its four AW
addresses are loaded, and only an AW handshake frees one of the two address
slots, so at a segment's end at most two of its AWs still wait. The next
segment then sends its four W bursts but loads no address. With
``W_AHEAD_LIMIT=5`` the probe fails at AW counts 6, 22 and 30, and with a
case that has too few bursts it fails on the window that never closes.
