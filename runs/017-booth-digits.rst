.. ============================================================================
.. 017-booth-digits.rst
.. Run record: Booth digit cases for the matrix multipliers
.. ============================================================================

=====================================================
Run 017: Booth Digits of the Matrix and Gain Products
=====================================================

Mutant 18 inverts bit 11 of the red input where row 5 of the ``K_00``
multiplier selects twice the input. It changes a pixel only while the radix-4
digit of ``K_00`` in row 5 is +2 or -2. The cases of release 1.0 load the
reset matrix and the one matrix of the matrix case, so each coefficient
multiplier saw two coefficients and never more than two of the five digits in
a row. The test was at fault, not the design. The RTL stays at commit 83406cf.

1. Recoded Operands
===================

Every multiplier recodes one operand in radix 4, with a zero below bit 0
(``tmo_booth_encode``). The table gives the recoded operand of each.

==================  ====================================  ====  =================================
Multiplier          Recoded operand                       Rows  Digits a legal operand can give
==================  ====================================  ====  =================================
``tmo_gamut``, 9    coefficient ``K_ij``, signed 16 bits  8     row 0: -2 to +1, rows 1 to 7: all
``tmo_gain``, 3     linear component, zero-extended to    9     row 0: -2 to +1, rows 1 to 7: all,
                    17 bits                                     row 8: 0 and +1
==================  ====================================  ====  =================================

Row 0 cannot hold +2, because the bit below it is 0. In ``tmo_gain`` the
gain is the multiplicand and is not recoded, so the count takes the R, G and
B components there. The 12 multipliers have 474 pairs of row and digit in
all.

2. Cases and Count
==================

``model/gen_cases.py`` writes five new cases, ``booth_1`` to ``booth_5``.
Each holds a noise frame and a natural frame of 256x8 under the PQ tables of
the other cases, and commits one matrix before the first frame. Entry
``K_ij`` of the matrix of ``booth_m`` is value ``(m - 1 + i + j) mod 5`` of
the five below, counted from 0, so each coefficient takes all five across the
cases. The
table gives their digits.

=======  ====  ====  ====  ====  ====  ====  ====  ====
Value    Row0  Row1  Row2  Row3  Row4  Row5  Row6  Row7
=======  ====  ====  ====  ====  ====  ====  ====  ====
24936    0     -2    -1    +2    +1    0     -2    +2
-10610   -2    0     +1    -2    -1    +2    +1    -1
10311    -1    +2    0     +1    0     -2    -1    +1
-25181   -1    +1    -2    -1    +2    -1    +2    -2
541      +1    -1    +2    0     -2    +1    0     0
=======  ====  ====  ====  ====  ====  ====  ====  ====

All five lie within the signed 16-bit coefficient range of the register
map (-3.07 to +3.04 in Q2.13). The signs alternate around the cycle, so every
row of every matrix holds a positive coefficient and leaves part of its
pixels between 0 and full scale.

The generator then runs the model on every case that a bench run of
``design.json`` names, and counts a pair only on pixels whose product reaches
the output. In the matrix this means a nonzero input and a row result above 0
and below 65535 before the clip, in the gain a nonzero gain and a product
below 65535. The count exits with an error when a pair is missing, and
``make model-check`` runs it as one of its checks. On the committed cases it
printed::

  multiplier  row 0  row 1  row 2  row 3  row 4  row 5  row 6  row 7  row 8   pairs      fewest pixels
  K_00        ####.  #####  #####  #####  #####  #####  #####  #####          39 of 39   120
  K_01        ####.  #####  #####  #####  #####  #####  #####  #####          39 of 39   323
  ...
  K_22        ####.  #####  #####  #####  #####  #####  #####  #####          39 of 39   101
  gain R      ####.  #####  #####  #####  #####  #####  #####  #####  ..##.   41 of 41   1528
  gain G      ####.  #####  #####  #####  #####  #####  #####  #####  ..##.   41 of 41   1111
  gain B      ####.  #####  #####  #####  #####  #####  #####  #####  ..##.   41 of 41   870
  474 of 474 multiplier, row and digit pairs reached
  DIGITS PASS

The count was seen to fail twice. On the cases of release 1.0 it gave 246 of
474 pairs, with every gain pair reached and 13 to 15 of 39 for each
coefficient. On a set written to a build folder with ``--drop
K_00=-10610``, which writes 0 for that coefficient in ``booth_2``, it
printed::

  K_00        ?###.  #####  ###?#  #####  #####  ####?  ###?#  #?###          34 of 39   0
  469 of 474 multiplier, row and digit pairs reached
  DIGITS FAIL: 5 pairs missing
    K_00: row 0 -2, row 2 +1, row 5 +2, row 6 +1, row 7 -1

and exited with 1. Rows 1, 3 and 4 stay reached there through the zero and
the other cases.

3. Bench
========

Sign-off allows the bench twelve runs at most, and it had twelve, so no run
was added. The tables run now takes a comma-separated list after ``next_case``
and plays each case after a core reset of its own (``tb/tmo_tb.sv``, the
only bench change). Its entry reads ``+test=tables +case=tables
+next_case=matrix,booth_1,booth_2,booth_3,booth_4,booth_5``. Every write
beat is still compared with the model's. The table gives the times of the
tables run, with the build of the bench check and its command line.

==================================  =========  ==========  ==========================
Run                                 Simulated  Wall clock  Machine
==================================  =========  ==========  ==========================
tables and matrix (release 1.0)     61 us      2.7 s       back to back, load about 9
tables, matrix and the Booth cases  159 us     5.2 s       back to back, load about 9
Same, in the first bench check      159 us     3.7 s       no other check beside it
Same, in the second bench check     159 us     4.3 s       beside the mutant check
==================================  =========  ==========  ==========================

The limit is 20 s a run. The twelve runs took 15.1 s together in the first
bench check and 19.1 s in the second.

4. Mutants
==========

``signoff run signoff/tmo.toml --only mutants`` drew the same 50 mutants as
before. The sign-off of the run 009 layout (section 4 of its record), on the
same RTL, reported::

  pass all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  pass control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
  survivor 18 (all): rtl/tmo_booth_rows.v:58: u_gamut.u_row_0.u_red_rows.a_single[11] inverted ...
  survivor 21 (all): rtl/tmo.v:249: '~rst_n' inverted in 'frame_active | ~rst_n', in the logic of coarse_en
  survivor 92 (control): rtl/tmo_hdr.v:216: g_lane[0].u_lane.rst_n stuck at 1 in '~rst_n', ...
  survivor 95 (control): rtl/tmo.v:509: fetch_busy stuck at 1 in 'axi_rd_busy | hdr_busy | fetch_busy', ...

With seed 6 in ``test=resets_core`` this run reported::

  PASS  mutants      2 of 2 items passed, 537 s
  pass all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  pass control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
  note: survivor 92 (control): rtl/tmo_hdr.v:216: g_lane[0].u_lane.rst_n stuck at 1 in '~rst_n', ...
  note: survivor 95 (control): rtl/tmo.v:509: fetch_busy stuck at 1 in 'axi_rd_busy | hdr_busy | fetch_busy', ...

Mutant 18 failed in ``booth_2``, whose ``K_00`` is -10610 (+2 in row 5)::

  BENCH FAIL AXI port at 91946.653 ns: frame 0 beat 0 (0x0000080000) data f8400331daf003ffd0000000c00ffc00,
    expected f840032ddaf003ffd0000000c00ffc00

Mutant 21 leaves the coarse gates closed in a core reset unless a frame is
active, so the seven units behind them keep their state. It can show at a
port only from a start in which no frame is active while a unit behind the
gates holds work. The resets runs start from random values, and of Verilator
seeds 1 to 8 tried on ``test=resets_core`` only seed 6 failed the mutant. Its start raises
``m_axi_arvalid`` in the first reset::

  BENCH FAIL AXI port at 16.756 ns: read address 0x04d6628563 not on a beat

The same run passed without the mutant. The bench keeps seed 11 for
``test=resets_core``, because a start state picked for the one mutant that
it shows tests no behaviour of the ports that seed 11 leaves out, and any
change of the RTL or of the simulator's random fill can move it. Mutant 21
therefore still survives in the sign-off count, with the result of seed 6
as its account. Mutants 92 and 95 keep the account of run 012. Mutant
92 keeps one landing entry of the header FIFO unclocked in reset. That entry
holds data only, which nothing reads before a beat overwrites it. Mutant 95
keeps the AXI read port gate open after the port has drained with ``ENABLE``
clear, which costs power but changes no port. No test at the ports can show
either, so none was run. The clock gate checks fail both, in copies of the
RTL made by hand (run 012).

The table compares the verdicts.

======  ======================================  ========  ============================
Mutant  Change                                  Before    This run
======  ======================================  ========  ============================
18      Booth row bit of the matrix multiplier  survived  caught, ``test=tables``
21      ``~rst_n`` inverted in ``coarse_en``    survived  survived (caught with seed 6)
92      ``~rst_n`` lost, landing gate 2         survived  survived
95      ``fetch_busy`` stuck at 1               survived  survived
======  ======================================  ========  ============================

5. Other Checks
===============

The table gives the other checks after the change.

========================================  =======================================
Check                                     Result
========================================  =======================================
``make model-check``                      688 passed, 0 failed, with every case
                                          folder and the count
``signoff ... --only bench``              16 of 16 items passed
``signoff ... --only coverage``           lines 99.226% (1795 of 1809), branches
                                          99.085% (650 of 656), against 99.226%
                                          and 98.933% in run 009
``make BUILD=build/booth gate-checks``    all 12 bench runs passed, 44 s
========================================  =======================================

The generator writes the seven older cases byte for byte as committed.

6. Not Checked
==============

- The gatesim check, and with it the bench on the netlists, was not run, nor
  was the whole sign-off.
- Mutant 21 is caught only from the start state of seed 6, which the bench
  does not use. With seed 11 and the Booth cases, the mutant check of a CI
  run on commit e13c0fc caught 29 of 30 and 18 of 20, with 21, 92 and 95
  left.
- The count treats digit 0 alike whether it is encoded as 000 or as 111, which
  asserts the negation bit with no multiple selected. It does not show that
  every change of a row is visible after the BT.1886 table.
- The bit patterns of the gain, the multiplicand of ``tmo_gain``, were not
  counted.
