.. ============================================================================
.. design_review.rst
.. Zugspitze-TMO design review findings and their coverage
.. ============================================================================

==============================
Zugspitze-TMO Design Review
==============================

1. Review of the Plan
=====================

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below came
with a concrete failing case, and each is fixed in the Zugspitze-TMO
Specification. Bench runs are named by their ``test=`` argument. Cases are
those of the Specification, section 12.2.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4-beat header burst returns one beat a cycle. Each beat is two words
       of the single-port header cache, so 8 writes arrive in 4 cycles while
       lookups also need the port. A one-beat holding register is
       overwritten and the lanes decode with wrong widths and offsets.
     - high
     - A four-beat landing FIFO with space reserved before each header AR,
       bursts of at most 4 beats, drained one word per free cycle.
     - ``test=wide`` (512 headers in one tile row, back-to-back header beats)
   * - R2
     - With 16 beats of payload buffer, incompressible tiles keep full rate
       only to about 112 cycles of read latency. At 330 cycles the block runs
       at 0.41 pixel a cycle.
     - high
     - A 32-beat buffer. Full rate is specified up to 200 cycles of read
       latency (Specification, section 9.2).
     - ``test=workload`` at 200 cycles with incompressible frames,
       ``pixels_per_kcycle`` at least 990
   * - R3
     - A flat luma tile at code 100 predicted from a constant 512 gives a
       residual of -412, so all 32 samples take 10 bits and ordinary content
       approaches the 480-bit worst case.
     - medium
     - The first sample of each component is stored raw and the width
       covers the other samples.
     - ``test=flat`` (flat tiles at 0, 100, 700 and 1023, width 0, width
       fields above 10) and the model check
   * - R4
     - With back-to-back frames a PQ write waits for a frame end, so a
       192-word update takes 192 frames and each frame mixes old and new
       segments.
     - medium
     - ``TABLE_UPDATE`` holds the next frame at the input of ``tmo_pq`` at a
       frame boundary, and table accesses are then performed at once.
     - ``test=tables`` (all three tables replaced between back-to-back
       frames)
   * - R5
     - With the histogram read data registered, pixels one and two behind can
       still be in flight to the same bin. Forwarding from one pixel back
       loses a count in the runs x, x, x and x, y, x.
     - medium
     - The adder input selects among the registered read data and the
       results of the two pixels behind.
     - ``test=samebin`` (runs of 1, 2 and 3 and x, y, x). The model check
       shows that frame 1 of the case changes when counts are lost.
   * - R6
     - From a random start a coarse gate's look-ahead flop resets to 0, the
       gate never opens and the flops behind it miss their synchronous
       reset. A beat counter left at 37 ends a burst after 27 beats.
     - high
     - Every clock gate of a domain is forced open while its synchronized
       reset is asserted. The minimum reset length covers the gate stage.
     - ``test=resets_core`` and ``test=resets_both`` at minimum length from a
       random start, the four-state simulation after reset, gate-level
       simulation in sign-off
   * - R7
     - A PQ write is held by the core when ``rst_reg_n`` pulses. The front
       end then issues a status read and takes the write's acknowledge as
       its answer.
     - high
     - The core always performs a copied access and returns a busy level
       until it sees the request low. The front end raises a request only
       while busy and acknowledge are low.
     - ``test=resets_reg`` (reset in each cycle of a held and of an ordinary
       access, then a read of a known register)
   * - R8
     - ``rst_core_n`` falls between two edges while ``desc_ready`` is still 1
       from its flop, and the picture manager sees a transfer that the reset
       clears.
     - medium
     - Every handshake output is gated by a port copy of its domain's
       reset synchronizer, which asserts asynchronously.
     - ``test=resets_core``, ``test=resets_reg``, ``test=resets_both``
       (reset in every cycle of a descriptor and a register transfer)
   * - R9
     - ``m_axi_wready`` selecting about 300 inputs through a buffer tree
       takes 177 ps in LVT at SS before wire, against about 220 ps left
       inside the block.
     - high
     - A ready updates only pointer and valid flops. Each channel holds its
       beats in two registers selected by a registered pointer. The logic is
       LVT or SLVT.
     - Routed timing of the ``m_axi_`` paths at SS, worst path in the run
       record
   * - R10
     - Port registers that must clock at all times would arrive about 90 ps
       before the gated flops, outside the 30 ps window.
     - medium
     - Port registers sit behind gates held open while the block is
       enabled, so their gate depth equals the rest.
     - Sign-off clock checks and the skew measurement at every corner
   * - R11
     - ``u_hist`` and ``u_curve`` placed R270 turn their M4 supply stripes
       parallel to the M5 straps, which then never cross them.
     - medium
     - No macro is rotated. ``u_hist`` (MY) and ``u_curve`` (R0) stand
       upright on the south edge.
     - Sign-off macro and grid checks, floorplan check in CI

2. Later Findings
=================

The cases below were found after the review and are fixed in the design as
specified.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Clearing ``ENABLE`` during a frame closed the port registers' clock
       gates while read beats and write responses were still due, so they
       were lost and the frame never completed.
     - high
     - The port gates stay open while any transfer is outstanding. Clearing
       ``ENABLE`` stops only new descriptors.
     - ``test=flat`` (``ENABLE`` cleared while frames are in flight, every
       beat checked, a later descriptor left waiting)
   * - L2
     - Matrix writes during streaming took effect coefficient by
       coefficient, so one frame used a mix of old and new coefficients.
     - medium
     - Writes go to a shadow set. A commit loads all nine at the next frame
       start.
     - ``test=tables`` with the matrix case as its second case (change with
       commit before frame 1) and the five Booth cases after it (commit
       before frame 0)
   * - L3
     - After a register reset the busy synchronizer read 0 before the core's
       busy level had passed it, so a new request took an old acknowledge.
     - high
     - The busy synchronizer resets to 1.
     - ``test=resets_reg``
   * - L4
     - Forcing clock gates open in a core reset also opened the gate of the
       read-data hold, whose input then overwrote the data of an acknowledge
       already on its way.
     - medium
     - That gate is excluded from the forced opening and its load enable is
       low in reset.
     - ``test=resets_core`` (reset during a read, value checked)
   * - L5
     - In the idle run, enabled with no descriptor, the descriptor entry gate
       and the AXI write port gate stayed open, so 132 port registers and 12
       clock buffers below them toggled every cycle. That was 0.31 mW of the
       1.62 mW of idle standard-cell power in run 008 (14.5% of full load).
       Removing the layout's hold buffers lowers full load by about 0.18 mW
       and takes the ratio to about 15.0%, the specification's limit.
     - medium
     - An entry gate opens only on the edge that accepts a descriptor into
       it. The write port gate opens from a taken frame until its last
       response, and once after reset to raise ``m_axi_bready``. The gate
       depth of R10 and the open gates of L1 are kept.
     - ``test=idle`` with the idle power ratio on the next routed layout
       (about 12.0% estimated from run 008), ``test=flat`` (L1),
       ``test=resets_core`` (``m_axi_bready`` after reset)

3. Review of the 1.2 GHz Speed Grade
====================================

The plan of the 1.2 GHz speed grade was reviewed in the same way. The cases
below are fixed in the Zugspitze-TMO Specification, section 13, or in the
grade's sign-off settings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A throughput bar of 990 pixels a kcycle gives 8,378,182 cycles of
       pixel stream for a 3840 x 2160 frame and leaves out the curve build
       between frames. With the build that is 143.1 frames a second at
       1.2 GHz, short of 4K144.
     - high
     - The bar is locked at 997, from 8,294,400 pixels in the 8,333,333
       cycles of a frame less the build's 8,192, with the descriptor and
       first-segment overhead inside the margin.
     - Frame budget (Specification, section 13.4) and the workload run of
       the bench on the grade's RTL, ``pixels_per_kcycle`` 1000
   * - S2
     - The grade draws about 9% more (85.4 mW against 78.0 mW). The drop of
       release 1.2 scaled to that load is 2.88% on VDD, over the block's
       share, and the M8 and M9 supply pins are frozen by the drop-in, so
       only straps up to M7 can change.
     - high
     - The drop is estimated at placement and given per rail against the
       share re-derived at the grade's load, 2.67% for the block and 0.33%
       for the SoC grid. The routed grade measured 2.87% on VDD at the PQ
       tables (run 023), so the grade's grid crosses their M4 pins with
       M5 straps twice as densely, below M8.
     - Estimate in run 022, measurement in run 023, the grade's grid in
       run 024, and ``make power-grades``, which fails where a rail of
       either grade is over its share
   * - S3
     - The shared sign-off settings bound 1.1 GHz figures: SDCs at 909 ps,
       port budgets of 590 and 410 ps in ``shift``, functional scan-port
       budgets of 410 ps and ``set_max_delay 909`` on the crossings and
       from ``rst_core_n``. The grade would be signed off against them.
     - high
     - The settings are split into those that both grades share and one
       file of modes and period-derived budgets per grade. Every
       period-derived figure of the SDCs comes from one period variable.
       The port budgets are looked up by it, because 590 ps is 65% of
       909 ps rounded down and 542 ps is 65% of 833 ps rounded up, and any
       other period stops the SDC.
     - Databases of release 1.1 (sha256 bc24bab2213d721c) and 1.2 (sha256
       ebf8289ff02e6321) rebuilt unchanged after the split, the grade's port
       budgets in the release 1.3 record run
   * - S4
     - The AXI and descriptor budgets stay at 65% and 45% of the period, so
       the NoC must meet 542 and 375 ps. The path from ``rst_core_n``
       through the port gate to ``m_axi_wvalid`` had 13.2 ps of slack in
       319 ps at 1.1 GHz (run 003c) and would miss by 14.8 ps in 291 ps.
     - high
     - The budgets are stated as a requirement on the premium part's NoC.
       The reset path must close in the 291 ps left inside the block. It
       did so with no change of its own: +13.4 ps placed and +51.1 ps after
       the tree, where the outputs count from the mean arrival (run 022).
     - Path classes at placement and global route in run 022, setup of
       every path at SS in sign-off in runs 023 and 024
   * - S5
     - The locked testbench instantiates ``tmo`` without parameters, so an
       RTL change of the grade cannot be selected by a parameter, and a
       change to the shared sources would alter release 1.2.
     - medium
     - RTL changes for the grade are patches applied to a copy of release
       1.2's patched sources, with their own design file and an
       equivalence check against that copy.
     - Equivalence of the grade's netlist against the patched copy and the
       bench on the copy, in the release 1.3 record run

4. Review of the Compact Outline
================================

The plan of the compact outline was reviewed in the same way. The cases
below are fixed in the Zugspitze-TMO Specification, section 14, or in the
compact's layout and sign-off settings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The block's shared sign-off settings listed the M9 feed points of the
       191.7 x 129.1 um die. On the compact die 20 of the 108 VDD points and
       9 of the 81 VSS points lie on no strap, and a configuration that
       included those settings could not override the list.
     - high
     - The feed points move into one file per outline. The released list is
       unchanged for ``tmo``, ``tmo-eco`` and ``tmo-1g2``. The compact's is
       written by the same rule centred on its die, and ``make
       compact-feeds`` writes it again from the final layout and fails on
       any difference. The Zugspitze-TMO Integration, section 13, gives the
       compact's bump map, and the drop was estimated at the PQ tables
       before layout (run 027).
     - The ir check of ``tmo-compact``, its drop per rail held to 2.70% by
       ``make power-grades``, and the databases of release 1.1, release 1.2 and the 1.2 GHz
       grade rebuilt with the same sha256 (bc24bab2213d721c,
       ebf8289ff02e6321, 72a151a261320439) in the release 1.4 record and
       release runs
   * - C2
     - Standard cells fill about 53% of the rows at the start of placement
       in release 1.2's floorplan and about 68% in the compact's, and about
       72% after repair. The placement density of 0.62 taken over from
       release 1.2 is below the lowest feasible density and stops global
       placement.
     - medium
     - The Specification gives the compact's stage table beside release
       1.2's. The compact has a placement density of its own, 0.78, against
       a lowest feasible density of 0.701. An overflow of 0 at the first
       global route is the gate.
     - First global route of run 027 (overflow 4 on M6 over the east edge of
       ``u_curve``, at a 12 um channel) and of run 028 (overflow 0)
   * - C3
     - With release 1.2's macro script on the compact core, ``u_curve`` and
       ``u_stage1`` stand 3.7 um apart and their keep-outs join from the
       south edge to the north edge. The east arm of the U is cut off, and
       the rows split into 11,052 and 2,905 um2.
     - medium
     - The compact's macro script derives the places from the data flow,
       with channels of at least 12 um between keep-outs and one region of
       rows. After run 027 the channel between ``u_curve`` and ``u_stage1``
       is 16 um.
     - Floorplan check of the compact (``make compact-floorplan``), seen to
       fail on release 1.2's macro places on the compact core (channel
       -0.4 um, rows of 11,031.7 and 2,908.1 um2), and the layout picture
   * - C4
     - ``CORE_UTILIZATION = 65`` sizes the die from the netlist. On release
       1.1's netlist it leaves the die 5.5 um2 under the goal of 20,670 um2,
       so a new synthesis could fail on sizing alone.
     - low
     - Die and core are set explicitly, ``DIE_AREA`` 0 0 174.8 118.2 and
       ``CORE_AREA`` 2 2 172.8 116.2 (die 20,661.4 um2).
     - Goals check (``die_area_um2`` at most 20,670) and the floorplan
       check of the compact

5. Review of the Gated SRAM Clocks
==================================

The plan of the layout with gated SRAM clocks (``tmo-lp``) was reviewed in
the same way. The cases below are fixed in the Zugspitze-TMO Specification,
section 15, or in the layout's patches, scripts and sign-off settings. Their
IDs are those of this review and are distinct from the later findings L1 to
L5 of section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``tmo_pq`` and ``tmo_gain`` read a stalled pixel's table words again
       at every edge (``pixel_read = advance ? enter : valid_1``,
       ``lookup_ce = advance ? main_valid : valid_1``). In the workload the
       first pixels of frames 1 and 2 wait through the curve builds, and
       each PQ table is accessed in 23,386 of the 24,163 cycles of the power
       window. Gated per access, the three tables would save 0.3 mW instead
       of 4.4 mW, and the block would come to about 65.5 mW.
     - high
     - Each word is read once, at the edge that loads the pixel into stage
       1, and the macro's read data holds until stage 2 takes it. No other
       access can fall in between, so no second read is needed. Each PQ
       table is then clocked 12,288 times in the window, and the goal is
       ``power_mw`` at most 63.0 mW against an estimate of 61.4 mW.
     - ``test=stalls``, ``test=tables`` and ``test=workload`` against the
       model, the per-pin edge counts of the clock gate checks, and
       sign-off's ``power_mw`` goal on ``tmo-lp``
   * - L2
     - The project's gate wrapper, an ICGx2, gives about 167 ps of
       transition at SS into the 23 to 25 fF of an SRAM clock pin, against
       the 80 ps limit, and about 60 ps more delay than the ``BUFx16f``
       beside each SRAM, more than the one tree level of lead on which the
       SRAM inputs' 50 ps hold rests.
     - medium
     - The SRAM gates have their own wrapper, an ICGx4 that stands ahead of
       the large SRAM clock buffer. A repeater feeds each gate from the
       tree net whose arrival puts the SRAM pin one level ahead of the mean
       register arrival. The enables are a path class of their own.
     - The clock report's transition at every tree pin at SS, hold at FF on
       the SRAM inputs, and the enable class in the first placed record
       (run 033: +331.7 ps placed, +183.7 ps at global route, SRAM clock
       paths at most 35.5 ps of transition)
   * - L3
     - A check that each enable covers its access passes a gate written as
       "unit busy", for example a header cache gate held open while a frame
       is in flight. The bench's compares pass, the mutant check proves
       such a widened enable equivalent, and only ``power_mw`` in a full
       layout would show it.
     - medium
     - The clock gate checks hold each SRAM pin both ways, no access
       without an edge and no edge without an access, and print edges and
       accesses per pin in every run.
     - The clock gate checks over every bench run, seen to fail on a copy
       whose header cache gate is enabled by ``ce`` or busy and on one
       whose staging gates lost the read access, 11 of 12 runs each (run
       032). Both copies pass release 1.2's checks.
   * - L4
     - A fresh layout of the same function (the compact outline) moved
       ``power_mw`` by 0.13 mW, 1.2% of the standard cells. ``tmo-lp`` is a
       fresh layout too and adds nine gates whose clock pins toggle every
       cycle, so a bound of no rise at all would pass or fail by chance.
     - low
     - The standard cells' full-load power stays within 2% of release
       1.2's, and the SRAM gates and buffers are given on their own from
       the per-instance power.
     - The power table of ``make lp-power``, standard cells within 2% of
       10.528 mW, SRAM gates and buffers on their own
   * - L5
     - The reset rule forces every clock gate of a domain open while its
       reset is asserted, and the gate checks test every gate so. Applied
       to the SRAM gates, an instance parked in reset clocks all nine SRAM
       pins (26.6 mW).
     - low
     - The SRAM gates open only for an access, in reset as well. The
       Specification (sections 8.2 and 15.3) and the reset group of the
       gate checks state the exception and its reason.
     - ``test=resets_core`` and ``test=resets_both`` under the clock gate
       checks, and the parked run, with no SRAM edge in 30,032 cycles of
       reset

6. Review of the Bench after Release 1.5
========================================

The findings below concern the bench of release 1.5, what it let through
in four states and the rules that no run exercised. The IDs are those of
this section.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The bench compares outputs with ``!=``, which is unknown when an
       output bit is unknown, so the check does not fire. A copy whose
       staging buffers were never read wrote every AXI beat all X and
       passed (run 032).
     - high
     - Every compare of an output is exact after a known check of its
       own, and the handshake and control outputs are held known at every
       strobe from the release of the first reset (specification, section
       12.2).
     - All-X write beats, an unknown strobe bit and unknown register read
       data fail 11, 12 and 12 of 12 runs and pass release 1.5's bench
       (run 037)
   * - B2
     - The exact checks find ``m_axi_araddr`` unknown while
       ``m_axi_arvalid`` is 0, from the first core strobe after the
       initial reset until the second read request, in every
       configuration. The request slots load from address registers that
       have no reset.
     - low
     - Open. The RTL is kept, ``tb/pending`` lists the check, which still
       runs and counts the strobes, and the integration notes (section 6)
       tell the SoC bench to judge the address with its valid.
     - Every run of the four-state bench (run 037)
   * - B3
     - No run raises ``scan_en``, so the SRAM gates' scan waiver has never
       run, and the register gates have no rule for shift.
     - medium
     - The both-resets run ends with a shift of 2000 core cycles, in
       which every register clock gate and every SRAM clock pin must rise
       at every edge of its clock.
     - A register gate and an SRAM gate with the test enable tied low
       fail the run (run 038)
   * - B4
     - Mutant 21 keeps the coarse gates closed in a core reset unless a
       frame is active, and survives the sign-off draw.
     - medium
     - The core reset run ends with an idle core reset after a case with
       a committed matrix and an odd number of staging segments, then the
       basic case.
     - Mutant 21 caught in the sign-off draw (runs 039 and 040), and a
       copy with only the pack gate closed in reset fails (run 040)
