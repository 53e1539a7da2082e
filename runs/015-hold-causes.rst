.. ============================================================================
.. 015-hold-causes.rst
.. Run record: functional hold buffers by cause, SRAM clock lead
.. ============================================================================

==========================================================
Run 015: Functional Hold Buffers by Cause, SRAM Clock Lead
==========================================================

Run 013 placed 2,690 hold buffers, 2,605 of them on functional paths. This
run counted them by the timing of the paths they delay, found two causes in
the flow and the clock tree, and removed them. Trial layouts L3 to L6 were
built with ``make BUILD=build/L3 final`` and so on from the working tree of
commit d764343, and the chosen flow was committed as c96e765. Sign-off timing
of the trials comes from ``signoff run --only slack,electrical``.

1. Count by Cause
=================

``make hold-causes`` (``scripts/hold_causes.tcl``) follows each chain of
hold buffers to the pins at its end and times the worst early path through
each end in OpenSTA at FF, with the extraction, netlist and plain ``func``
constraints of the hand-off, whose port delays equal sign-off's at FF. It
prints the class of each path, the buffers counted against it, its hold
slack and, between two clocked cells, the early clock arrival at the capture
pin less that at the launch pin. On the final database of run 013 it
printed::

  Class                            Endpoints  Buffers      Slack Difference
  input port to register                 349     1035       31.4          -
  input port to scan input                 9       23       25.1          -
  register to SRAM                       446     1005       30.6        8.2
  register to register                   546      556       32.9        3.4
  register to scan input                  55       66       26.5        3.5
  untimed in this mode, A                  5        4        0.0          -
  untimed in this mode, SE                 1        1        0.0          -

Every class kept 25 to 33 ps of hold slack at FF on average, against a repair
margin of 5 ps. At SS the same endpoints kept 54 ps or more, so FF binds. The
repair logs show where the excess came from. After the tree, 843 endpoints
missed the margin (worst -50.7 ps at ``u_axi_rd.rdata_q[7]``) and took 1,622
buffers. At global route 67 endpoints missed, by at most 2.9 ps, and were
mended by the first three buffers, yet the repair went on to 1,068::

          0 |       0 |       0 |  ... |  -2.914 |  -2.914 | u_fetch.gen_slot\[28\].beat\[126\]$_DFF_P_/SI
          1 |       0 |       3 |  ... |   0.917 |   0.000 | u_desc.entry0\[107\]$_DFF_P_/D
        ...
      final |     431 |    1068 |  ... |   8.895 |   0.000 | u_axi_wr.w_slot1\[60\]$_DFF_P_/SI

By default the router's hold repair also pads endpoints that meet the margin
while the rows have room. That is a cause in the flow.

The SRAM inputs are the second cause. The macros' Liberty asks 50 ps of hold
at every input, against 2 to 8 ps at a flip-flop, and the SRAM clocks hung at
the depth of the register leaves came 8.2 ps after their launch registers on
average at FF. Each address and data input therefore needed about 40 ps of
delay. The same inputs had at least 118.9 ps of setup slack at SS
(``u_gain.u_curve.u_macro/addr_in[1]``), and the read data at least 530 ps.

The input ports have no cause in the tree or the flow. Their minimum delay is
0 against the mean clock arrival (the specification's port budgets), and the
port registers' clocks arrive within 10 ps of that mean at FF, so each path
needs the hold time, the 8 ps of uncertainty and the margin from wire and
buffers (``desc_data`` 186 endpoints, ``m_axi_rdata`` 139). The register
paths between two gates have an arrival difference of -7.8 to +13.9 ps. Most
have no logic between the flip-flops, so the derate on the clock branches
that they do not share, the uncertainty and the margin exceed the
clock-to-output delay by a few ps, and one buffer each was placed.

2. Fix
======

- The hold repair pads only the endpoints that miss the margin, after the
  tree and at global route. The setting is in the tools' make include, and
  ``flow/grt_pre.tcl`` passes it to the global route stage, whose stock
  script calls the repair helper without arguments.
- The SRAM clocks leave the tree one level above the register leaves
  (``SRAM_CLOCK_LEAD`` in ``flow/config.mk``, ``flow/cts_post.tcl``). The
  repeater now stands beside the tree node two levels above the leaves.

The margin of 5 ps, the uncertainties and the derates are unchanged. The
trials gave the figures below; buffers are those after the tree plus those at
global route.

=====  ====  ==========  ================  ===============  ==============
Trial  Lead  Repair      Hold buffers      Setup, SS (ps)   Hold, FF (ps)
=====  ====  ==========  ================  ===============  ==============
013    0     pads all    1,622 + 1,068     +13.9            +7.8
L3     1     pads all    1,131 + 986       +12.0            +5.9
L4     2     pads all    904 + 985         +13.4            +6.5
L5     1     missed      810 + 84          +23.9            +2.6
L6     2     missed      750 + 64          not run          not run
=====  ====  ==========  ================  ===============  ==============

L5 was kept. L6 saved 80 more buffers, but the router's final setup slack
was 17.2 ps against 22.7 ps in L5, and a lead of two levels leaves less of
the SRAM inputs' setup slack. On L5 the count printed::

  Class                            Endpoints  Buffers      Slack Difference
  input port to register                 297      724       15.4          -
  input port to scan input                 8       14       12.8          -
  register to SRAM                        74      102       19.8       -6.7
  register to register                    33       36       17.1       10.5
  register to scan input                  15       17       17.1        6.4
  untimed in this mode, A                  3        1        0.0          -
  hold buffers 894

The SRAM clocks now come 6.7 ps before their launch registers at FF. Four
fifths of the buffers left are on the input ports, whose cause is the
minimum input delay of 0.

3. Result
=========

The table compares run 013 with L5. L5 is built from the same commit as the
record run 018 and is the same layout.

===============================  ===========  ===========
Figure                           Run 013      L5
===============================  ===========  ===========
Hold buffers in all              2,690        894
Input port to register           1,035        724
Register to SRAM                 1,005        102
Register to register             556          36
Scan paths                       90           31
Instances, without fill          58,763       56,955
Utilization after repair         62.4%        61.8%
Setup slack, SS (ps)             +13.9        +23.9
Hold slack, FF (ps)              +7.8         +2.6
Full-load cell power, TT (mW)    10.620       10.528
Idle power, share of full        12.5%        12.6%
Half-load power, share of full   46.8%        46.9%
===============================  ===========  ===========

The power figures of L5 come from run 018, which rebuilt the same database.
The clock figures of the new layout are in the record of run 018.
Hold at FF fell to +2.6 ps, because no endpoint keeps slack beyond the margin
now. The loss from the repair's estimate to extraction was 2.4 ps, within the
3.6 ps that the margin of 5 ps is derived from (section 9.8 of the
specification). On L5 the hand-off views passed their check at every corner
(largest difference 3.7 ps at SS).

4. Not Checked
==============

- The trials L3, L4 and L6 were judged on the router's reports and on
  sign-off timing alone. L6 got no sign-off timing.
- The register paths between two gates were not moved onto shared branches
  of the tree. Thirty-three endpoints keep 36 buffers there.
- The input ports' buffers follow from the minimum input delay of the
  specification and were left as they are.
