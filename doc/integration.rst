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
given in the Zugspitze-TMO Interface, and the function, formats and registers
in the Zugspitze-TMO Specification.

2. Hand-off Views
=================

The views delivered with the macro are listed below.

=================  ============================================================
View               Content
=================  ============================================================
GDS                Merged layout of the block
LEF                Abstract with the signal pins and the M9 supply straps
Liberty            Timing model of the block at its sign-off corners
Netlist            Verilog netlist after routing
SPEF               Extracted parasitics of the routed block
SDC                Constraints for modes ``func`` and ``shift``
=================  ============================================================

3. AXI Port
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

At full rate the block reads about one payload beat every 8 cycles on
incompressible content and writes one beat every 4 cycles. Full rate holds
with a read latency of up to 200 ``clk_core`` cycles (about 180 ns) on
incompressible content. A longer latency lowers the rate in proportion.

4. Clocks and Resets
====================

The block needs the clocks and resets below.

===============  ==========================================================
Port             Requirement
===============  ==========================================================
``clk_core``     1.1 GHz in mission mode, 200 MHz in scan shift. Enters on
                 the west edge.
``clk_reg``      200 MHz, asynchronous to ``clk_core``. Enters on the south
                 edge.
``rst_core_n``   Asynchronous, active low. Asserted at least for the minimum
                 length of the Specification, section 8.2, with
                 ``clk_core`` running.
``rst_reg_n``    Asynchronous, active low. Asserted at least for the minimum
                 length of the Specification, section 8.2, with ``clk_reg``
                 running.
===============  ==========================================================

Both resets are synchronized inside the block, so the SoC may assert and
release them at any time. The two resets may be used together or alone. A
core reset alone also resets the register file, so software must write the
PQ tables and any non-default matrix again afterwards. A register reset
alone leaves the core state unchanged.

After a core reset the block raises ``READY`` (register ``STATUS``) once its
curve and histogram are initialised. Software then loads the PQ tables,
writes the matrix if needed, and sets ``ENABLE``.

5. Register Port
================

The register port is a 32-bit request/acknowledge port in ``clk_reg`` with a
10-bit word address. The bus adapter holds the request and its fields stable
until the one-cycle acknowledge, as given in the Interface, section 5. An
access takes about 8 ``clk_reg`` cycles, and a PQ access made without the
table-update hold can wait up to one frame time for a frame boundary. The
adapter must therefore not time out on the port before a frame time has
passed. The input and output delay of the port is 2.5 ns.

6. Descriptor and Interrupt
===========================

The picture manager drives the descriptor port in ``clk_core`` with
valid/ready. The block queues up to two descriptors.
``irq_frame_done`` is a level in ``clk_core``. It must be synchronized into
the interrupt controller's clock if that differs. Both ports are built
against an external delay of 410 ps.

7. Test
=======

Scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with
``scan_en`` and ``test_mode`` held at 1 during shift and both clocks at
200 MHz. Chain 7 is in the ``clk_reg`` domain and chains 0 to 6 in the
``clk_core`` domain. ``test_mode`` bypasses both reset synchronizers, so the
reset inputs control the reset of every flip-flop directly during test. In
mission mode ``scan_en`` and ``test_mode`` must be tied to 0.

8. Power and Placement
======================

The supply pins of the block are its M9 straps, and M8 and M9 inside the
outline belong to the block's grid. The block routes signals on M2 to M7. The
static IR drop inside the block is held within 3% of the supply per rail at
TT, with each SRAM taken at 5 mW. The SoC grid above must leave the remainder
of its own drop budget for the levels above the block.

Power at full load, half load (4K60) and idle will be given here from the
analysis of the routed block at TT with testbench activity. The targets are
idle at most 15% and half load at most 60% of full load.
