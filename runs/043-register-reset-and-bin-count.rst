.. ============================================================================
.. 043-register-reset-and-bin-count.rst
.. Run record: register reset at the copy edge, bin count at its limit
.. ============================================================================

===================================================================
Run 043: Register Reset at the Copy Edge and Bin Count at Its Limit
===================================================================

Two faults of the RTL were mended together, because both change every
layout. The unit tests that show them ran on the released RTL of commit
5aa5018 (the two files copied into a full copy of ``rtl/``) and on the
mended RTL of commit 93381c6, with ``make unit-tests``, in about 15 s.

1. Register Request Fields
==========================

The front end's synchronized register reset cleared ``xfer_we``,
``xfer_addr`` and ``xfer_wdata`` with the field gate forced open, while the
core's request synchronizer could still show the request for up to two
edges. ``copy_en`` then copied the fields while their bits changed. The
constraints bound each crossing bit by one core period and order none of
them, so the copy could join old and cleared bits into a write that the
master never issued. In zero-delay simulation every bit had cleared before
the copy, so the bench saw a read of ``CTRL`` and nothing else.

``tb/tmo_regport_tb.sv`` gives each of the 39 crossing bits its own
transport delay of 100 to 800 ps, drawn anew for every step. A MATRIX7
write waits out a core reset of 16 cycles, and ``rst_reg_n`` falls at 26.0,
28.5, 31.0, 33.5, 36.0 and 38.5 ns after ``rst_core_n``, each over 1,000
phases of ``clk_reg`` in steps of 5 ps. Every write that the core performs
must be one that the master issued. The results are given below.

==============================  ==================  ==================
Figure                          Released front end  Mended front end
==============================  ==================  ==================
Steps                           6,000               6,000
Writes performed                14,653              15,202
Writes never issued             119                 0
Failed steps                    119                 0
==============================  ==================  ==================

The writes never issued went to ``CTRL`` (data 0x1020 and 0x1004 among
them), ``IRQ_STATUS``, ``MATRIX_COMMIT`` and ``MATRIX0`` to ``MATRIX4``, all
at the fall times of 31.0 and 33.5 ns. The fields now have no reset and
their gate is closed in reset, so they keep the issued access while the
core can still copy it. The clock gate checks hold the field gate closed
in a register reset, and a copy with the released front end fails them at
the first register reset of every run.

The other registers that cross were read for the same fault. The request,
acknowledge and busy levels are single bits behind two-flop synchronizers,
which a reset may clear as the handshake intends, and the read-data hold of
``tmo_regs`` has no reset and a gate that stays closed in reset. Delays sit
on the three field buses only, not on the request, acknowledge, busy or
read data, and no step lands the reset after the acknowledge has reached
the port.

2. Bin Count
============

A 4096 x 4096 frame with every pixel in one bin wrapped the 24-bit count to
0, and the next build then set every target to 65535. The count now
saturates at 2^24 - 1. The 40-bit sum can't overflow, since a frame has at
most 2^24 pixels and the luminance is at most 65534.

``tb/tmo_stats_tb.sv`` preloads nine bins in the macro model to within four
counts of the limit and drives 73 pixels, 41 of them into a bin at its
limit, through runs in one bin, bins in turn, runs broken by one other bin,
spaced pixels through the SRAM read and a stall. All 128 bins are then read
as the curve build reads them.

==============================  ==================  ==================
Figure                          Wrapping count      Saturating count
==============================  ==================  ==================
Count of the run bin            6                   16,777,215
Bins wrong after the run        9                   0
==============================  ==================  ==================

Every sum was exact on both. The model check has a whole frame in one bin,
which fails on the wrapping model (692 passed, 1 failed) and passes on the
saturating one (693 passed). No test streams the 2^24 pixels through the
RTL, which would take about 97 s in the simulator.
