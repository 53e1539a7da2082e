.. ============================================================================
.. integration.rst
.. Zugspitze-TMO integration notes for the SoC
.. ============================================================================

==============================
Zugspitze-TMO Integration
==============================

1. Block
========

``tmo`` is a hard macro in ASAP7 with one flat level, eight SRAMs and two
clock domains. The SoC places two instances, one per display output. Each
instance needs its own AXI4 port on the NoC, its own descriptor source and
interrupt line, and a slot on the register bus. The ports and protocols are
given in the Zugspitze-TMO Interface, and the function, formats, registers,
floorplan and supply grid in the Zugspitze-TMO Specification. Every figure
below names the run that measured it and is a figure of that run's layout.
The figures of run 018 hold for release 1.2's layout as well, since its
sign-off in run 020 gave the same slack, area, wire length, clock report,
drop and power. The compact outline of section 13 has views and a bump map
of its own. The layout with gated SRAM clocks of section 14 has views of its
own and the bump map of the 1.1 GHz block.

2. Hand-off Views
=================

``make handoff`` builds the views below from the final database of the
1.1 GHz block (configuration ``tmo``), which ``make final`` lays out from the
RTL. The LEF, the Liberty models and the SDC are also committed in
``handoff/``, so that the SoC can read them without building the block, and
the block's sign-off holds them equal to those that each run builds.

=============  ==============================================  ==========
View           Content and origin                              Committed
=============  ==============================================  ==========
GDS            Layout of the block as the flow merged it with  no
               the standard cells. The eight SRAMs are empty
               cells, since the kit has abstract views only.
LEF            Abstract of the routed block: outline, signal   yes
               pins, the M9 straps as VDD and VSS pins,
               obstructions
Liberty        Timing model of the routed block in mode        yes
               ``func`` with its extracted parasitics, one
               per corner: SS 0.63 V 100 C, TT 0.7 V 25 C,
               FF 0.77 V 0 C
Netlist        Verilog of the routed block, once without the   no
               physical cells for simulation and timing
               (``tmo.v``) and once with the tap and fill
               cells for LVS (``tmo_physical.v``)
SPEF           Parasitics extracted from the routed block,     no
               one file per corner. The kit's extraction
               rules hold one model, so the three are equal.
SDC            Constraints of the modes ``func`` and           yes
               ``shift``, with the port delays written as
               plain figures
=============  ==============================================  ==========

``make check-handoff`` times the LEF and Liberty views as a macro in an empty
top against the flat routed block at each corner in mode ``func``. Its
result for the committed views is given in the table at the end of this
section.

The Liberty arcs are nominal, so the SoC must apply its 5% OCV derates to the
macro instance as to its own cells. Without them, outputs came 14 to 30 ps
apart from the flat block. The setup arcs at the inputs are up to 3 ps
optimistic, and the hold arcs as pessimistic, because the model leaves out
the wire from each pin to its first cell. The timing model keeps no exception
that ends inside the block, so the two clock-domain crossings and the reset
paths are not in it. They are internal to the block and signed off there.

The models time each input of a gate alone, as sign-off does, also where two
inputs of one gate share a net. Timed as switching together, such inputs of
one OA222 on the port reset paths made three outputs up to 15.7 ps
pessimistic in hold in the views of release 1.0 (run 016).

Each model is written in a session of its own with only its corner's
libraries read, so the fast view holds the fast corner's delays and hides no
hold miss at the top. The clock to ``m_axi_arvalid`` arc, for example,
starts at 406.0 ps at SS, 288.9 ps at TT and 222.3 ps at FF (first entry of
its rise table in the views of runs 019 and 020).

The SoC must merge the layouts of the SRAMs (``fakeram_256x64``,
``fakeram7_64x28``, ``fakeregfile_128x64``, ``fakeram7_256x32`` and
``fakeram_256x128``) into the empty cells of the GDS. Timing that rests on the
SRAMs' typical-only views is an estimate, and the block's constraints derate
those views by 10% instead of 5%.

The run whose layout the committed views come from is given below.

=====================  ======================================
Item                   Value
=====================  ======================================
Run of the views       run 045, ``make signoff RECORD=1`` from
                       commit f2bfe7c
Final database         ``6_final.odb`` after the hold repair,
                       sha256 6ec7689214905af4
View check             all 612 ports within 2.8 ps at SS,
                       2.6 ps at TT and 2.1 ps at FF
=====================  ======================================

3. Placement
============

The outline and pins of the block are given below (run 018).

=========================  ==================================================
Item                       Value
=========================  ==================================================
Die                        191.658 x 129.112 um
Core                       187.6 x 124.7 um, about 2 um inside the die edge
Signal pins                614, on M4 on the west edge and on M5 on the north
                           and south edges. The east edge has no pins.
Supply pins                34 VDD and 35 VSS straps on M9, 1.6 um wide
Routing layers             signals on M2 to M7, supply on M1, M2 and M5 to M9
=========================  ==================================================

The block may be placed in R0, MX, MY or R180. It must not be turned by 90
degrees, because its pins and supply straps would then cross the preferred
direction of their layers. It was built and signed off in R0. The pin edges
and the bump points of section 9 mirror with the block. Every layer from M1
to M9 inside the outline belongs to the block, so the SoC places no cell and
routes no wire over it and stops its own supply grid at the outline.

4. Clocks
=========

The port budgets of section 5 count from the clock edge at the block's
registers, at the mean arrival of the tree. The SoC tree must therefore treat
the ``clk_core`` and ``clk_reg`` pins of the block as sinks whose insertion
delay is the mean below, and balance its own port registers against it. The
port registers inside the block lie within 30 ps of the mean (the
specification's limit). The clock report of run 018, on extracted wires,
gives the figures below in ps. Both modes give the same figures.

=====  ============  =======  =========  =====  =====  =====  ===============
Mode   Clock         Corner   Registers  Min    Mean   Max    Port registers
=====  ============  =======  =========  =====  =====  =====  ===============
both   ``clk_core``  SS       16,082     296.5  316.7  332.8  -17.5
both   ``clk_core``  TT       16,082     209.9  222.8  237.8  +10.3
both   ``clk_core``  FF       16,082     155.4  170.1  184.3  +9.9
both   ``clk_reg``   SS       84         103.0  104.5  106.5  -1.5
both   ``clk_reg``   TT       84         71.5   72.9   74.4   -1.4
both   ``clk_reg``   FF       84         53.5   54.9   56.0   -1.4
=====  ============  =======  =========  =====  =====  =====  ===============

The last column gives the offset of the port register farthest from the
mean. The SRAM clock pins lead the mean by up to 42.5 ps at SS, 25.9 ps at TT
and 17.3 ps at FF, because they leave the tree one level above the register
leaves to meet the SRAMs' hold time. Every pin of the tree has at most
67.3 ps of transition at SS, against the limit of 80 ps.

The constraints drive each clock pin from a ``BUFx8_ASAP7_75t_R``, which
stands for the last buffer of the SoC tree. ``clk_core`` runs at 1.1 GHz in
``func`` and at 200 MHz in ``shift``. ``clk_reg`` runs at 200 MHz in both
modes and is asynchronous to ``clk_core``. ``clk_core`` enters on the west
edge and ``clk_reg`` on the south edge.

5. Port Timing
==============

The block was built against the external delays, drivers and loads below. The
delays count from the clock edge of section 4 and hold in both modes, apart
from the scan ports. Every minimum delay is 0. The figures are those of the
1.1 GHz grade, and section 12 gives those of the 1.2 GHz grade.

=========================================  ==========  ==========  ===================  =======
Ports                                      Clock       Delay       Driver               Load
=========================================  ==========  ==========  ===================  =======
``m_axi_*`` inputs                         clk_core    590 ps      BUFx4_ASAP7_75t_R
``m_axi_*`` outputs                        clk_core    590 ps                           10 fF
``desc_valid``, ``desc_data``              clk_core    410 ps      BUFx2_ASAP7_75t_R
``desc_ready``, ``irq_frame_done``         clk_core    410 ps                           5 fF
``reg_req``, ``reg_we``, ``reg_addr``,     clk_reg     2.5 ns      BUFx2_ASAP7_75t_R
``reg_wdata``
``reg_ack``, ``reg_rdata``                 clk_reg     2.5 ns                           5 fF
``scan_in[6:0]``, ``scan_out[6:0]``        clk_core    410 ps in   BUFx2_ASAP7_75t_R    5 fF
                                                       ``func``,
                                                       2.0 ns in
                                                       ``shift``
``scan_in[7]``, ``scan_out[7]``            clk_reg     2.0 ns      BUFx2_ASAP7_75t_R    5 fF
``rst_core_n``, ``rst_reg_n``,             none                    BUFx2_ASAP7_75t_R
``scan_en``, ``test_mode``
=========================================  ==========  ==========  ===================  =======

The AXI driver stands for the NoC bridge's repeater with about 50 um of wire
on the far side, and the others for neighbouring blocks. ``rst_core_n`` must
reach its gating within one ``clk_core`` period in ``func`` (909 ps), and
``rst_reg_n`` within one ``clk_reg`` period.

6. AXI Port
===========

The AXI4 master uses only the channels' valid, ready, address, length, data,
strobe, last and response signals. The other attributes are constant and must
be tied at the NoC bridge to the values below.

===========  ===============
Attribute    Value
===========  ===============
AxSIZE       3'b100
AxBURST      2'b01 (INCR)
AxID, WID    0
AxCACHE      4'b0011
AxPROT       3'b000
AxLOCK       0
AxQOS        0
===========  ===============

The bridge must return read data in AR order and exactly ``ARLEN + 1`` beats
per burst. Its ready signals may be combinational, because the block was
built against an external delay of 590 ps on every AXI port. The NoC side of
the port must be reset together with ``rst_core_n``, because a core reset
abandons bursts and responses in flight. The block reads at most 4-beat
bursts and writes 64-beat bursts, none of which crosses a 4 KB boundary.

In a four-state simulation ``m_axi_araddr`` is unknown while
``m_axi_arvalid`` is 0, from the release of the first core reset until the
block's second read request. Its two request slots load in reset from the
header and payload address registers, which have no reset, and on the
netlist the header cache's read data adds to them (run 037). The bench
found every other output of the AXI, descriptor, interrupt and register
ports known from then on. An SoC testbench that flags unknown values on
the port should judge the read address only while ``m_axi_arvalid`` is 1.

At full rate the block reads about one payload beat every 8 cycles on
incompressible content and writes one beat every 4 cycles. Full rate holds
with a read latency of up to 200 ``clk_core`` cycles (about 180 ns) on
incompressible content. A longer latency lowers the rate in proportion.

7. Resets
=========

Both resets are asynchronous and active low, and each is synchronized inside
the block. The SoC may assert and release them at any time, alone or
together, and in either order. Each must be held for the minimum length
below with its clock running.

================  ======================  =======================================
Reset             Minimum length          After release
================  ======================  =======================================
``rst_core_n``    16 ``clk_core`` cycles  ``READY``, ``desc_ready`` and register
                                          requests follow as the Specification,
                                          section 8.2, gives
``rst_reg_n``     8 ``clk_reg`` cycles    The next request waits until the
                                          core's busy level is seen low
================  ======================  =======================================

What each reset alone does at the ports is given below.

=========================  ==================================  ==================================
Ports                      ``rst_core_n`` alone                ``rst_reg_n`` alone
=========================  ==================================  ==================================
``desc_ready``             0 at once, without a clock edge,    no effect
                           and 0 until ``READY`` and
                           ``ENABLE`` are both 1. The queued
                           descriptors are lost.
AXI valid and ready        0 at once, without a clock edge.    no effect
outputs                    Bursts and responses in flight
                           are abandoned.
``irq_frame_done``         0 once the synchronized reset has   no effect
                           cleared ``FRAME_DONE`` and
                           ``IRQ_ENABLE``, not at once
``reg_ack``,               A request that the reset            ``reg_ack`` 0 at once, without a
``reg_rdata``              interrupts before its acknowledge   clock edge, ``reg_rdata`` 0 from
                           is performed again after it. An     the synchronized reset. A request
                           acknowledge already on its way      that the core has not copied is
                           returns the data read before the    abandoned. One that it has copied
                           reset.                              is performed without an
                                                               acknowledge.
=========================  ==================================  ==================================

A core reset also returns every register except the PQ tables to its reset
value and the curve to unity. A ``CTRL`` write that the reset interrupts is
performed again after it and can set ``ENABLE``, so software's first access
after a core reset writes ``CTRL`` with ``ENABLE`` 0. Software then waits for
``READY``, loads the PQ tables and any matrix other than the default, and sets
``ENABLE``. A register reset leaves the core state unchanged. A clear of
``IRQ_STATUS`` that software repeats after a register reset can also clear an
event that came in between, and ``FRAME_COUNT`` counts every completion. In mode ``shift``
``test_mode`` bypasses both reset synchronizers, so each reset input then
drives the reset of its flip-flops directly.

8. Register Port, Descriptor and Interrupt
==========================================

The register port is a 32-bit request/acknowledge port in ``clk_reg`` with a
10-bit word address. The bus adapter holds the request and its fields stable
until the one-cycle acknowledge, as given in the Interface, section 5. An
access takes 6 to 8 ``clk_reg`` cycles and a PQ table access 7 to 9
(Interface, section 5.1). A PQ access made without the table-update hold
waits until the frame in ``tmo_pq`` has left it. That takes the frame's
pixels and up to one curve build (8,192 cycles) while the write channel
keeps up, and longer while it is stalled. The adapter's time-out on
the port must therefore exceed the time of the largest frame (2^24 pixels)
plus 8,192 ``clk_core`` cycles, 15.3 ms at 909 ps and 14.0 ms at 833 ps, and
the longest write stall that the interconnect can impose.

The picture manager drives the descriptor port in ``clk_core`` with
valid/ready. Up to four frames can be accepted and not yet done, two in the
descriptor queue and two with the raster writer, and an idle block accepts
three descriptors back to back (run 042). They are lost by a core reset. ``irq_frame_done`` is a
level in ``clk_core``. It must be synchronized into the interrupt
controller's clock if that differs.

9. Power and Supply
===================

The power at the three loads of the Zugspitze-TMO Specification, section
11.3, is given below for run 018. It was analysed at TT on the routed netlist
with extracted parasitics and the activity of the testbench runs on short
frames. The SRAM figures rest on the kit's typical-only views and are
estimates. The targets apply to the standard cells.

======  ==============  =================  ========  ==========================
Load    Standard cells  SRAMs (estimate)   Total     Standard cells against
                                                     full load
======  ==============  =================  ========  ==========================
Full    10.53 mW        27.68 mW           38.20 mW  reference
Half    4.93 mW         27.67 mW           32.60 mW  46.9% (at most 60%)
Idle    1.33 mW         27.67 mW           28.99 mW  12.6% (at most 15%)
======  ==============  =================  ========  ==========================

For the static drop each SRAM is taken at its own power plus 5 mW, which
gives the supply a load of 78.0 mW, or 111 mA per rail at 0.7 V, in the
sign-off analysis of run 018. The SRAMs' 67.7 mW of it is an estimate.

The drop budget of 3% per rail (21 mV) at TT is shared between the block and
the SoC. The block takes 2.7% (18.9 mV) from its bump points to its cells and
measured 2.63% on VDD and 2.33% on VSS in run 018.
The SoC must deliver the supply to the bump points with at most 0.3%
(2.1 mV) of static drop per rail at that load.

The block's figure holds only for the feed it was analysed with, which is
therefore a requirement on the SoC. Each net must have a bump every 50 um in
both directions, landing on the block's M9 straps at the centres below, in
um from the die origin in R0. The pad of each bump must join each of the
three straps of its net under it (the centre strap and those 5.4 um to either
side) at three points, at the centre and 6 um above and below it.

=====  ==========================================  ===========================
Net    Bump centres, x                             Bump centres, y
=====  ==========================================  ===========================
VDD    18.302, 72.302, 120.902, 169.502            14.566, 64.566, 114.566
VSS    48.002, 96.602, 145.202                     14.566, 64.566, 114.566
=====  ==========================================  ===========================

That gives 12 VDD bumps with 108 points and 9 VSS bumps with 81 points, as
listed in the block's sign-off configuration.

10. Test
========

Scan uses eight chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``. In mode
``shift`` ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at
200 MHz. Every clock gate is then open through its test enable, and both
reset synchronizers are bypassed. In mission mode ``scan_en`` and
``test_mode`` must be tied to 0. The chains are stitched after placement, so
their lengths change with each layout. The lengths below are those of run 018,
from the scan shift simulation that flushed every chain of the routed netlist.

=======  ============  ==========  ===========
Chain    Clock         Length      Output
=======  ============  ==========  ===========
0 to 5   ``clk_core``  2,297 each  inverted
6        ``clk_core``  2,296       same
7        ``clk_reg``   80          same
=======  ============  ==========  ===========

Every scan flip-flop passes its inverted output along the chain, so a chain
of odd length inverts. A full load of the longest chain takes 2,297 shifts,
11.5 us at 200 MHz.

11. Two Instances
=================

Both instances are the same macro. Nothing in the block tells them apart:
they use the same GDS, LEF, Liberty, netlist and SDC, with no strap, tie-off
or parameter of their own. What is the same in both and what each instance
has of its own is given below.

========================================  ==================================
Same in both                              Own to each instance
========================================  ==================================
Layout, views and timing                  Register base on the register bus
Register map and reset values             Descriptor source and interrupt
                                          line
Port budgets and clock insertion delays   AXI4 port on the NoC
Power and the bump points relative to     ``clk_core`` branch, balanced
the die origin                            against the instance's own pin
Scan chains and their lengths             Resets, if the SoC gives each
                                          instance its own
========================================  ==================================

A reset of one instance has no effect on the other.

12. Speed Grades
================

The block comes in two speed grades, the 1.1 GHz grade (``tmo``) and the
1.2 GHz grade (``tmo-1g2``). Both have the same function, register map,
outline, signal pins and supply pins with their M8 and M9 straps, so either
drops into the same place of the SoC floorplan with the same bump points
(section 9), orientations (section 3), AXI attributes, resets and scan ports.
The SoC picks a grade by the views that it reads. The standard part uses the
views of the 1.1 GHz grade and the premium part those of the 1.2 GHz grade.
The grade is specified in the Zugspitze-TMO Specification, section 13.

The views of each grade are given below.

=====================  ============================  ============================
View                   1.1 GHz grade                 1.2 GHz grade
=====================  ============================  ============================
LEF                    ``handoff/``, committed       ``handoff/1g2/``, committed
Liberty, SS, TT, FF    ``handoff/``, committed       ``handoff/1g2/``, committed
SDC, ``func`` and      ``handoff/``, committed       ``handoff/1g2/``, committed
``shift``
GDS, netlists, SPEF    built by make                 built by make from the
                                                     grade's own layout
=====================  ============================  ============================

The grade's views are committed with its release. Its LEF has the outline,
signal pins and supply pins of the 1.1 GHz grade, and only its obstructions
may differ. ``make grade-pins`` compares every pin of the two abstracts, and
in run 025 all 616 were equal. The clock insertion delays of section 4, the
chain lengths of section 10 and the other figures of run 018 belong to that
run's layout of the 1.1 GHz grade. The grade's mean clock arrivals at its
registers, read on its routed layout in run 025, are given below in ps. The
scan chains keep their ports and lengths, since the chains are stitched by the
same script.

============  ======  ======  ======
Clock         SS      TT      FF
============  ======  ======  ======
``clk_core``  241.8   179.7   145.8
``clk_reg``   79.2    58.0    46.4
============  ======  ======  ======

What the premium part's NoC, clock and supply grid must meet is given below
against the 1.1 GHz grade. Delays count from the mean clock arrival of
section 4, and every minimum delay is 0.

========================================  ====================  ====================
Requirement                               1.1 GHz grade         1.2 GHz grade
========================================  ====================  ====================
``clk_core`` in ``func``                  909 ps                833 ps
``m_axi_*`` input and output delay        590 ps                542 ps
``desc_*`` and ``irq_frame_done``         410 ps                375 ps
``scan_in[6:0]``, ``scan_out[6:0]`` in    410 ps                375 ps
``func``
Register port, scan ports in ``shift``    2.5 ns, 2.0 ns        2.5 ns, 2.0 ns
``rst_core_n`` to its gating              909 ps                833 ps
Supply load of the drop analysis          78.0 mW, 111 mA       85.4 mW, 122 mA
                                          per rail (run 018)    per rail
SoC share of the static drop per rail     0.30% (2.1 mV)        0.33% (2.3 mV)
========================================  ====================  ====================

The NoC bridge of the premium part must therefore deliver its AXI inputs to
the pins within 542 ps and take the outputs with 542 ps left for its own
path, 48 ps less than at 1.1 GHz. Its ready signals may still be
combinational within that delay. The picture manager and the interrupt
controller must meet 375 ps. The grid's share grows with the load, since the
SoC's path to the bumps carries 9% more current. It is the same resistance
of about 19 mohm per rail from the supply to the bump points, so a grid that
holds 2.1 mV for the 1.1 GHz grade holds 2.3 mV for the 1.2 GHz grade. The
load is an estimate, derived in the Specification, section 13.5.

13. Compact Outline
===================

The compact outline (``tmo-compact``) is the 1.1 GHz block on a die of
174.8 x 118.2 um, for a set-top SoC with one display output that places one
``tmo`` in a smaller slot beside its NoC. It has the function, register map,
clocks, port budgets (section 5), AXI attributes, resets and scan ports of the
1.1 GHz block, and every signal pin stands on the same edge and in the same
order along it. The outline, the pin positions, the supply straps and the bump
points differ, so the compact is not a drop-in for the 1.1 GHz block, and the
SoC must read its own views and feed it by its own bump map. The compact is
specified in the Zugspitze-TMO Specification, section 14.

The views of the compact are given below. They are made as those of section
2, from the compact's own final database, and the compact's sign-off holds
the committed LEF, Liberty and SDC equal to those that each run builds.

=====================  ==================================================
View                   Compact outline
=====================  ==================================================
LEF                    ``handoff/compact/tmo.lef``, committed
Liberty, SS, TT, FF    ``handoff/compact/tmo_SS.lib``, ``tmo_TT.lib``,
                       ``tmo_FF.lib``, committed
SDC, ``func`` and      ``handoff/compact/tmo_func.sdc``,
``shift``              ``tmo_shift.sdc``, committed
GDS, netlists, SPEF    built by ``make compact-handoff`` from the
                       compact's layout, not committed
=====================  ==================================================

The slot of the compact is given below (run 028).

=========================  ==================================================
Item                       Value
=========================  ==================================================
Die                        174.8 x 118.2 um
Core                       170.8 x 114.2 um, 2 um inside the die edge
Signal pins                614, at the die edge, on M4 on the west edge and
                           on M5 on the north and south edges. The east edge
                           has no pins.
Supply pins                31 VDD and 32 VSS straps on M9, 1.6 um wide
Routing layers             signals on M2 to M7, supply on M1, M2 and M5 to M9
=========================  ==================================================

The orientations and the use of the layers over the block are those of
section 3. The clock insertion delays of section 4 belong to the layout of
run 018. The scan chains keep their ports and lengths, 2,297 on chains 0 to 5,
2,296 on chain 6 and 80 on chain 7 (run 028).

The bump map of section 9 does not fit the compact die, since 20 of its 108
VDD points and 9 of its 81 VSS points lie on no strap there. The compact's
drop holds for the feed below, which is therefore a requirement on the SoC.
Each net must have a bump every 50 um in both directions, the VSS bumps 25 um
east of the VDD bumps and the pattern centred on the die, at the centres
below in um from the die origin in R0. The pad of each bump must join each of
the three M9 straps of its net nearest its centre at three points, in the
bump's row and 6 um above and below it.

=====  ======================  ==========================================  ======================
Net    Bump centres, x         Straps joined, x                            Bump centres, y
=====  ======================  ==========================================  ======================
VDD    12.4                    7.502, 12.902, 18.302                       9.1, 59.1, 109.1
VDD    62.4                    56.102, 61.502, 66.902                      9.1, 59.1, 109.1
VDD    112.4                   104.702, 110.102, 115.502                   9.1, 59.1, 109.1
VDD    162.4                   158.702, 164.102, 169.502                   9.1, 59.1, 109.1
VSS    37.4                    31.802, 37.202, 42.602                      9.1, 59.1, 109.1
VSS    87.4                    80.402, 85.802, 91.202                      9.1, 59.1, 109.1
VSS    137.4                   134.402, 139.802, 145.202                   9.1, 59.1, 109.1
=====  ======================  ==========================================  ======================

That gives 12 VDD bumps with 108 points and 9 VSS bumps with 81 points, as
listed in the compact's sign-off configuration. The block takes 2.70% of the
3% per rail from its bump points to its cells, as at 1.1 GHz in section 9.
The SoC must deliver the supply to the bump points of the compact with at
most 0.3% (2.1 mV) of static drop per rail.

Every signal pin keeps its edge, its layer and its place in the order along
the edge, so the NoC and the neighbouring wiring keep their topology. The
positions along each edge differ, because the edges are shorter, so the wire
lengths to the pins are not those of the 1.1 GHz block, and the SoC must
time the block's nets again with the compact's views. The AXI read pins stay
in the west half of the north edge and the write pins in the east half. The
pins of each edge are given below against the 1.1 GHz block (run 028).

=====  =====  ====  ========================  ========================
Edge   Layer  Pins  1.1 GHz block (um)        Compact (um)
=====  =====  ====  ========================  ========================
North  M5     384   28.620 to 171.564         26.124 to 154.668
South  M5     97    0.780 to 190.764          0.780 to 173.964
West   M4     133   0.780 to 128.268          0.780 to 117.420
=====  =====  ====  ========================  ========================

On the north edge the 183 read-channel pins lie between 26.124 and 87.372 um,
west of the middle at 87.4 um, and the 201 write-channel pins east of it.
Adjacent pins are at least 0.096 um (two tracks) apart on every edge.

14. Gated SRAM Clocks
=====================

The layout with gated SRAM clocks (``tmo-lp``) is the 1.1 GHz block with a
clock gate on every SRAM clock pin, which passes an edge only in a cycle in
which its macro is accessed. It replaces the 1.1 GHz block in the same slot.
The die (191.658 x 129.112 um), core, signal pins, pin order and supply pins
are those of the 1.1 GHz block, and so are the function, register map,
clocks, constraints, port budgets (section 5), AXI attributes, resets and
scan ports. ``make lp-pins`` compares every pin of its abstract with the
1.1 GHz block's abstract (``handoff/tmo.lef``) and fails on any difference.
The bump map of section 9 and the orientations of section 3 therefore hold
unchanged. The layout is specified in the Zugspitze-TMO Specification,
section 15.

The views of the layout are given below. They are made as those of section
2, from the layout's own final database, and the LEF, Liberty and SDC views
are committed in ``handoff/lp/``.

=====================  ==================================================
View                   Gated SRAM clocks
=====================  ==================================================
LEF                    ``handoff/lp/tmo.lef``, committed
Liberty, SS, TT, FF    ``handoff/lp/tmo_SS.lib``, ``tmo_TT.lib``,
                       ``tmo_FF.lib``, committed
SDC, ``func`` and      ``handoff/lp/tmo_func.sdc``, ``tmo_shift.sdc``,
``shift``              committed
GDS, netlists, SPEF    built by ``make lp-handoff`` from the layout, not
                       committed
=====================  ==================================================

The SoC sees the changes below.

* The block draws less power at every load and in reset, because each SRAM
  clock pin is clocked only for its accesses. In the 1.1 GHz block the nine
  SRAM clock pins draw 26.6 mW at any load, reset included (estimate). The
  power of release 1.2's layout and of the gated layout of run 034 at each
  load is given in the table below.
* An instance parked in core reset clocks no SRAM pin. Only in the first
  cycles of a reset, before the synchronized reset reaches the access
  registers, can an access already under way still clock its SRAM pin.
* The ports behave in reset as in section 7. The SRAM contents remain
  undefined after a core reset, and software follows the same sequence
  after it (``READY``, then the PQ tables, then ``ENABLE``).
* The clock tree is the layout's own, so its insertion delays differ from
  those of section 4. The mean register arrival of ``clk_core`` is
  326.9 ps at SS, 232.9 ps at TT and 179.7 ps at FF, and that of
  ``clk_reg`` 89.9, 62.6 and 47.7 ps, in mode ``func`` (run 034). Scan
  chains 0 to 6 hold 2,294 or 2,293 flip-flops each and chain 7 holds 80.
* The supply load of the drop analysis falls with the SRAM clock power
  (about 61.4 mW against 78.0 mW, estimate), so the SoC's share of section
  9, 0.3% (2.1 mV) per rail, holds.

The block's power at TT is given below for each load, for release 1.2's
layout and the gated layout of run 034, from gate-level activity of the
bench runs on each routed netlist with its extracted parasitics
(``make lp-power``). It counts the standard cells and the SRAM
views, and leaves out the 5 mW per SRAM that the drop analysis adds. The
parked run configures and enables the block and then holds it in core reset
for 30,000 cycles. SRAM power rests on typical-only views, so the block
figures are estimates.

========================  =================  =================  =================  =================
Load                      Release 1.2,       Release 1.2,       Gated SRAM         Gated SRAM
                          standard cells     block              clocks, standard   clocks, block
                                                                cells
========================  =================  =================  =================  =================
Full (back-to-back)       10.53 mW           38.20 mW           10.40 mW           21.56 mW
Half (4K60)               4.93 mW            32.60 mW           4.78 mW            10.08 mW
Idle (enabled, no frame)  1.33 mW            28.99 mW           1.15 mW            2.18 mW
Parked in core reset      32.63 mW           60.30 mW           32.95 mW           33.98 mW
========================  =================  =================  =================  =================

An instance held in core reset draws far more than an idle one, because a
synchronized core reset forces every register clock gate open (Zugspitze-TMO
Specification, section 8.2), so that all 16,000 flip-flops of the core
domain are clocked at every edge. An SoC that parks an instance for long
should therefore leave it enabled and idle, or stop its clock, rather than
hold it in reset. The SRAM gates keep the SRAM clock pins still in all three
cases.
