.. ============================================================================
.. 012-gate-checks.rst
.. Run record: clock gate checks against the mutants that survive
.. ============================================================================

====================================================
Run 012: Clock Gate Checks and the Surviving Mutants
====================================================

In run 008 the sign-off mutant check left three mutants of the control logic
alive, all on clock gate or port gate enables. Such a mutant wastes power but
changes nothing at a port, so the bench, which compares the ports with the
reference model, cannot see it. The specification requires idle stages to
stay quiet, so the enables themselves were put under test. The design was not
changed for this.

1. Checks
=========

``tb/tmo_gate_checks.sv`` binds into the testbench and checks the enables of
all 218 clock gates against section 11.1 of the specification, before each
clock edge.

=============  ======  ======================================================
Group          Gates   Rule
=============  ======  ======================================================
Reset          218     open while the domain's synchronized reset is
                       asserted; the read-data hold gate closed
Idle           172     closed once every accepted frame is done and 64
                       cycles have passed (10 coarse and 158 fine gates, and
                       four gates unless a build, commit or PQ access is due)
Disable        2       both AXI port gates closed once ``ENABLE`` is clear,
                       every frame is done and the port has been quiet for
                       64 cycles
Stages         137     open only while the feeding stage holds valid data and,
                       in the pixel units, while the unit output is not stalled
Entries        2       a descriptor entry opens only on a transfer
Curve          25      closed outside a curve build
=============  ======  ======================================================

The 17 gates of the register file and register port, and the AXI read port
gate while ``ENABLE`` is set, are checked only in reset, because a register
access or ``ENABLE`` opens them at any time.

The checks reach inside the design. With them in ``tb/tmo_tb.sv`` the
sign-off design check found 491 references into the design, and the mutant
runs, which elaborate a flat netlist, did not build. They therefore run
outside the sign-off bench, in ``make gate-checks``, which runs every bench
run of ``design.json`` with them in the simulator (about two minutes). CI and
``make signoff`` run it.

2. Results
==========

Each group was seen to fail once on a copy of the RTL with a wrong enable:
``coarse_en`` tied high (idle), the landing gates without their reset term
(reset), ``front_busy`` tied high (disable), the write port gate tied open
(idle and disable), the descriptor entry enable of run 008 (entries), and the
oetf stage 2 enable without its advance term (stages). The last also failed in
``make gate-checks`` with ``GATES FAIL +test=stalls`` and an error exit.

The table gives the mutants of run 008's survivors, with the sign-off verdict
on the RTL of commit 83406cf and the result of the gate checks on an RTL copy
with the same change.

======  ========================================  ========  ========  ===============================================
Mutant  Change                                    Run 008   Now       Gate checks
======  ========================================  ========  ========  ===============================================
18      Booth row bit of the gamut multiplier     survived  survived  not applicable
21      ``~rst_n`` inverted in ``coarse_en``      caught    survived  u_pack_gate closed in a core reset
26      ``advance`` stuck at 1, oetf stage 2      survived  caught    u_oetf.u_stage_2_gate open while its stage
                                                                      takes no data
92      ``~rst_n`` lost, ``gen_landing[2]`` gate  survived  survived  u_hdr.gen_landing[2].u_landing_gate closed in a
                                                                      core reset
95      ``fetch_busy`` stuck at 1                 survived  survived  u_axi_rd.u_port_gate open after the port drained
                                                                      with ENABLE clear
======  ========================================  ========  ========  ===============================================

Mutant 26 is now caught by the bench itself, since the stall run was changed
to hold every write until the ports have been quiet for 12,000 cycles: the
encoding stage then stalls for about 13,300 cycles with data in it. Mutant 21
began to survive after the port gate change of run 011. The sign-off mutant
check passed its bars (27 of 30 and 18 of 20).

3. Open
=======

Mutants 21, 92 and 95 still survive in the sign-off count, because its runs
cannot carry the gate checks. The gate checks fail the same changes, but only
in copies made by hand. Mutant 18 changes pixels only where the Booth digit of
row 5 of ``K_00`` is 2 or -2, which neither the reset matrix nor the matrix
case has; a case with such a coefficient was not written. The stage 1 gate of
``tmo_pq`` stays open while a frame waits at its input for a table update
(15,903 cycles in the tables run). That meets the rule of section 11.1, whose
enable is the feeding stage's valid, but clocks a stage that takes no data.
