.. ============================================================================
.. 040-odd-segments.rst
.. Run record: staging buffer pointers after an odd segment count
.. ============================================================================

=============================================================
Run 040: Staging Buffer Pointers After an Odd Segment Count
=============================================================

``tmo_pack`` and ``tmo_axi_wr`` each toggle a staging buffer pointer once a
segment, and neither clears it at a frame start. After a frame sequence
with an odd number of segments both stand at 1. A core reset clears both,
but ``tmo_pack`` sits behind ``u_pack_gate``, so a gate held closed in an
idle core reset (mutant 21 holds all ten coarse gates so) leaves its
pointer at 1 while the writer's returns to 0. Run 039 found this path and
could not reach it, because every frame of every case had an even number
of segments. A new case, ``odd``, now takes the place of ``booth_1`` in the
last step of the core reset run and reaches both paths of run 039. The
RTL is unchanged.

1. The Odd Case
===============

A frame is ``256 (WIDTH + 1)`` pixels by ``4 (HEIGHT + 1)`` lines, with
``WIDTH`` from 0 to 15 and ``HEIGHT`` from 0 to 1023 (specification,
sections 3.1 and 5.1), and a segment is one strip of one tile row
(section 5.3). A frame therefore has ``(WIDTH + 1) (HEIGHT + 1)`` segments,
an odd number only where both factors are odd. Every descriptor carries its
own size, so the frames of one case may differ.

The pointers stand at the parity of the segments since the last core
reset, so a case must have an odd total to leave them at 1. Two frames of
three segments each would leave them at 0. The case therefore has one frame
of a single segment and one of two. It also gives the first frame of one
segment and the first change of width between frames in ``tests/cases``.
The table gives the case.

=======  =========  ========  =====  ================  ================
Frame    Size       Segments  Beats  Buffers written   Raster stride
=======  =========  ========  =====  ================  ================
0        256 x 4    1         256    0                 1 KB
1        512 x 4    2         512    1, 0              2 KB
=======  =========  ========  =====  ================  ================

Both frames hold natural content with the default PQ tables, under the
matrix of ``booth_1``, which is written and committed before frame 0 as in
the Booth cases. The generator writes the case with ``case_odd`` (seeds 101
and 102). Run as ``python3 model/gen_cases.py``, it left every other case in
``tests/cases`` unchanged byte for byte::

  odd        frames 256x4, 512x4  beats 768  widths 0:13 1:14 2:30 3:31 4:123 5:29 6:14 7:16 8:13 9:5

``make model-check`` passes 690 checks against 688 before, the two checks
of the new case's beats and frame counts. The model check holds no count
of cases, so none was changed. The Booth digit count takes its cases from
``design.json``, which does not name ``odd``, and still reaches 474 of 474
pairs.

Each frame boundary adds a curve build (specification, section 9.6). A
first version with three frames of 256 x 4, 768 x 4 and 256 x 4 (five
segments) took 14.87 us for its frames against 8.12 us for the two frames
above, so the two-frame case was kept.

2. The Last Step of the Core Reset Run
======================================

``core_reset_after_committed_matrix`` brings an idle core reset, plays
``odd``, brings a second idle core reset and plays ``basic``, both with the
full checks of ``run_case``. Nothing before the step changed. After
``odd`` no frame is active, ``tmo_gamut`` holds the matrix of ``booth_1``
and both pointers stand at 1. ``basic`` commits no matrix, expects the
reset matrix and must write its first segment from buffer 0, so either
state kept through the second reset shows at its first write beat.

A first version kept ``booth_1`` and played ``odd`` under the reset matrix
between two idle resets, so that each path failed in a case of its own.
It passed on the RTL but lengthened the run by 18.07 us in four states,
where this step shortens it by 1.19 us. The step lines are now::

  84274.727 ns: core reset while idle
  102744.727 ns: core reset while idle, after a committed matrix and an odd number of segments

3. Bad Copies
=============

Four copies of the RTL were made outside the repository, each with one
change, and the core reset run was played on each with the bench of
release 1.5 (commit 07248b8), the bench of commit 9ea96c1 (with run 039's
step) and this bench.

==========  ============================================================
Copy        Change
==========  ============================================================
Mutant 21   ``coarse_en = frame_active | rst_n`` (line 249 of ``tmo.v``)
Pack gate   ``u_pack_gate`` alone enabled by ``frame_active | rst_n``
Gamut gate  ``u_gamut_gate`` alone enabled by ``frame_active | rst_n``
Pointer     ``buffer`` of ``tmo_pack`` kept by every core reset but the
            first, which clears it from unknown
==========  ============================================================

The table gives the first failure of each run. Every failure is at frame 0
beat 0 of the case named.

==========================  ==============  ======================  ======================
Copy and simulator          Bench of 1.5    Bench of 9ea96c1        This bench
==========================  ==============  ======================  ======================
Pack gate, four states      pass            pass                    fail in ``basic``,
                                                                    114513.487 ns
Pack gate, Verilator,       pass            pass                    fail in ``basic``,
start of zeros                                                      114513.487 ns
Pack gate, Verilator,       pass            pass                    fail in ``basic``,
seed 11                                                             114513.487 ns
Gamut gate, four states     pass            fail in ``basic``,      fail in ``basic``,
                                            114768.007 ns           113582.671 ns
Mutant 21, four states      pass            fail in ``basic``,      fail in ``basic``,
                                            114768.007 ns           114513.487 ns
Pointer, four states        fail,           fail,                   fail,
                            48028.318 ns    48028.318 ns            48028.318 ns
==========================  ==============  ======================  ======================

The pack gate copy is the pointer path of mutant 21 alone, and the gamut
gate copy its matrix path alone. The pack gate copy wrote the second
segment of ``basic`` where the first belongs, as in run 039::

  112479.727 ns: 2 frames of case basic
  BENCH FAIL AXI port at 114513.487 ns: frame 0 beat 0 (0x0000080000) data c3f16c5ac3f1685ac3a16857c3a16456,
    expected c291304bc281304ac2413048c2412c48

The gamut gate copy wrote the first segment with the matrix of
``booth_1`` (data ``c0000065c0000064c0000060c000005f``, as in run 039),
and mutant 21 wrote the second segment with that matrix
(``c0000080c000007fc000007ac0000079``). The pointer copy fails at the reset
of in-traffic point 2 in every bench, because a reset during a frame can
leave the pointer at 1 and the copy never clears it. It is therefore no
stand-in for the gated path, which still gets one edge in a reset during a
frame.

4. Results
==========

The table gives the checks, all on commit 8933242 with the unchanged RTL.

=======================================================  ==========================================
Check                                                    Result
=======================================================  ==========================================
``make model-check``                                     690 passed, 0 failed
``make gate-checks``                                     12 of 12 runs, each ``BENCH PASS with a
                                                         check open in tb/pending`` and
                                                         ``GATES OPEN`` on ``m_axi_araddr``, 41 s
``make eco-gate-checks``                                 12 of 12 runs as above, stage 1 wait
                                                         edges 0 in 15,903 cycles, 50 s
``make lp-gate-checks``                                  12 of 12 runs as above, SRAM idle edges
                                                         0, 48 s
``signoff ... --only lock,design,bench -j 5``            16 of 16 bench items, bench 190 s,
                                                         3 min 12 s wall
``signoff ... --only mutants -j 5``                      all modules 30 of 30, control 18 of 20,
                                                         468 s (7 min 51 s wall)
=======================================================  ==========================================

The patches of ``eco/`` and ``lp/`` apply unchanged, the second hunk of
``lp/parked_run.patch`` 80 lines lower. The machine ran other jobs, so the
wall times are not comparable with run 039. The table compares the core
reset run with the bench of commit 9ea96c1 and with run 039.

==============================================  =======================  ===================
Figure of the core reset run                    Before                   Commit 8933242
==============================================  =======================  ===================
Last frames done, four states                   122.75 us (9ea96c1)      121.56 us
Simulated time, Verilator (sign-off bench)      123 us (run 039)         122 us
Wall time, Verilator (sign-off bench)           2.5 s (run 039)          2.59 s
Core resets                                     113 (9ea96c1)            113
Register accesses                               1841 (9ea96c1)           1841
==============================================  =======================  ===================

Sign-off took ``bench_pixels_per_kcycle=1000`` and ``bench_cycles=24163``
from the bench, both from runs whose stimulus did not change.

The mutant draw is the same 50 mutants. Mutant 21 is now caught in
``basic`` after ``odd``, at the first beat, with both paths open::

  102744.727 ns: core reset while idle, after a committed matrix and an odd number of segments
  BENCH FAIL AXI port at 114513.487 ns: frame 0 beat 0 (0x0000080000) data c0000080c000007fc000007ac0000079,
    expected c291304bc281304ac2413048c2412c48

==========================  ==========================  ==========================
Item                        Run 039 (commit 0003505)    This run (commit 8933242)
==========================  ==========================  ==========================
All modules                 30 of 30 (100%)             30 of 30 (100%)
Control logic               18 of 20 (90%)              18 of 20 (90%)
Survivors                   92, 95                      92, 95
Check time                  408 s (6 min 51 s wall)     468 s (7 min 51 s wall)
==========================  ==========================  ==========================

5. Not Checked
==============

- The bad copies ran only the core reset run. The benches of release 1.5
  and of commit 9ea96c1 ran on them in four states, and in Verilator on
  the pack gate copy only.
- ``make bench``, ``make eco-bench``, ``make lp-bench``, the grade's bench,
  coverage, the gatesim check and a whole sign-off were not run.
- ``odd`` plays only in the core reset run. No run plays it with stalls,
  register traffic or a read latency other than 40 cycles, and none plays
  ``booth_1`` in the core reset run any more.
- A frame of one segment right after an idle reset on a copy that keeps
  the pointer, where the writer would wait for a buffer that is never
  filled, was not played.
