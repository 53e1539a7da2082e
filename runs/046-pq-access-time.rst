.. ============================================================================
.. 046-pq-access-time.rst
.. Run record: register access time of PQ table words
.. ============================================================================

===============================================
Run 046: Register Access Time of PQ Table Words
===============================================

The register accesses of run 042 went to ``MATRIX0`` to ``MATRIX8``,
``CTRL``, ``STATUS`` and ``FRAME_COUNT`` only. The port timing probe of
commit 2b29a5f also makes PQ table accesses (0x100 to 0x1BF) while no frame
is in ``tmo_pq``: 200 single accesses, writes and reads alternating, and 100
bursts of three back-to-back accesses. A read of a word that the probe wrote
is checked against it. ``make timing-probe`` ran it at ``clk_core`` 909 ps,
after the frames of the probe, and at 833 ps with register accesses only, with
``clk_reg`` at 5.0 ns and a new random core clock phase before each single
access and each burst. Seeds 2 and 3 gave the same figures at both periods.
Both runs ended with ``TIMING PASS``.

==============================================  ========  ========
Access, ``clk_reg`` cycles                      909 ps    833 ps
==============================================  ========  ========
Other register, write or read                   6 (400)   6 (400)
Other register, back-to-back acknowledges       7 (200)   7 (200)
PQ table word, write or read                    7 (400)   7 (400)
PQ table word, back-to-back acknowledges        8 (200)   8 (200)
==============================================  ========  ========

Each length counts from the ``clk_reg`` edge that first samples ``reg_req``
to the edge that samples ``reg_ack``. A PQ table access goes from
``DECODE`` to ``PQ_WAIT`` in ``tmo_regs`` and waits for ``pq_ack`` of
``tmo_pq``, three ``clk_core`` edges after the request (``access_go``,
``access_capture``, ``pq_ack``), where any other access passes ``EXECUTE``
in one cycle. The three more core cycles (2.7 ns at 909 ps, 2.5 ns at 833
ps) cost one more ``clk_reg`` cycle at every phase simulated. A copy of the probe that expects each written PQ word with
its lowest bit flipped fails the read check ("read of 0x105 gave
0x09fcc89b, expected 0x09fcc89a").
