.. ============================================================================
.. 037-exact-bench.rst
.. Run record: four-state exact compares in the testbench
.. ============================================================================

=====================================================
Run 037: Four-State Exact Compares in the Testbench
=====================================================

The bench compared the block's outputs with ``!=`` and tested them with
``if``. In four states such a compare is unknown when an output bit is
unknown, and the ``if`` does not fire, so an all-X write beat passed
(run 032). The bench now compares every output of the block with ``!==``
or ``===`` after a known check that has a message of its own. Every AXI
control output, ``desc_ready`` and ``irq_frame_done`` is held known at
every ``clk_core`` strobe, and ``reg_ack`` at every ``clk_reg`` strobe,
from the first strobe after the bench's initial reset of that domain is
released. Later resets do not suspend the check. ``m_axi_wdata`` is
held known while ``m_axi_wvalid`` is 1, and ``reg_rdata`` while
``reg_ack`` is 1. The stimulus is unchanged.

1. Finding
==========

With the exact bench and no listed miss, ``make gate-checks``,
``make eco-gate-checks``, ``make grade-gate-checks`` and
``make lp-gate-checks`` each failed their first run, the workload run, at
the first core strobe after the initial core reset:

::

   BENCH FAIL AXI port at 14.938 ns: m_axi_araddr unknown (xxxxxxxxX0)
   BENCH FAIL workload: 51 failed checks (bench 0, AXI 51, descriptor 0, register port 0)
   GATES FAIL +test=workload +case=workload

The two read request slots of ``tmo_axi_rd`` load ``fill_addr`` with
every edge of reset, and ``fill_addr`` is unknown until the header and
payload address registers are first written. Only the burst lengths are
reset. ``m_axi_araddr`` bits 39 to 6 therefore stay unknown until both
slots have been filled by a read request, while ``m_axi_arvalid`` is 0.
The interface notes give ``m_axi_araddr`` as any value in reset. The RTL
of every shipped source has the same ``tmo_axi_rd``, and the RTL was not
changed.

2. The listed miss
==================

The miss stands in ``tb/pending`` under ``tmo*:known:m_axi_araddr``. The
AXI memory model reads the rows of that file whose key holds
``:known:``. An unknown strobe of a listed output is counted apart from
the errors. The first prints ``BENCH MISS``, the end of the run prints
``BENCH PENDING`` with the count, and a run with no other failed check
ends ``BENCH PASS with a check open in tb/pending``. ``make gate-checks``
reports such a run as ``GATES OPEN``. An unknown on any other output, and
an unknown read address in a request that the model takes, are errors as
before. The workload run of release 1.1's RTL gives:

::

   BENCH MISS AXI port at 14.938 ns: m_axi_araddr unknown (xxxxxxxxX0), listed in tb/pending
   BENCH PENDING AXI port: m_axi_araddr unknown at 10888 strobes, from 14.938 to 9912.130 ns
   BENCH PASS with a check open in tb/pending
   GATES OPEN +test=workload +case=workload: AXI port: m_axi_araddr unknown at 10888 strobes, from 14.938 to 9912.130 ns

``make gate-checks``, ``make eco-gate-checks``, ``make grade-gate-checks``
and ``make lp-gate-checks`` ran on the committed bench. All 48 runs ended
``BENCH PASS with a check open in tb/pending``, each with one
``BENCH MISS`` and one ``BENCH PENDING`` line, both for ``m_axi_araddr``,
and no other unknown. The counts are the same on all four copies. Every
``FIGURE`` line and every ``core resets, register accesses`` line equals
that of the bench of release 1.5 in the same run, the clock gate checks'
figures included.

The strobes with ``m_axi_araddr`` unknown in each run are given below.
They are consecutive core strobes from the first after the initial reset.

===================  ===========  ======================
Run                  Strobes      Last unknown strobe
===================  ===========  ======================
workload, halfload   10,888       9,912.130 ns
idle                 40,737       37,043.962 ns
stalls               10,724       9,763.054 ns
tables, errors,      10,728       9,766.690 ns
wide
resets_core          29,555       26,882.251 ns
resets_reg           24,936       22,681.762 ns
resets_both          28,999       26,376.847 ns
samebin, flat        9,903        9,016.765 ns
===================  ===========  ======================

The idle run makes no second read request, so the address stays unknown
to the end of that run.

The workload run of release 1.1's RTL was run again from a folder with no
``tb/pending``, and from one whose row names ``m_axi_arlen`` instead. Both
failed at the first strobe as in section 1 (51 failed checks, no
``BENCH MISS`` line).

3. Bad copies
=============

Each copy is a shipped source with one change, kept outside the
repository. It was run in the four-state simulator with the bench's own
file list, without the clock gate checks, in all 12 runs. The ``tmo-lp``
copy takes ``tmo-lp``'s patched bench. The table gives the results with
the bench of release 1.5 and with the committed bench.

=====================================  ===========  ==============  ==============================================================================
Copy                                   Release 1.5  Committed       First message, committed bench
                                                    bench
=====================================  ===========  ==============  ==============================================================================
``tmo-lp``, staging gates on ``we``    12 pass      11 of 12 fail   ``AXI port at 11112.010 ns: m_axi_wdata unknown (xxxx...xxxx)``
Release 1.1, ``m_axi_wstrb[0]`` X      12 pass      12 of 12 fail   ``AXI port at 14.938 ns: m_axi_wstrb unknown (fffX)``
Release 1.1, ``reg_rdata[31:16]`` X    12 pass      12 of 12 fail   ``register port at 84.667 ns: reg_rdata unknown with reg_ack (xxxx0000) for address 0x001``
=====================================  ===========  ==============  ==============================================================================

Every run of the three copies also printed the listed ``m_axi_araddr``
miss, and no other. The staging copy passes the idle run, which writes no
beat, with the check open. In the stalls run of the ``reg_rdata`` copy
the first message comes at 80.561 ns, and in the two reset runs for
addresses 0x014 and 0x010. A copy with all of ``reg_rdata`` unknown also
fails the bench of release 1.5, because ``READY`` never reads as set and
the wait for it times out, so the upper half alone was made unknown.

A fourth copy of release 1.1's RTL drives ``m_axi_araddr`` bit 6 unknown
while ``m_axi_arvalid`` is 1. Its workload run fails on the first request
with the committed bench, although the output is listed:

::

   BENCH FAIL AXI port at 9721.240 ns: read request 0 with unknown address or length (0x00000000X0, 3)

4. Gate-level runs
==================

The bench of each configuration ran on its netlist in the four-state
simulator as the power runs take it, with flip-flops from a random start
(seed 1), the kit's cell models and the macro models, without activity
recording. Each run stops at the end of its power window, taken from the
RTL run of the committed bench at the same period, or passes where the
window ends with the run. The netlists of the ECO's layout and of
``tmo-lp`` were written from their final databases with the power rule's
view script, in about 10 s each. The 1.2 GHz grade ran at 0.833 ns.

==========  ==================  ======================  ====================
Netlist     Full load           Half load               Idle
==========  ==================  ======================  ====================
1.1         time-out 31,679 ns  BENCH PASS, check open  time-out 36,965 ns
ECO         time-out 31,679 ns  BENCH PASS, check open  time-out 36,965 ns
1.2 GHz     time-out 29,843 ns  BENCH PASS, check open  time-out 34,665 ns
compact     time-out 31,679 ns  BENCH PASS, check open  time-out 36,965 ns
``tmo-lp``  time-out 31,679 ns  BENCH PASS, check open  time-out 36,965 ns
==========  ==================  ======================  ====================

No run printed ``BENCH FAIL`` or an error. Each run took 1 to 6 s. The
random start does not make the read address known. Every run printed the
listed miss at the first core strobe, with fewer bits unknown than in RTL,
and the half-load runs counted as many strobes as RTL:

::

   BENCH MISS AXI port at 14.938 ns: m_axi_araddr unknown (XxxxxX0), listed in tb/pending
   BENCH PENDING AXI port: m_axi_araddr unknown at 10888 strobes, from 14.938 to 9912.130 ns
   BENCH PASS with a check open in tb/pending

On the 1.2 GHz netlist the miss starts at 13.684 ns and lasts 11,863
strobes, as in its RTL run at that period. The runs that stop at the
time-out print no ``BENCH PENDING`` line. A probe on release 1.1's
netlist at 14.9 ns found ``u_fetch.pay_ar_addr`` bits 25 to 6 and all of
``u_fetch.held_offset`` unknown, while ``held_pay_base`` was known. The
held offset is loaded in reset from the header cache's read data, and the
macro model's read data is unknown until its first read, which no random
start of the flip-flops changes.

5. Sign-off bench
=================

``signoff run --only lock,design,bench`` passed with the bench of release
1.5 and with the committed bench on the four configurations that have a
bench of their own. Each verdict is SIGNOFF PARTIAL with lock, design and
bench passed. The two-state simulator has no unknown value, so the new
checks cannot fire there, and every run ended ``BENCH PASS``. The figures
are listed below.

==========  ===========  =================  =================  ===============
Config      Bench        Cycles             Power window (ns)  Pixels per
                                                               1000 cycles
==========  ===========  =================  =================  ===============
tmo         1.5          24,163             9,715 to 31,679    1000
tmo         committed    24,163             9,715 to 31,679    1000
tmo-eco     1.5          24,163             9,715 to 31,679    1000
tmo-eco     committed    24,163             9,715 to 31,679    1000
tmo-1g2     1.5          24,163             9,715 to 29,843    1000
tmo-1g2     committed    24,163             9,715 to 29,843    1000
tmo-lp      1.5          24,163             9,715 to 31,679    1000
tmo-lp      committed    24,163             9,715 to 31,679    1000
==========  ===========  =================  =================  ===============

6. Not checked
==============

Coverage and mutants were not run on the committed bench. The compact
outline has no bench of its own and was covered by the ECO's runs. The
gate-level runs took one random start and no all-ones start, and recorded
no activity, so no power figure was renewed. The gate-level runs were not
repeated with the bench of release 1.5. The listed miss leaves the known
check of ``m_axi_araddr`` open in every run until the second read
request, and for the whole idle run.
