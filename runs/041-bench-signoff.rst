.. ============================================================================
.. 041-bench-signoff.rst
.. Run record: sign-off's function checks with the new bench
.. ============================================================================

======================================================
Run 041: Sign-off's Function Checks with the New Bench
======================================================

The bench of runs 037 to 040 was run through sign-off's function checks
(lock, design, bench, coverage, mutants and gate simulation) for all five
configurations, on the bench of commit 8933242 and the layouts of the main
build folder, whose databases have the sha256 of the released ones. The
four-state clock gate checks ran on every copy of the sources, and the five
databases were rebuilt from a clean checkout. The RTL, the constraints and
the layout scripts are those of release 1.5, so the other sign-off checks
were not run again.

1. Sign-off
===========

Each configuration ran ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants,gatesim -j 5`` with its own ``--out``,
two at a time and ``tmo-lp`` last. Every check passed, and each run ended
SIGNOFF PARTIAL with exit 0, as a run with ``--only`` does.

===============  =======  ==========  ==========  ===============  ========  ========
Configuration    Bench    Lines       Branches    Mutants, all     Control   Gate sim
===============  =======  ==========  ==========  ===============  ========  ========
``tmo``          16 of    99.226%     99.085%     30 of 30         18 of 20  24 of 24
                 16
``tmo-eco``      16 of    99.226%     99.085%     30 of 30         18 of 20  24 of 24
                 16
``tmo-1g2``      16 of    99.226%     99.085%     30 of 30         18 of 20  24 of 24
                 16
``tmo-compact``  16 of    99.226%     99.085%     30 of 30         18 of 20  24 of 24
                 16
``tmo-lp``       16 of    99.223%     99.068%     30 of 30         18 of 20  24 of 24
                 16
===============  =======  ==========  ==========  ===============  ========  ========

With release 1.5's bench the mutant draw of ``tmo`` caught 29 of 30 and 18
of 20, with survivors 21, 92 and 95 (run 039), and the release run of
release 1.5 gave the same three survivors for ``tmo-eco``, ``tmo-1g2`` and
``tmo-compact`` and 92 and 95 for ``tmo-lp`` (run 036). Now only 92 and 95
survive in every configuration. Coverage of ``tmo`` was 99.226% of lines
and 98.933% of branches with release 1.5's bench (run 039). The shift step
adds one branch (650 of 656 against 649), and the lines reached are as
many as before (1795 of 1809). The RTL of ``tmo-lp`` has its own counts
(1788 of 1802 lines, 638 of 644 branches).

The figures that sign-off takes from the bench are those of the records.

================================  ============  ================
Figure                            Release 1.5   This run
================================  ============  ================
``bench_cycles``                  24,163        24,163
``bench_pixels_per_kcycle``       1000          1000
``bench_power_start_ns``          9715          9715
``bench_power_end_ns``            31679         31679 (29843 for
                                                ``tmo-1g2``, as before)
================================  ============  ================

The twelve runs took 15.8 s of simulator time together for ``tmo`` (15.0 s
with release 1.5's bench in run 039). The gate simulation passed every run
on the synthesized and final netlists from three random starts and from
all ones. On the final netlist of ``tmo``, with two sign-off runs side by
side, the core reset run took 37.3 s and the both-resets run 40.1 s from
the first random start, the tables run 52.2 s.

::

   PASS  bench        16 of 16 items passed, 552 s
   PASS  coverage     3 of 3 items passed, 561 s
   PASS  gatesim      24 of 24 items passed, 1117 s
   PASS  mutants      2 of 2 items passed, 1199 s
           note: survivor 92 (control): rtl/tmo_hdr.v:216: g_lane[0].u_lane.rst_n stuck at 1 in '~rst_n', in the logic of u_hdr.gen_landing[2].u_landing_gate.en
           note: survivor 95 (control): rtl/tmo.v:509: fetch_busy stuck at 1 in 'axi_rd_busy | hdr_busy | fetch_busy', in the logic of front_busy

2. Clock Gate Checks
====================

``make gate-checks``, ``make eco-gate-checks``, ``make grade-gate-checks``
and ``make lp-gate-checks`` each ran the 12 runs in the four-state
simulator, in 37, 40, 42 and 44 s. Every run ended ``BENCH PASS with a
check open in tb/pending``, open on ``m_axi_araddr`` only, and every
target passed with the shift figures of run 038.

3. Databases
============

``make eco-sources``, ``make release-layout`` and ``make grade-final``
side by side, then ``make compact-final`` and ``make lp-final`` side by
side, ran from a clean checkout of commit 9ea96c1 in an empty build folder
in 9 minutes. The commits after it change only the bench, the cases, the
case generator, the documents and the records. All five databases came out
with the sha256 of release 1.5.

================================  ================
Database                          sha256 (first 16)
================================  ================
Release 1.1                       bc24bab2213d721c
Release 1.2 (ECO)                 ebf8289ff02e6321
1.2 GHz grade                     72a151a261320439
Compact, after the hold repair    82b73bc44eb82a88
Gated SRAM clocks                 5bb12d3dd74aa72a
================================  ================

4. Not Checked
==============

The whole sign-off, the release bars and the project's own checks after
sign-off (clock report, scan flush, power and the views) were not run with
the new bench, and no release run was made, because the read address check
stays open in ``tb/pending`` (run 037). The power runs of the bench are
unchanged in stimulus, and the gate-level runs of run 037 passed on all
five netlists, but ``make power-grades`` and ``make lp-power`` were not run
again. CI (``.ci/run``) passed on commit 198f90c from a fresh clone with an
empty home folder in 24.6 min, beside two of these sign-off runs.
