.. ============================================================================
.. 039-mutant-21.rst
.. Run record: state kept behind the coarse gates
.. ============================================================================

=========================================================
Run 039: Mutant 21, State Kept Behind the Coarse Gates
=========================================================

Mutant 21 changes ``coarse_en = frame_active | ~rst_n`` in ``rtl/tmo.v`` to
``frame_active | rst_n``. Ten coarse gates take this enable:
``u_axi_rd_gate``, ``u_fetch_gate``, the three ``g_lane[*].u_lane_gate``,
``u_merge_gate``, ``u_csc_gate``, ``u_gamut_gate``, ``u_oetf_gate`` and
``u_pack_gate``. Out of reset the mutant holds them open, which costs power
and which no run of the bench sees at a port. In a core reset it passes an edge only while
``frame_active`` is high. ``frame_active`` is a register of ``tmo_desc`` that
the reset clears one edge after the domain reset asserts, so a reset that
comes during a frame still gives every unit behind the gates one edge in
reset, and every synchronous reset takes. Only a core reset that comes while
no frame is active leaves these units as they were.

Run 017 held that this shows at a port only where a unit behind the gates
holds work while no frame is active, and found it only from the random start
state of Verilator seed 6. No such work exists, but two units keep state from
one frame to the next that a core reset must clear, and one of them is
reachable with cases already in ``tests/cases``. The core reset run now
reaches it, and the mutant is caught in the sign-off draw. The RTL is
unchanged.

1. Frame Activity
=================

``frame_active`` is registered from the next state of the two descriptor
entries, the writer's take of a frame and the writer's busy level, so it
rises on the edge that accepts a descriptor. The writer stays busy from the
take of a frame until the last write response of every frame it has taken,
counted as ``4 (WIDTH + 1) (HEIGHT + 1)`` responses. The table gives each way
in which a frame can end.

===============================  ============================================
End of the frame                 What the units behind the gates hold then
===============================  ============================================
Last write response (normal)     Nothing valid. Every pixel of the frame has
                                 left ``tmo_pack`` and been read back from the
                                 staging buffers, and the front end sends
                                 exactly the 32 tiles of each segment.
Read error responses             As normal. The beat is used and
                                 ``RD_ERROR`` only records it.
Write error responses            As normal. The response counts like OKAY.
``ENABLE`` cleared in a frame    As normal. Taken frames run to their end, and
                                 only new descriptors wait.
Write stall, however long        The frame stays active through the writer's
                                 busy level until its last response.
Core reset in a frame            The frame is dropped. The mutant's gates
                                 still pass one edge in reset.
Register reset alone             The core carries on.
===============================  ============================================

The descriptor queue checks no field, so there is no descriptor error. A
later frame keeps ``frame_active`` high through its queue entry. No valid
bit, pending beat, partial word or open read is therefore held behind the
gates while ``frame_active`` is low. The end of every case that the bench
plays also checks that no AXI transaction is left open.

2. State Kept from Frame to Frame
=================================

Each unit behind the gates keeps pointers and data registers between
frames, and an idle start from any of them is also the start of the next
frame in normal operation. A kept state shows only where a partner outside
the gates clears its own copy in the reset. The table lists what each unit
keeps.

==============  ========================================  =============================
Unit            Kept between frames                       Partner outside the gates
==============  ========================================  =============================
``tmo_axi_rd``  address slot and burst tag pointers       none
``tmo_fetch``   queue, payload slot and lane pointers     none (the merge is gated too)
``tmo_lane``    bank pointers and flags                   none
``tmo_merge``   lane and output slot pointers             none
``tmo_csc``     data registers only                       none
``tmo_gamut``   active matrix, as Booth digits            ``tmo_regs``, reset matrix
``tmo_oetf``    data registers only                       none
``tmo_pack``    staging buffer pointer ``buffer``         ``tmo_axi_wr``,
                                                          ``segment_buffer`` reset to 0
==============  ========================================  =============================

The active matrix stays as last committed until a commit reaches the next
frame start. A core reset returns it to the BT.2020 to BT.709 matrix, and a
frame after the reset with no commit must use that. ``tmo_pack`` and
``tmo_axi_wr`` each toggle their buffer pointer once a segment (256 pixels
by 4 lines). After an odd number of segments both stand at 1. If the reset
clears only the writer's, the packer fills buffer 1 first while the writer
waits for buffer 0.

Every frame of every case under ``tests/cases`` has an even number of
segments (2, 4 or 16). Several runs bring core resets while no frame is
active, among them the half-load run, the tables run and the register
sweeps of the reset runs. Before each of them no matrix had been committed
since the last reset, or the case after it commits its own matrix before its
first frame.

3. The Directed Case
====================

Sign-off allows the bench twelve runs, and it has twelve. A thirteenth line
in ``design.json`` fails the design check::

  fail bench/runs: 13 runs (at most 12)

The core reset run therefore ends with a new task,
``core_reset_after_committed_matrix``, as run 017 extended the tables run.
After the run's last case it brings a core reset with no frame active, plays
``booth_1``, which commits its matrix before frame 0, and ends with STATUS
showing no frame active. It then brings a core reset with no frame active and
plays ``basic``, which commits no matrix and expects the reset matrix. Both
cases are played with the full checks of ``run_case``. The run's name in
``design.json`` is unchanged.

Mutant 21 was also made by hand in a copy of the RTL outside the repository
(line 249 of ``rtl/tmo.v``). The table gives the core reset run on each
source.

==================================  ==================  ============================
Source and simulator                Bench of 1.5        This bench
==================================  ==================  ============================
RTL, Verilator, seed 11             pass                pass
RTL, four states                    pass                pass
Copy, four states                   pass                fail, idle reset after
                                                        ``booth_1``
Copy, Verilator, start of zeros     not run             fail, idle reset after
                                                        ``booth_1``
Copy, Verilator, seed 11            not run             fail at 16.756 ns, in the
                                                        first reset
Sign-off draw, mutant 21            survived            caught
==================================  ==================  ============================

The copy in four states, the copy from zeros and the sign-off draw all
stopped at the same first beat::

  84274.727 ns: core reset while idle, after a committed matrix
  BENCH FAIL AXI port at 114768.007 ns: frame 0 beat 0 (0x0000080000) data c0000065c0000064c0000060c000005f,
    expected c291304bc281304ac2413048c2412c48

The green and blue fields are 0 because the rows of ``booth_1``'s matrix
clip them on these pixels. From the random start of seed 11 the copy keeps
the start state through the first reset, as seed 6 did in run 017, and fails
there::

  BENCH FAIL AXI port at 16.756 ns: read address 0x6f161a6fc7 not on a beat

The sign-off draw builds its own netlist, whose random start at seed 11 does
not show this, so the draw reaches the new case.

4. Results
==========

``signoff run signoff/tmo.toml --only mutants -j 5`` drew the same 50
mutants before and after. The table compares the draws.

==========================  ==========================  ==========================
Item                        Before (commit 07248b8)     After (commit 0003505)
==========================  ==========================  ==========================
All modules                 29 of 30 (96.667%)          30 of 30 (100%)
Control logic               18 of 20 (90%)              18 of 20 (90%)
Survivors                   21, 92, 95                  92, 95
Check time                  483 s (8 min 7 s wall)      408 s (6 min 51 s wall)
==========================  ==========================  ==========================

The draw's line for mutant 21 now reads::

  21,all,caught,"test=resets_core,case=basic,verilator+rand+reset+2,verilator+seed+11",...

The table gives the other checks, all on commit 0003505.

=====================================================  ======================================
Check                                                  Result
=====================================================  ======================================
``signoff ... --only lock,design,bench -j 5``          16 of 16 items, 181 s
``signoff ... --only coverage -j 5``                   lines 99.226% (1795 of 1809),
                                                       branches 98.933% (649 of 656),
                                                       the same as on commit 07248b8
``make gate-checks``                                   12 of 12 runs, 28 s
``make eco-bench``, run with ``-j 5``                  16 of 16 items, 161 s
``make eco-gate-checks``                               12 of 12 runs, 35 s, stage 1 wait
                                                       edges 0
``make lp-bench``, run with ``-j 5``                   16 of 16 items, 156 s
``make lp-gate-checks``                                12 of 12 runs, 31 s
=====================================================  ======================================

The core reset run grew from 84 us to 123 us of simulated time, from 111 to
113 core resets and from 1381 to 1841 register accesses, and took 2.5 s
against 2.0 s in Verilator. The twelve runs took 14.9 s together against
15.0 s before, and no other bench figure moved. The ECO and tmo-lp benches were
run as ``make eco-bench`` and ``make lp-bench`` run them, with ``-j 5`` added
to hold the core count. ``lp/parked_run.patch`` applies with its second hunk
16 lines lower and was left as it is.

5. Odd Segment Counts
=====================

The buffer pointer path needs a case with an odd number of segments, which
``tests/cases`` does not have. A one-frame case of 256x4 (one segment) was
written with the functions of ``model/gen_cases.py`` into a build folder, and
the core reset run was played there with that case in place of ``booth_1``,
from a start of zeros. The RTL passed. The hand-made copy wrote the second
segment of ``basic`` (expected at 0x0000081000) where the first belongs::

  BENCH FAIL AXI port at 107338.750 ns: frame 0 beat 0 (0x0000080000) data c3f16c5ac3f1685ac3a16857c3a16456,
    expected c291304bc281304ac2413048c2412c48

To cover this path in the bench, such a case must be added to the generator
and to ``tests/cases``, and played between two idle core resets.

6. Not Checked
==============

- The buffer pointer path is not in the bench (section 5).
- The bench of the 1.2 GHz copy, the gatesim check and a whole sign-off were
  not run.
- The hand-made copy ran only the core reset run, and with the bench of
  release 1.5 only in four states.
- A frame of one segment after an idle reset, where the writer would wait
  for a buffer that is never filled, was not played.
