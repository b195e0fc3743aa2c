Sign-off run signoff-0
======================

Run ``signoff-0``: the first whole ``signoff run`` (every check, modes
``func`` and ``shift``, corners ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
``-j 6``) on the first routed block. The block was built by ``make`` from the
RTL and flow of commit bd26ded with the outline fixed and the routing stages
of the next commit in their first form: detailed routing, then one round of
antenna repair, fill and GDS, with no timing ECO. It was not recorded with
``--record``, and its database is not reproduced by any commit, since the
findings below changed the RTL and the flow. The verdict lines are in
``runs/signoff-0/verdict.txt``.

Verdict: SIGNOFF FAIL. Most failures are stale rows of the pending list
(nothing failed under them any more). These checks failed on the design:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Answer
   * - ``slack`` setup func ss
     - -0.328 ns, 5 of 12,937 endpoints, 1.256 ns in all
     - ``rst_n`` reaches the bank replay registers in the north over five
       ``buf_2``/``buf_4`` stages with 0.5 to 0.76 ns slews
       (``runs/signoff-0/setup_func_ss.txt``). The flow's own extraction
       (platform rules) read +0.315 ns on the same wires; the kit's maximum
       RC rules, which sign-off uses, give -0.26 ns.
     - Timing ECO stage on the routed block with parasitics extracted by the
       kit's maximum and minimum RC rules (``flow/eco_timing.tcl``).
   * - ``electrical`` slew
     - 641 pins over 1 ns, worst 1.35 ns
     - Long nets whose drivers were sized on estimated parasitics, with
       antenna diodes on them.
     - ``repair_design`` in the timing ECO.
   * - ``clocks`` slew tt
     - 161.8 ps against 150 ps, 15 pins
     - The leaf net ``clknet_leaf_17_u_weight3d.clk_c`` runs 440 um from its
       buffer to two far sinks.
     - ``repair_clock_nets -max_wire_length 300`` in the timing ECO.
   * - ``antenna``
     - 222 nets
     - One round of repair after detailed routing (1,108 nets before it).
     - Three rounds (``ANTENNA_ROUNDS``), and rounds again after the ECO.
   * - ``drc``
     - 2 of npc.2
     - ``and2_0`` beside ``o21ai_0`` and beside ``a32oi_1``: their nitride
       poly cut bands differ in height and leave a notch under 0.27 um.
     - ``and2_0`` keeps a site free on each side, as ``conb_1`` does.
   * - ``rtl``
     - 24 registers' next states differ
     - ``g_lane[*].u_lane.sum_z[27:26]`` and ``u_front_end.grid_u_*``: product
       registers whose input is always one were replaced by constants in
       synthesis, and held a free start value in the RTL
       (``runs/signoff-0/rtl_points.txt``).
     - The constant bits are constants in the RTL (commit 3655a22).
   * - ``structure``
     - 4 constant outputs, 4 unread inputs
     - ``s_axi_rdata`` bits 31, 29, 25 and 24 read zero in every register;
       ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` are ignored.
     - Listed under ``[[allow]]`` with the interface's reasons.
   * - ``record``
     - no row
     - First run.
     - The next whole run is recorded.

Passed on this database: ``lock``, ``design``, ``size``, ``bench``,
``coverage``, ``mutants``, ``sdc``, ``constrained``, ``exceptions``; and, with
only the stale pending row failing, ``gatesim``, ``equiv``, ``crossings``,
``placement``, ``macros``, ``grid``, ``routing`` (0 router violations),
``power``, ``ir``, ``lvs``, ``corners``, ``parasitics`` and ``goals``.

Figures of this run: 67,398 cells at synthesis; 85,232 placed cells
(with 8,265 antenna diodes) of 712,486 um2; wire length 4.297 m (met1 1.301,
met2 1.759, met3 0.525, met4 0.711 m) and 577,630 vias; power 193.4 mW on
the ``workload`` run (99.7 mW of it in the SRAMs); static drop 1.1 mV
(0.06%) with the met5 strap pins as ideal supplies; hold slack +0.035 ns at
ff_n40C_1v95 (``runs/signoff-0/hold_func_ff.txt``), +0.323 ns at ss; clock
latency 5.43 ns, register skew 0.82 ns, port skew 0.235 ns.
