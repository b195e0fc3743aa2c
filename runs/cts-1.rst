Clock tree run cts-1
====================

Run ``cts-1`` decided the clock tree of the closing flow. The trial trees
were built by a scratch script (the tree stage of ``flow/cts.tcl`` without
its balance and repair) on the placed database of run signoff-2, and the
chosen tree was then built by ``make gds THREADS=8`` on commit 6928264 with
the reset-stage RTL (37939a3). Arrivals are at ss_100C_1v60 with estimated
parasitics. The tables are in ``runs/cts-1/``.

Cause
-----

In signoff-2 the ``clk`` registers arrived from 5.54 to 6.09 ns (mean 5.74 ns)
at the tree stage, and sign-off read 5.47 ns of latency and 0.93 ns of
register skew. Before balancing, the stock tree gave the gated registers a
median of 5.66 ns and the free ones 4.1 ns, so the balance to the 90th
percentile padded nearly every free branch and the whole ``s_axi_aclk`` tree
(2.2 ns before balancing) by 0.5 to 3 ns. The latest register of the stock
tree shows where the time goes (``runs/cts-1/latest_paths.txt``)::

    wire18834(buf_12)@1105,409 0.793          trunk from the south port
    clkbuf_0_clk(clkbuf_16)@1033,1492 1.723   root in the middle of the sinks
    clkbuf_2_0_0_clk(clkbuf_16)@974,774 2.565
    clkbuf_3_1_0_clk(clkbuf_16)@1144,1225 3.750
    u_weight3d.u_cg_c.u_cell(sdlclkp_4)@811,1239 4.603
    clkbuf_1_0__f_u_weight3d.clk_c(clkbuf_16)@834,978 5.639
    clkbuf_leaf_15_u_weight3d.clk_c(clkbuf_16)@805,804 6.181

The trunk takes 1.7 ns to reach the root at y = 1,492 um, the tree then
zigzags between y = 774 and 1,269 um, and the clock gate ``u_cg_c`` drives 264
registers of all eight node rows of ``scc_weight3d``, spread over 550 um, so
its own tree is three levels deep. Every gate is placed where its enable
logic is, and synthesis gives each enable one gate.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the stock tree
     - Gated p50 (ns)
     - Gated max (ns)
     - Result
   * - v0
     - stock settings of signoff-2
     - 5.66
     - 6.19
     - reference
   * - v1
     - clusters of 16 in 40 um, clkbuf_8/16 only, ``-balance_levels``
     - 5.47
     - 6.12
     - small gain; ``-balance_levels`` is obsolete here (CTS-0132)
   * - v2
     - v1 and each gate moved to the middle of its registers
     - 5.47
     - 6.12
     - no gain: a gate of spread registers stays in the middle
   * - v3
     - v2 and ``-distance_between_buffers 250``
     - 6.06
     - 6.60
     - worse, more stages
   * - v4
     - own buffer for the macro field
     - none
     - none
     - the builder skipped both nets (CTS-0105), no tree
   * - v6
     - clusters of 12 in 30 um on clkbuf_16, fitted RC
     - 5.40
     - 6.18
     - small gain
   * - v9
     - v6 and a copy of each gate for every 250 um tile of its registers
     - 5.06
     - 6.05
     - chosen

The gate copies take 0.4 ns off the median gated register. A copy has the
same clock, enable and test enable as its gate, so it changes the structure
and not the function. ``signoff run --only equiv`` on the v9 tree against
the netlist of signoff-2 passed (6 of 6 items).

Balancing to the median instead of the 90th percentile left the ``clk``
spread at 0.85 ns and setup at -0.070 ns after repair. The 75th percentile
gave 0.69 ns and +0.076 ns, and was kept.

The tree's double spacing on root nets (``-apply_ndr root_only``) routed
globally with no overflow, but the incremental global routing of the
repair that follows stopped::

    [ERROR GRT-0183] Net clknet_0_g_lane\[2\].u_lane.clk_product: heap underflow during 3D maze routing.

so no net keeps a double-spacing rule, as before. Clock nets are routed on
met3 and met4 instead of met1 to met4.

Result
------

``make gds`` on commit 6928264 (reports ``runs/cts-1/cts_*.txt`` and
``route_global_*.txt``), against the tree stage of signoff-2
(``runs/signoff-2/flow.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - cts-1
   * - ``clk`` at the tree stage, min to max (mean)
     - 5.544 to 6.087 (5.739) ns
     - 4.841 to 5.507 (5.098) ns
   * - ``s_axi_aclk`` at the tree stage, min to max
     - 5.389 to 5.664 ns
     - 4.696 to 4.911 ns
   * - Gate copies
     - 0
     - 121
   * - Setup at the tree stage
     - +0.026 ns
     - +0.025 ns
   * - Global route overflow
     - 0
     - 0
   * - ``clk`` at global route, min to max (mean)
     - not recorded
     - 5.253 to 6.435 (5.644) ns
   * - Setup at global route
     - not recorded
     - -0.302 ns

The global-route estimates of this run use the fitted per-corner layer
figures, which are slower than the platform's on met1 and met2. The spread at global
route (1.18 ns) is larger than at the tree stage. The worst path at global
route is a 11.8 ns data path into ``u_addr_weight.g_path[1].cube_sum``, whose
capture clock is 0.16 ns early after pessimism removal. Sign-off figures of
this tree come from the closing run.
