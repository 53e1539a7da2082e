.. ============================================================================
.. interface.rst
.. Zugspitze-TMO ports, protocols and ordering rules
.. ============================================================================

==============================
Zugspitze-TMO Interface
==============================

1. Ports
========

The block ``tmo`` has five interfaces besides its clocks, resets and scan
ports. Every port except the register port belongs to ``clk_core``. The
formats carried by the ports (descriptor, tile headers and payloads, raster)
and the register map are given in the Zugspitze-TMO Specification, sections 3,
5 and 6.

1.1 Port list
-------------

The ports are listed below. The last column gives the value of an output
while its domain's synchronized reset is asserted.

=====================  =====  =====  =========  ==============================  ========
Port                   Dir    Width  Clock      Function                        In reset
=====================  =====  =====  =========  ==============================  ========
``clk_core``           in     1                 Core clock
``rst_core_n``         in     1      async      Core reset, active low
``clk_reg``            in     1                 Register clock
``rst_reg_n``          in     1      async      Register reset, active low
``m_axi_arvalid``      out    1      clk_core   Read address valid              0
``m_axi_arready``      in     1      clk_core   Read address ready
``m_axi_araddr``       out    40     clk_core   Read address                    any
``m_axi_arlen``        out    8      clk_core   Read burst length minus 1       any
``m_axi_rvalid``       in     1      clk_core   Read data valid
``m_axi_rready``       out    1      clk_core   Read data ready                 0
``m_axi_rdata``        in     128    clk_core   Read data
``m_axi_rresp``        in     2      clk_core   Read response
``m_axi_rlast``        in     1      clk_core   Last read beat
``m_axi_awvalid``      out    1      clk_core   Write address valid             0
``m_axi_awready``      in     1      clk_core   Write address ready
``m_axi_awaddr``       out    40     clk_core   Write address                   any
``m_axi_awlen``        out    8      clk_core   Write burst length minus 1      any
``m_axi_wvalid``       out    1      clk_core   Write data valid                0
``m_axi_wready``       in     1      clk_core   Write data ready
``m_axi_wdata``        out    128    clk_core   Write data                      any
``m_axi_wstrb``        out    16     clk_core   Write strobes                   any
``m_axi_wlast``        out    1      clk_core   Last write beat                 any
``m_axi_bvalid``       in     1      clk_core   Write response valid
``m_axi_bready``       out    1      clk_core   Write response ready            0
``m_axi_bresp``        in     2      clk_core   Write response
``desc_valid``         in     1      clk_core   Descriptor valid
``desc_ready``         out    1      clk_core   Descriptor ready                0
``desc_data``          in     128    clk_core   Descriptor
``irq_frame_done``     out    1      clk_core   Frame-done interrupt            0
``reg_req``            in     1      clk_reg    Register request
``reg_we``             in     1      clk_reg    1 write, 0 read
``reg_addr``           in     10     clk_reg    Word address
``reg_wdata``          in     32     clk_reg    Write data
``reg_ack``            out    1      clk_reg    Acknowledge                     0
``reg_rdata``          out    32     clk_reg    Read data                       0
``scan_en``            in     1                 Scan shift enable
``test_mode``          in     1                 Test mode, bypasses the reset
                                                synchronizers
``scan_in``            in     8                 Scan chain inputs
``scan_out``           out    8                 Scan chain outputs
=====================  =====  =====  =========  ==============================  ========

``irq_frame_done`` is 0 in reset because ``IRQ_ENABLE`` and ``FRAME_DONE``
reset to 0. It is formed from register outputs and does not follow the reset
asynchronously. ``reg_rdata`` returns to 0 in a register reset only.

1.2 Port timing
---------------

The external delays against which the block is built are given below. They
count from the clock at the block boundary in mode ``func``.

=================================  =========  ============================
Ports                              Clock      Input and output delay
=================================  =========  ============================
``m_axi_*``                        clk_core   590 ps (65% of 909 ps)
``desc_*``, ``irq_frame_done``     clk_core   410 ps (45%)
``reg_*``                          clk_reg    2.5 ns (50% of 5.0 ns)
=================================  =========  ============================

Every input of these interfaces is captured in a flip-flop in the cycle it
arrives, and every output leaves a flip-flop through at most one mux.

2. AXI4 Master
==============

2.1 Constant attributes
-----------------------

Attributes that never change are not ports. The interconnect must see the
values below.

===========  ===============  ===========================================
Attribute    Value            Remark
===========  ===============  ===========================================
AxSIZE       3'b100           16 bytes a beat
AxBURST      2'b01            INCR
AxID, WID    0                reads return in AR order
AxCACHE      4'b0011          normal, non-cacheable, bufferable
AxPROT       3'b000           unprivileged, secure, data
AxLOCK       0                normal access
AxQOS        0
===========  ===============  ===========================================

2.2 Reads
---------

Every read is a burst of 1 to 4 beats (``m_axi_arlen`` 0 to 3) at a 16-byte
aligned address, and no burst crosses a 64-byte boundary. Header reads are
always 4-beat bursts and payload reads are 1 to 4 beats, as given in the
Specification, section 5.2. The slave must return exactly
``m_axi_arlen + 1`` beats for each AR, in AR order, with ``m_axi_rlast`` on the
last. The block ends a burst on ``m_axi_rlast``.

After a core reset ``m_axi_rready`` rises as section 2.6 gives and stays 1
until the next core reset, because space for every burst is reserved before
its AR is issued. At most 16 payload
bursts (32 beats) and one header burst are outstanding. ``m_axi_arvalid``,
``m_axi_araddr`` and ``m_axi_arlen`` stay stable from the rise of
``m_axi_arvalid`` until ``m_axi_arready`` is 1.

A beat with ``m_axi_rresp`` other than OKAY (SLVERR or DECERR) sets
``RD_ERROR``. Its data is used as received and the frame completes.

2.3 Writes
----------

Every write is a burst of 64 beats (``m_axi_awlen`` 63, one 1 KB line of a
segment) at a 1 KB aligned address, so no burst crosses a 4 KB boundary.
``m_axi_wstrb`` is all ones and ``m_axi_wlast`` is 1 on beat 63. Bursts are
issued in the order of the Specification, section 5.3. The W beats of a burst
can be offered before, with or after its AW, and the slave must accept either
order. In normal operation the four AWs of a segment are offered as soon as
the segment is complete, and its W beats follow a few cycles later. AW and W
hold their values stable from the rise of their valid until the handshake.
The block does not wait for write responses before issuing further bursts.
W runs at most six bursts (384 beats) ahead of their AWs. These are the four
bursts of a segment and the last two of the segment before, whose AWs can
still wait in the block's two address slots (run 042).

After a core reset ``m_axi_bready`` rises as section 2.6 gives and stays 1
until the next core reset. A response
with ``m_axi_bresp`` other than OKAY sets ``WR_ERROR``, and the frame still
completes. A frame is done when the response to its last burst has arrived.

2.4 Back-pressure
-----------------

``m_axi_arready``, ``m_axi_awready`` and ``m_axi_wready`` may be low for any
number of cycles. The block never withdraws a valid or changes its payload
before the handshake, except in a core reset. A low ``m_axi_arready`` delays
reads and, once the payload buffer runs dry, the pixel stream. A low
``m_axi_awready`` or ``m_axi_wready`` is absorbed by the staging buffers. The
margin is given in the Specification, section 9.4. The block does not apply
back-pressure on R or B.

2.5 Order of reads and writes
-----------------------------

The block does not order reads against writes. The raster of a frame must not
overlap the headers or payloads of any frame in flight. If it does, the
pixels read from the overlap are undefined.

2.6 Handshake outputs after reset
---------------------------------

The handshake outputs leave reset through the port reset synchronizer of
``clk_core``. Their values at the rising edges of ``clk_core`` after
``rst_core_n`` rises are given below, with edge 1 the first rising edge after
the rise.

======================================================  =========  =========  ======================
Outputs                                                 Edges 1-2  Edges 3-5  Edge 6 and later
======================================================  =========  =========  ======================
``m_axi_rready``, ``m_axi_bready``                      0          0 or 1     1 until the next core
                                                                              reset
``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``  0          0 or 1     0 or 1
======================================================  =========  =========  ======================

3. Descriptor Port
==================

A descriptor transfers when ``desc_valid`` and ``desc_ready`` are both 1 at a
rising edge of ``clk_core``. Once ``desc_valid`` is 1 it must stay 1, with
``desc_data`` stable, until the transfer. ``desc_ready`` is 1 when all of the
following hold:

* the core is out of reset (the gating is asynchronous to the reset input);
* ``READY`` is 1, so the curve and histogram are initialised;
* ``ENABLE`` is 1;
* the two-entry descriptor queue has space.

Up to four frames can be accepted and not yet done, two in the queue and two
with the raster writer, so an idle block accepts three descriptors back to
back (run 042). A descriptor offered while ``ENABLE`` is 0 waits at the port.
Clearing ``ENABLE`` does not withdraw descriptors that have already
transferred, and their frames run to completion. Frames complete in the order of their
descriptors.

4. Interrupt
============

``irq_frame_done`` is the level ``FRAME_DONE and IRQ_ENABLE``. It rises when
a frame is done while ``IRQ_ENABLE`` is 1, and falls when software clears
``FRAME_DONE`` or ``IRQ_ENABLE``. A frame that completes in the cycle of the
clear leaves ``FRAME_DONE`` set, so no completion is lost, except to a clear
repeated after a register reset (section 6.4). ``FRAME_COUNT``
gives the number of completions since the last core reset.

The timing of these events is given below. Edges are rising edges of
``clk_core``. The frame's response edge is the edge at which ``m_axi_bvalid``
and ``m_axi_bready`` are both 1 for the last burst of the frame.

===========================================  ===========================  ============================
Event                                        Counted from                 Bound
===========================================  ===========================  ============================
``FRAME_DONE`` and ``FRAME_COUNT`` change    the frame's response edge    at the second edge
``RD_ERROR`` or ``WR_ERROR`` set             the handshake edge of the    at the second edge
                                             R beat or write response
``irq_frame_done`` 1, with ``IRQ_ENABLE`` 1  the frame's response edge    at the 64th edge at the
                                                                          latest
Write to ``IRQ_ENABLE`` or ``IRQ_STATUS``    the ``clk_core`` cycle in    ``irq_frame_done`` follows
                                             which ``reg_ack`` of the     within 64 cycles
                                             write is seen 1
===========================================  ===========================  ============================

5. Register Port
================

5.1 Protocol
------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable and holds them until ``reg_ack`` is 1 for one ``clk_reg`` cycle. In that
cycle the access is complete and, for a read, ``reg_rdata`` is valid. The
master
lowers ``reg_req`` in the cycle after ``reg_ack``, or keeps it high with new
fields for the next access.

An access takes 6 ``clk_reg`` cycles, and a PQ table access made while no
frame is in ``tmo_pq`` takes 7, from the edge that first samples ``reg_req``
to the edge that samples ``reg_ack``. Back-to-back acknowledges come 7
cycles apart, and 8 for PQ table accesses. These are the simulated figures
at both core clock periods (run 046). Each crossing's synchronizer can
resolve one cycle later in silicon, so an access takes 6 to 8 cycles and
such a PQ table access 7 to 9. A PQ table access made while ``HOLD`` is 0
waits until the frame in ``tmo_pq`` has left it. That takes the frame's
pixels and up to one curve build (8,192 cycles, Specification, section 4.4)
while the write channel keeps up, and longer while it is stalled.
Accesses to unused addresses complete normally, read 0 and write nothing.

5.2 Register effects at the ports
---------------------------------

The register fields with effects at other ports are listed below. Their
definitions are in the Specification, section 6.

==================  ==========================================================
Field               Effect seen at the ports
==================  ==========================================================
``ENABLE``          ``desc_ready`` can rise only while it is 1
``TABLE_UPDATE``    The next frame's first pixel waits at ``tmo_pq``, so its
                    writes stop after the staging buffers drain
``IRQ_ENABLE``      Masks ``irq_frame_done``
``MATRIX_COMMIT``   The next frame's pixels use the new matrix
``PQ_R/G/B``        Frames that enter ``tmo_pq`` after the write use it
==================  ==========================================================

6. Requests that Meet
=====================

6.1 Register access against a running frame
-------------------------------------------

The outcome of each register access made while frames are running is given
below.

=======================================  =======================================
Access                                   Outcome
=======================================  =======================================
``ENABLE`` cleared during a frame        Accepted frames finish. The AXI port
                                         registers keep running until every
                                         read beat and write response of those
                                         frames has been taken. Only new
                                         descriptors stop.
``ENABLE`` set again                     Descriptors are accepted again. No
                                         state is lost.
``TABLE_UPDATE`` set during a frame      The frame in ``tmo_pq`` finishes with
                                         the old tables. ``HOLD`` rises once it
                                         has left ``tmo_pq`` and the next frame
                                         waits at ``tmo_pq``.
PQ access with ``HOLD`` 1                Performed at once.
PQ access with ``HOLD`` 0                Waits until no frame is in
                                         ``tmo_pq``. The next frame waits until
                                         the access is done. Its acknowledge
                                         comes only then.
``TABLE_UPDATE`` cleared                 The held frame enters ``tmo_pq`` with
                                         the tables as they are then.
``MATRIX0..8`` written                   Shadow set only. Pixels are not
                                         affected until a commit.
``MATRIX_COMMIT``                        The frame that next starts at
                                         ``tmo_gamut`` uses the shadow set as
                                         it is at that start. A commit in the
                                         cycle of a load applies to the
                                         following frame.
Two commits before one frame start       One load with the shadow set at the
                                         frame start.
``IRQ_STATUS`` clear with an event       The bit stays set.
``FRAME_COUNT`` or ``STATUS`` read       Returns the value before or after a
during a change                          change in the same cycle (order free).
=======================================  =======================================

6.2 Descriptors during reset and while disabled
-----------------------------------------------

``desc_ready`` is 0 while ``rst_core_n`` is low, from the edge at which it
falls and without waiting for a clock. It stays 0 after the reset until
``READY`` rises and ``ENABLE`` has been written 1, so a descriptor offered
during or just after a reset waits at the port. A core reset empties the
queue and ends the frames in flight. Their descriptors are lost and must be
offered again. Descriptors are unaffected by a register reset.

6.3 AXI transactions and reset
------------------------------

A core reset ends every AXI transaction in flight without completing it.
The interconnect must be reset with the core, because the block does not
finish a burst or take outstanding responses after the reset. Every valid and
ready output falls asynchronously with ``rst_core_n``, so no handshake
completes in the cycle in which the reset asserts. A register reset has no
effect on the AXI port.

6.4 Reset of one domain during a register access
------------------------------------------------

The outcome of a reset in the middle of a register access is given below for
each point of the access.

============================================  ==================================
Reset and point of the access                 Outcome
============================================  ==================================
``rst_reg_n`` before the core copies it       The access is abandoned. The
                                              master must issue it again.
``rst_reg_n`` after the core copies it        The access is performed. No
                                              acknowledge reaches the port. The
                                              next request waits until the core
                                              has finished it.
``rst_core_n`` before the acknowledge is      The access is performed again
seen by the front end                         after the reset. The master sees
                                              one acknowledge.
``rst_core_n`` after the acknowledge has      The master sees the acknowledge.
left the core                                 Read data is the value read before
                                              the reset. A write is undone by
                                              the reset like every register.
Request in the first cycle after either       Held at the port and performed,
reset ends                                    after a core reset from the 35th
                                              ``clk_core`` edge after
                                              ``rst_core_n`` rises.
============================================  ==================================

A register reset leaves the fields of the request unchanged, so an access
that the core copies while the reset takes effect is performed exactly as
issued. A clear of ``IRQ_STATUS`` repeated after a register reset can also
clear an event that came in between. ``FRAME_COUNT`` counts every completion.

A ``CTRL`` write that a core reset interrupts is performed again after it and
can set ``ENABLE``, so software's first access after a core reset writes
``CTRL`` with ``ENABLE`` 0.

A write repeated by a core reset lands after the reset has returned the
register to its reset value, so the register holds the written value. A read
repeated in the same way returns the value after the reset.
