.. ============================================================================
.. 033-lp-placement.rst
.. Run record: first placement and global route of tmo-lp
.. ============================================================================

=====================================================================
Run 033: First Placement and Global Route of tmo-lp
=====================================================================

``make lp-place lp-grt lp-classes lp-clocks`` on commit 9467f79 laid out
release 1.2's function with the nine SRAM clock gates of ``lp/`` on release
1.2's die, core and pins, with the 1.1 GHz scripts, scan and clock gates in
and OCV and uncertainty on. The netlist came from the final patches. The
layout's own tree hooks hang each gate on the register tree after the tree
is built, with the SRAM's large clock buffer after the gate.

1. SRAM clocks after the tree
=============================

The first form of the hook chose its tap by counting tree levels, two above
the driver of the register leaf nearest to the SRAM pin. The tree's levels
differ by up to about 80 ps, so six of the nine pins came out about 2.1
levels ahead of the registers (100 to 107 ps at SS). Their six repeaters
landed on one net, whose transition reached 85 to 89 ps, over the 80 ps
limit. The hook now aims each SRAM pin at the mean register arrival less one
tree level (46.2 ps at SS on this tree). It picks the tree net whose
arrival, with the measured delay of repeater, gate and buffer, comes closest
to that aim, among nets within 60 um of the pin, in up to four passes. The
pins landed within 7.7 ps of their aim in the hook's estimate. The chain of
each pin is a repeater (BUFx12f) 2 um from the tap's driver, the gate
(ICGx4) and the large buffer (BUFx16f) 3 um outside the macro's pin edge.

The leads at global route, from ``make lp-clocks``, are given below. One
tree level is 47.0 ps at SS and 24.0 ps at FF, and the mean register
arrival is 346.0 ps at SS and 191.9 ps at FF.

::

   SRAM clock pin                          SS_ps lead_ps  levels    FF_ps lead_ps  levels
   u_axi_wr.u_stage0.u_macro/clk           285.3    60.7    1.29    158.6    33.3    1.39
   u_gain.u_curve.u_macro/clk              300.1    45.9    0.98    168.7    23.3    0.97
   u_hdr.u_hdr_cache.u_macro/clk           297.6    48.4    1.03    167.7    24.2    1.01
   u_pq.u_pq_lut0.u_macro/clk              305.5    40.5    0.86    174.7    17.2    0.72
   u_stats.u_hist.u_macro/rclk             303.5    42.5    0.90    175.0    16.9    0.70

   worst transition on the SRAM clock paths at SS: 35.5 ps
   worst transition on the clk_core tree at SS: 71.0 ps at clkbuf_leaf_26__016752_/A, over 18295 pins

The staging buffers came out 5 to 6 ps earlier than the hook's placement
estimate. The gate outputs have 16 to 19 ps of transition and the SRAM pins
about 27 ps, so the transition limit is far off on every SRAM clock path.

2. Paths by class
=================

The SRAM gate enables are a class of their own. Their clock arrives about
230 ps at SS, some 115 ps ahead of the mean register arrival, and each
enable needs about 60 ps of setup at the gate. The worst class figures are
given below, placed with ideal clocks and globally routed with the tree.

==============  ==========  =============  ========================================================
Class           Placed, ps  Global route,  Worst path at global route
                            ps
==============  ==========  =============  ========================================================
sram_enable     +331.7      +183.7         ``u_regs.table_update`` to the gate of ``u_pq_lut1``
reset_gate      +43.2       +107.2         ``rst_core_n`` to ``m_axi_arvalid``
axi_ready       +93.2       +29.6          ``m_axi_arready`` to the read slot pointer
axi_out         +45.1       +34.2          W pointer to ``m_axi_wdata[127]``
register_port   +99.7       +78.1          register state to the transfer read data
sram_read       +594.0      +624.0         curve read data to ``old_gain``
sram_write      +158.8      +92.6          ``main_peak`` to the curve address
gate_enable     +227.3      +143.2         ``scan_en`` to a coarse gate
matrix          -14.1       +17.6          matrix digits to the reduced sums
gain            +11.9       +17.2          gain digits to the sums
histogram       +25.2       +41.7          ``out_r`` to the bin
reconstruction  +53.9       +90.3          payload slot to the tile beat
other           -16.3       +14.0          ``u_oetf`` slope to code
==============  ==========  =============  ========================================================

Every class meets at global route (worst +15.0 ps, no negative slack). The
nine enables have +183.7 to +365.7 ps. The PQ enables are the longest
(``enter`` of ``tmo_pq`` with the table update request, four levels), and
the histogram enables the shortest (``curve_busy`` and one mux).

3. Hold into the SRAMs, port registers and routing
==================================================

Hold at FF on the SRAM inputs after the tree stage's repair is given below,
worst per macro. The tree stage added 315 buffers for setup and slew and
798 hold buffers (release 1.2 has 894).

::

   SRAM inputs                  hold_FF_ps setup_SS_ps  worst hold end
   u_axi_wr.u_stage0.u_macro          24.1      337.9  u_axi_wr.u_stage0.u_macro/wd_in[78]
   u_gain.u_curve.u_macro             17.7      122.8  u_gain.u_curve.u_macro/wd_in[3]
   u_hdr.u_hdr_cache.u_macro          21.0      150.5  u_hdr.u_hdr_cache.u_macro/wd_in[22]
   u_pq.u_pq_lut2.u_macro              6.9      291.3  u_pq.u_pq_lut2.u_macro/addr_in[2]
   u_stats.u_hist.u_macro             18.7      373.0  u_stats.u_hist.u_macro/wdata_in[35]

   port registers clk_core slow      812     346.0     -14.5  u_axi_wr.w_valid[1]$_DFF_P_/CLK
   port registers clk_core fast      812     191.9     -13.4  u_axi_wr.w_valid[1]$_DFF_P_/CLK
   port registers clk_reg  slow       75      95.0      -6.4  u_regport_rst_sync.stable$_DFF_PN0_/CLK

   Total          2868247        547178           19.08%             2 /  0 /  2

The port registers are within 14.5 ps of the mean, against 30 ps. Global
route has an overflow of 2 (one each on M2 and M6), as release 1.2 had,
with free tracks beside them.

4. Plan
=======

No class needs a fix at its cause, so the layout went on to detailed
routing as it stands (``make lp-final``). The routed layout has no routing
violation, and the flow's final report gives +18.97 ps of setup and
+3.92 ps of hold at FF, which is under the flow's hold margin of 5 ps. Hold
at FF is therefore to be judged by sign-off's extraction before any repair.
The aim of the hook uses placement estimates, and aiming with the global
route's would bring the staging buffers' lead from 1.29 to about one level.
Not checked at this stage: the shift mode's clock report, sign-off, and
power.
