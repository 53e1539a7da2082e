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

With the new bench, ``make gate-checks``, ``make eco-gate-checks``,
``make grade-gate-checks`` and ``make lp-gate-checks`` each failed their
first run, the workload run, at the first strobe after the initial core
reset:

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

An unrecorded probe in a copy of the bench counted the strobes with
``m_axi_araddr`` unknown, with the address check applied only while
``m_axi_arvalid`` is 1. All 12 runs then passed on release 1.1's RTL,
the ECO's copy and ``tmo-lp``'s copy, with the same step times, counts,
figures and verdicts as the bench of release 1.5. No other output was
unknown.

===================  =====================  ==================
Run                  Strobes with araddr    Core cycles
                     unknown
===================  =====================  ==================
workload, halfload   10,888                 17 to 10,905
idle                 40,737                 17 to 40,753
stalls               10,724                 17 to 10,741
tables, errors,      10,728                 17 to 10,745
wide
resets_core          29,555                 17 to 29,574
resets_reg           24,936                 17 to 24,953
resets_both          28,999                 17 to 29,018
samebin, flat        9,903                  17 to 9,920
===================  =====================  ==================

2. Bad copies
=============

Each copy is a shipped source with one change, kept outside the
repository, and was run in the four-state simulator with the bench's own
file list, without the clock gate checks. With the committed bench every
run of every copy fails first on ``m_axi_araddr``, as the sources do. The
table gives the results with the bench of release 1.5 and with the copy
of the new bench whose address check waits for ``m_axi_arvalid``, in all
12 runs.

=====================================  ===========  ===========  ==============================================================================
Copy                                   Release 1.5  New bench,   First message, new bench
                                                    arvalid
=====================================  ===========  ===========  ==============================================================================
``tmo-lp``, staging gates on ``we``    12 pass      11 fail      ``AXI port at 11112.010 ns: m_axi_wdata unknown (xxxx...xxxx)``
Release 1.1, ``m_axi_wstrb[0]`` X      12 pass      12 fail      ``AXI port at 14.938 ns: m_axi_wstrb unknown (fffX)``
Release 1.1, ``reg_rdata[31:16]`` X    12 pass      12 fail      ``register port at 84.667 ns: reg_rdata unknown with reg_ack (xxxx0000) for address 0x001``
=====================================  ===========  ===========  ==============================================================================

The staging copy passes the idle run, which writes no beat. A copy with
all of ``reg_rdata`` unknown also fails the bench of release 1.5, because
``READY`` never reads as set and the wait for it times out, so the upper
half alone was made unknown.

3. Sign-off bench
=================

``signoff run --only lock,design,bench`` passed on ``tmo``, ``tmo-eco``,
``tmo-1g2`` and ``tmo-lp`` with the bench of release 1.5 and with the new
bench, with the same figures (bench cycles 24,163, 1000 pixels per 1000
cycles, power windows unchanged). The two-state simulator has no unknown
value, so the new checks cannot fire there.

4. Not checked
==============

The gate-level runs of the bench on the netlists were not made.
