Design review
=============

The plan of the corrector was reviewed before any design work, from the
requirements and the plan alone. The reviewers worked concrete cases through
it and recomputed its budgets by hand. A second review of the plan added
cases S1 to S3. Every finding below held for the plan, which was corrected
before the RTL was written. The last column names the testbench run
(``+test=NAME``) or flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall loses the read inside the macro. The macro latches ``addr1``
       at every edge, so a read latched at the edge before a stall returns X
       before the read data register is enabled again, and all eight banks
       lose one node.
     - serious
     - Each bank keeps an ungated replay register of the ``addr1`` and
       ``csb1`` last latched and drives the pins from it while the stall
       register is set.
     - ``backpressure`` and ``gridwrite`` (every read cycle of a point
       stalled in turn by backpressure and by a grid write)
   * - R2
     - The weight path reached the lanes four cycles after the node words,
       giving 28 cycles of latency against 24.
     - serious
     - Grid coordinates are computed beside the sector coordinates from
       software-loaded scales, ``t^2`` and ``t^3`` are formed together and the
       weight reaches the lanes at edge 10 + n, with the node word of the
       same node cycle.
     - ``workload`` (FIGURE latency_cycles), placed timing at ss
   * - R3
     - A reset of one domain alone created a grid write (AXI reset returns the
       request toggle to 0 while acknowledge is 1) or repeated one (core reset
       after an odd number of writes).
     - serious
     - Each domain sees the other's reset through a register, both toggles
       clear while either reset is low, B waits for the acknowledge, and a
       write dropped by the core reset answers SLVERR.
     - ``core_reset``, ``axi_reset``
   * - R4
     - An AXI reset changed the sine and cosine under points in flight.
     - serious
     - Constant registers have no reset. The AXI reset clears only ``CTRL``,
       status and the handshake state.
     - ``axi_reset``
   * - R5
     - A synchronous reset does not reach registers behind a closed clock
       gate, so two points frozen by a grid load came out after the reset.
     - serious
     - The gates of registers with a reset are forced on while the reset is
       low, and ``rst_n`` clears the stall register.
     - ``core_reset`` (reset during a grid load and during full backpressure)
   * - R6
     - A literal global stall deadlocks the output buffer and the grid write
       and breaks the monitor bus delay.
     - minor
     - The output buffer, grid write path, ``clu_ready``, replay registers,
       monitor pipe and AXI domain are never stalled.
     - monitor check in every run, ``backpressure``
   * - R7
     - In the ECO revision a new conflict flop would stall one edge too late.
     - minor
     - The compare of the pending write with the pin address feeds the D
       input of the existing stall register, so the ECO adds logic only.
     - In the base revision, the collision assertion in ``scc_stall`` checks
       that every edge with a write and a read of one word is already in
       ``stall_next``, which is the register input the ECO term joins. The
       ``random`` runs reach it. The ECO revision's own testbench comes
       with the ECO.
   * - R8
     - ``addr1[8:7]`` sit on the macro's bottom edge, in the write channel.
     - minor
     - The floorplan keeps the corner of each write channel for their
       drivers and counts them in the channel's tracks.
     - floorplan check in CI (pin sides); global route ``route-0`` (no
       overflow)
   * - R9
     - No register drives an SRAM address pin within the macro's 0.04 ns
       transition limit at ss.
     - minor
     - Each ``addr0``, ``addr1`` and ``wmask0`` net ends in an inv_16 at the
       pin, which the flow makes a clkinv_16 driven by a buf_12. The pins
       are held to 0.045 ns at ss, tt and ff, the best slew of that driver
       with 2 ps of margin, and the timing ECO routes a pin net over
       0.043 ns again inside a straight guide.
     - SRAM pin slews at placement (``place-1``); sign-off ``electrical``
       check of ``signoff-2``: 154 of the 176 pins read 0.040 to 0.043 ns at
       ss against the view's 0.04 ns. Own check ``sram_pin_slew`` in
       ``signoff-12``: 0.0393 to 0.0424 ns at ss, 0.0281 ns at tt and
       0.0221 ns at ff at worst, on both revisions. Sign-off's
       ``electrical`` check holds these pins to 0.045 ns through its copy of
       the SRAM view: in ``signoff-13`` the worst pin reads 0.0424 ns at ss,
       0.0280 ns at tt and 0.0221 ns at ff against 0.045 ns, on both
       revisions
   * - R10
     - A scan shift writes random words into the grid.
     - minor
     - The wrapper holds ``csb0`` and ``csb1`` high while ``scan_en`` is high.
     - scan shift simulation (``make scan_shift_sim``): no SRAM port
       selected in any shift cycle
   * - R11
     - The cell table did not add up and had no coordinate delay line.
     - minor
     - A coordinate queue was added and the total corrected to about
       40,700. Two entries suffice, since a pop and the third push share an
       edge.
     - trial synthesis count by unit
   * - S1
     - A core reset at a ``clk`` edge between two ``s_axi_aclk`` edges
       clears the acknowledge toggle to the request's value, so the AXI side
       answers OKAY for a write that was never made. A one-cycle ``rst_n``
       pulse is not seen by the AXI side at all.
     - serious
     - ``core_reset`` is ``rst_n`` registered and stretched to two ``clk``
       cycles. The AXI side checks it before comparing the toggles and
       answers SLVERR.
     - ``core_reset`` (one-cycle pulse between AXI edges during a grid write)
   * - S2
     - Forcing every gate on during an AXI reset loads the write data bus into
       the constant registers, which have no reset.
     - serious
     - Only the gates of registers with a reset are forced on.
     - ``axi_reset``
   * - S3
     - A stall loses clusters at the input (``clu_ready`` stays high while
       the input register's clock is stopped) and repeats points at the
       output (the stalled last rotation register drives ``pt_data``).
     - serious
     - ``clu_ready`` is an ungated register cleared by the stall register's
       input. The output buffer is never stalled and its head register is
       the rotation's last register, loaded only at unstalled edges.
     - port checks in every run, ``backpressure``, ``gridwrite``

Review of the routed block
--------------------------

The scripts, records, pictures and reports of sign-off run signoff-2 were
read against the requirements, without running anything. The findings and
what was done about each follow. The closing runs are ``signoff-3``
(``runs/signoff-3.rst``), ``signoff-4``, ``signoff-5`` and ``signoff-6``
(``runs/signoff-4.rst``, ``runs/signoff-5.rst``, ``runs/signoff-6.rst``).
``signoff-6`` is ``make signoff`` from an empty ``build/`` on commit 2b2240c,
and it repeats the figures of ``signoff-5`` exactly.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The kit's LEF of the SRAM has no antenna figures, so a net whose only
       gates are SRAM pins passes every antenna check while it can break the
       rule in the GDS.
     - serious
     - Already handled in the flow, which has read a build-time copy of the
       LEF with ``ANTENNAGATEAREA 0.06`` on each input pin since commit
       0c1bc93. Sign-off now reads the same copy (``[[macro]] lef``). The copy
       also gives each output pin ``ANTENNADIFFAREA 0.5``, because without a
       diffusion the router put 11 diodes on one read data net (run flow-1).
       Values and reasons in the specification, *Memories and grid*.
     - ``signoff-3``: sign-off's ``antenna`` check with the copy fails on one scan input net; ``signoff-4``: the buffer fallback clears it, and one long met1 net into a buffer fails; ``signoff-5``: with diodes under long wires in the final stage, ``antenna`` passes (1 of 1), and again in ``signoff-6``
   * - C2
     - The clock trees were padded to a late target: ``clk`` at 5.73 ns mean
       at the tree stage, 5.47 ns of latency and 0.93 ns of register skew in
       sign-off, and the 5% derates on the unshared part cost every setup
       check.
     - serious
     - The causes were a clock gate driving registers over 700 um (three
       levels below the gate), a zigzag tree on met1 and met2, and balancing
       to the 90th percentile. Each gate now gets a copy for every 250 um
       tile of its registers, clock nets run on met3 and met4, and the
       balance target is the 75th percentile (run cts-1). Insertion delay and
       spread targets are derived in the specification, *Clock trees*, and
       measured by the target script. A root placed from the floorplan and a
       trunk with a spacing rule were tried: the tree builder builds no tree
       below a buffer placed ahead of it (CTS-0105), and a double-spacing
       rule stopped incremental global routing (GRT-0183).
     - ``cts-1``; ``signoff-3``: ``clock_latency_ns`` 5.04 against 5.47, ``clock_skew_ns`` 1.21 against 0.93; ``signoff-5`` (clock nets split by estimated slew, run ``flow-2``): 5.02 ns and 0.89 ns, and the target script reads 4.639 to 5.528 ns and a spread of 0.889 ns at ss against 5.5 and 0.7 ns, met at ff. The targets at ss stay open after three attempts (``signoff/pending``)
   * - C3
     - 20 register clock pins at 158.6 ps of slew at tt against 150 ps
       (``clocks``), from leaf nets that reach far sinks.
     - serious
     - Leaves of at most 12 sinks within 30 um, all driven by clkbuf_16, in
       the tree stage. No clock repair after routing.
     - ``signoff-3``: ``clocks`` fails with 230.5 ps on 58 pins, because leaves below the gate copies span up to 200 um; ``flow-2`` and ``signoff-5``: clock nets split by estimated slew after the tree and gate copy groups joined to the nearest tile, ``clocks`` passes with 120.71 ps
   * - C4
     - 572 pins over 1 ns of slew at ss (``electrical``).
     - serious
     - Layer figures for each corner fitted to the block's own extraction
       (``scripts/rc_fit.py``, specification *Parasitics*): met1 and met2 have
       1.9 times the platform's resistance at the slow corner. Repair splits
       nets over 800 um at every stage. The failing nets by driver, fanout and
       length are in the specification and in run flow-1, whose remaining
       misses led to the drain area on SRAM outputs, ties placed at their
       pins, and a second slew repair on the extracted parasitics in the
       timing ECO.
     - ``flow-1`` (572 pins to 24 in the flow's report); ``signoff-3`` and ``signoff-5``: ``electrical`` passes, 19 of 19 items
   * - C5
     - ``rst_n`` reached every clock-gate enable with half a period: +0.021 ns
       in sign-off and -0.036 ns in the flow's report.
     - serious
     - A register stage behind ``rst_n`` in each unit (specification, *Reset
       distribution*), reviewed in cases T1 to T7 below.
     - ``signoff-3``: setup at ss +0.402 ns, ``signoff-5``: +0.386 ns, and ``rst_n`` is no longer on the worst path
   * - C6
     - CI took 28 minutes on a clean clone, 18 of them in global placement.
     - minor
     - CI places without the timing-driven passes, whose two virtual repairs
       take most of that stage; its checks judge the floorplan, the
       constraints and the taps, not the timing.
     - CI on a clean clone of 05c3311 (``.ci/run``, empty HOME): 4 passed, 0 failed in 232 s, global placement 63 s, with other runs on the machine; on commit 534523a, 4 passed, 0 failed in 266 s
   * - C7
     - The picture in the README shows fill and straps, not the cells.
     - minor
     - ``scripts/layout_png.py`` leaves out fill, decap and taps and draws the
       signal routing faintly.
     - picture of ``signoff-6`` in the README (the same as that of ``signoff-5``)

Reset register stage
--------------------

The register stage behind ``rst_n`` (specification, *Reset distribution*)
got the same review. Resets of one and two cycles were worked through the RTL
edge by edge, at every pipeline stage, at the edges ``w0``, ``w1`` and ``w2``
of a grid write, during ``CTRL.LOAD`` and with the output buffer full, and
the cases of T1 to T3 were run in a short directed Icarus simulation. Below, edge E is
the first edge that samples ``rst_n`` low and edge R the first that samples it
high again. The stage itself held in every case. The faults are in a check
and in the interface note. Rows T4 to T7 are the main hazards of the stage,
which were found safe.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - After power-up with ``rst_n`` low at one edge only, the check in
       ``scc`` that all lanes agree on ``sum_valid`` fails at E + 1. The check
       is gated by ``rst_n``, but the lanes clear ``sum_valid`` from their
       ``rst_n_q`` one edge later, so it still compares unknown flags.
     - minor
     - The check also waits while ``core_reset`` is high, which covers the
       two edges after every low sample of ``rst_n``. The netlist does not
       change, since checks are not synthesized.
     - not covered by a run (the four-state simulation holds ``rst_n`` low
       for ten cycles)
   * - T2
     - The interface (*Ordering and resets*) says that a read of
       ``STATUS.BUSY`` taken at E + 3 or later returns 0. After a one-cycle
       pulse with ``CTRL.ENABLE`` set and ``clu_valid`` high, a cluster is
       taken at E + 2, the busy register is set again at E + 3, and a read
       taken at E + 5 returned 1.
     - minor
     - The sentence is bounded: a read taken from E + 3 up to R + 2
       returns 0, because the first cluster after the reset can be taken at
       R + 1.
     - not covered (no run reads ``STATUS.BUSY`` after a core reset)
   * - T3
     - The interface raises ``clu_ready`` only after ``N`` unstalled cycles
       since the last transfer, and does not say what becomes of a cluster
       taken at E, where ``clu_ready`` is still high. That cluster is
       dropped, and after a one-cycle pulse the next one is taken at E + 2.
       This predates the stage, which keeps it by counting the cooldown as
       zero while ``rst_n_q`` is low.
     - minor
     - The interface now says that a cluster taken at E is dropped with the
       points in flight and that a core reset restarts the count of ``N``
       cycles.
     - ``core_reset`` (one-cycle pulse at each of 16 edges after a transfer,
       where the bench drops that cluster)
   * - T4
     - The stall register clears at E, while the units advance once more at
       E with the stall of the edge before and all clear at E + 1. A pulse
       at ``w1`` or ``w2`` of a grid write or during ``CTRL.LOAD`` could let
       a unit move at a stalled edge or leave a replayed read without its
       tag.
     - none
     - None needed. Every unit and the replay registers of the banks clear
       at the same edge, so a read latched at ``w1`` or ``w2`` reaches the
       read data register at E + 1 at the latest, together with the clearing
       of its tag. At R the stall register loads only ``CTRL.LOAD``, because
       no grid write is taken before ``core_reset`` falls at R + 1.
     - ``core_reset`` (``rst_n`` around a grid write, ``rst_n`` in a grid
       load)
   * - T5
     - A one-cycle pulse while the pipeline is stalled by a full output
       buffer or by ``CTRL.LOAD`` could leave a reset register behind a
       closed clock gate.
     - none
     - None needed. Each gate of a register reset from ``rst_n_q`` is forced
       on by that same flop, and the output buffer's gate by its clear, so
       every such register has an enabled edge at E + 1.
     - ``core_reset`` (one-cycle pulse with the output held, ``rst_n`` in
       full backpressure and in a grid load)
   * - T6
     - After a one-cycle pulse the rotation still presents the point it took
       at E, and the output buffer would push it at E + 1.
     - none
     - None needed. The buffer is cleared while its own ``rst_n_q`` is low,
       so the point is dropped. With that term taken out, the ``core_reset``
       run fails with points that left without an accepted cluster.
     - ``core_reset`` (one-cycle pulse at each of 16 edges after a transfer)
   * - T7
     - ``rst_n`` rises with ``CTRL.ENABLE`` set and ``clu_valid`` high. The
       first cluster could meet a front end still in reset, or wait for the
       cooldown of the cluster dropped at E.
     - none
     - None needed. ``clu_ready`` rises at R because the cooldown counts as
       zero while ``rst_n_q`` is low, and the first cluster is taken at
       R + 1, when every ``rst_n_q`` is already high. With the zero count
       taken out, the ``core_reset`` run fails on ``clu_ready`` at the first
       high edge.
     - ``core_reset`` (``clu_ready`` checked at the first high edge of
       every reset)

With the stage in place, the nine bench runs, line and branch coverage
(100%), the mutant draw (30 of 30, and 20 of 20 in control logic) and the
four-state simulation pass.

Runs signoff-3 to signoff-6 ran the whole sign-off on the design with the
stage. In each of them the slack check on extracted parasitics (36 of 36
items), equivalence (6 of 6), the gate-level simulation (18 of 18) and the
scan shift simulation (6,204 flops in eight chains) passed. Runs signoff-5
and signoff-6 passed sign-off as a whole. signoff-3 failed it on antennas and
clock slew, and signoff-4 on antennas.

The paths that still start at a reset port without a register were timed in
OpenROAD on the routed database of run signoff-7, which gives the same
result as signoff-6. It was loaded as the flow loads it, with the flow's
extracted parasitics of ss_100C_1v60 and ff_n40C_1v95, the functional SDC
with ``scan_en`` held at 0, propagated clocks and 5% OCV derates. Besides the
25 ``rst_n_q`` copies, ``rst_n`` reaches 18 endpoints directly:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at ss (ns)
     - Hold at ss / ff (ns)
   * - ``u_stall.stall_q/D``
     - +1.563
     - +2.114 / +0.753
   * - ``u_front_end.clu_ready`` register
     - +1.672
     - +1.206 / +0.419
   * - Grid write clock gate and its copy (``u_grid_write.u_cg_write``, GATE)
     - +1.891, +1.741
     - +2.545 / +0.826, +2.712 / +0.887
   * - Output buffer valid clock gate (``u_out_buffer.u_cg_valid``, GATE)
     - +2.002
     - +2.018 / +0.691
   * - ``u_out_buffer.head_valid``, ``tail_valid``
     - +2.735, +2.777
     - +1.376 / +0.469, +1.561 / +0.520
   * - 11 registers of ``u_grid_write`` (``reset_seen_q``, ``core_reset_q``,
       ``acknowledge_toggle``, ``write_enable_q``)
     - +2.303 to +2.810
     - +1.358 to +1.933 / +0.454 to +0.627

``s_axi_aresetn`` has no register stage. It reaches 19 registers on the AXI
side, ``u_grid_write.axi_reset_q`` among them, and the enable of the CTRL
clock gate. Its worst setup slack at ss is +8.934 ns
(``u_axi_regs.arready_q/D``), and its worst hold slack +0.548 ns at ss and
+0.141 ns at ff (``u_axi_regs.ctrl_q[0]/D``). The same STA gives +0.388 ns
for the block's worst setup path at ss, against +0.386 ns in the sign-off of
signoff-6. The sign-off's own extraction in signoff-7 puts the stall register,
``clu_ready`` and the three gate enables 29 to 39 ps lower (+1.524 ns at the
stall register). This STA did not load the tt corner or the shift mode.

ECO revision
------------

The ECO revision (``eco/rtl.patch``, specification *ECO revision*) got the
same review. Grid writes were worked against the read schedule edge by edge,
and every case below was run in a directed Icarus simulation of the patched RTL at
eight lanes. Its macro model returns X for a port-1 read latched at the edge
that latches a port-0 write of the same word, and a monitor checks that each
such edge is followed by a stalled edge. With the collision term taken out,
the same simulation put X into ``pt_data``, so these cases do catch a missing
stall. The timing of E1 is an estimate from STA of the routed base database
of run signoff-2 at ss_100C_1v60. The last column names the run of the ECO
revision's testbench (``eco/tb.patch``, described in the verification note, *ECO revision*) that
covers each case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The compare starts at the stall register. In the routed base database
       ``u_stall.stall_q`` is placed in the logic band at (950, 664) um, next
       to ``clu_ready`` and 460 um below the lowest macro row. Its select
       reaches the pin multiplexer of bank 7 6.05 ns after its clock. The
       port-1 address must then come back 2.55 mm and pass 2.86 ns of
       multiplexer, compare and ``stall_next`` gates (``scc_stall``
       synthesized alone at ss). At the 0.63 to 1.13 ns/mm of the bank 7 read
       data route to the crossbar, ``stall_next`` settles 10.8 to 12.1 ns
       after the clock. That leaves the stall register between 1.0 ns of
       slack and 0.3 ns of violation, and ``clu_ready``, with 0.56 to
       1.09 ns of gates after ``stall_next``, between 0.3 ns of slack and
       1.7 ns of violation (estimate).
     - serious
     - Take ``stall_q`` out of the compare. The pending write is compared with
       the schedule's ``read_addr`` and ``read_enable``, registered in the
       central channel 0.6 mm from the stall register, and ``stall_q`` joins
       only at the last gate (``write_valid & (stall_q | hit)``). A write whose
       ``w1`` falls in a stalled cycle then stalls ``w2`` in any case, which
       costs an edge only when that stall would have ended at ``w1``. This
       form passed every case below. Keeping the exact rule instead needs a
       second compare with each bank's replay register, whose 80 long nets
       must be buffered within the limit of 150 added cells. Either way the
       specification and the interface row must state the rule that is built,
       and where the stall register is placed.
     - The compare stays as the plan fixed it, and the base flow now fixes
       the stall register in the central channel halfway up the macro field
       (``signoff-3``: +1.555 ns at its D, +6.219 ns at the ``addr1`` pins).
       ECO sign-off, setup at ss from ``u_stall.stall_q`` through the pin
       multiplexers to ``u_stall.stall_q`` and ``u_front_end.clu_ready``: run
       ``eco-0`` missed by 13.848 ns through weak copied gates, and run
       ``eco-3`` meets it with +0.041 ns after timing repair on the new nets
       and driver sizing on the extracted routing (``signoff-5``: +1.563 ns at
       the stall register's D before the ECO).
       ECO bench: all rows below on the changed term
   * - E2
     - The interface gives two figures for the base revision's stall at a grid
       write with ``CTRL.LOAD`` clear: two to three cycles in *Ordering and
       resets* and two cycles in its *ECO revision* table. ``write_busy`` is
       high for the take and the pending write only, and the base RTL stalled
       exactly two edges for each of 300 writes in the same simulation.
     - minor
     - Both rows give two cycles.
     - ECO bench ``collision``: stalled edges per grid write on the ECO
       revision. No run counts them per write on the base revision.
   * - E3
     - A grid write meets the read of node cycle ``n`` (0 to 7) at ``w1``
       with no other stall, including node cycle 7 of one point and node
       cycle 0 of the next with clusters back to back.
     - none
     - None needed. The pins carry the schedule's address, so the term sets
       the stall register for ``w2``, the read data register skips the
       undefined word and takes the replay's new word at ``w3``. Every case
       gave one stalled edge and the new word. A write whose ``w1`` falls
       one edge before the read gives the new word and one edge after it the
       old word, neither with a stall.
     - ECO bench ``collision``: a lone point with a write at node cycle
       ``n`` (0 to 7) and one edge before and after it, and clusters back to
       back with writes at node cycle 7 and the next point's node cycle 0
   * - E4
     - A grid write meets the replayed read while the corrector is already
       stalled by ``out_full_next`` or by ``CTRL.LOAD``, with the
       backpressure ending from three edges before ``w1`` to four after it.
     - none
     - None needed. During a stall the pins carry the replay register, so
       the compare sees the read that the macro latches at ``w1``. A stall
       that ends before ``w1`` delivers the old word and one that lasts to
       ``w1`` the new word. No undefined word reached the read data
       register, and ``clu_ready`` was low in every stalled cycle.
     - ECO bench ``collision``: a write to a read held by a full output
       buffer, with the first point taken from ``w1 - 3`` to ``w1 + 4``, and
       the same write with ``CTRL.LOAD`` set
   * - E5
     - Two grid writes to one word, both meeting a read, two writes to one
       bank at different words, and 300 writes to the nodes of the window in
       use during full-rate traffic.
     - none
     - None needed. ``write_valid`` is high for one cycle per write, so a
       write stalls at most one edge. The 300 writes gave 42 collisions and
       42 stalled edges.
     - ECO bench ``collision``: two writes to one word, taken back to back.
       Stalled edges equal collisions for each write in ``collision`` and
       over each grid load in ``gridwrite``
   * - E6
     - ``rst_n`` is low in the cycle that ends at ``w1`` of a collision (for
       one and for six cycles), or only in the cycle that ends at ``w2``.
     - none
     - None needed. In the first case ``stall_next`` is clear and the read
       data register takes the undefined word at ``w2``, the edge at which
       every ``rst_n_q`` clears the valid bits, so no point uses it and none
       left after the reset. In the second the stall at ``w2`` holds and the
       replay returns the new word. No write is taken while ``rst_n`` rises,
       because ``core_reset`` blocks the take.
     - ECO bench ``load_reset``: ``rst_n`` first sampled low at ``w1`` and
       at ``w2``, for one, two and six cycles

The cases ran at eight lanes only. The sign-off of run eco-3 timed the ECO
database (setup at ss +0.041 ns, SIGNOFF PASS), which covers E1. Its scan
shift simulation passed on 6,207 flops in eight chains, the three new
``write_bank`` registers among them. The patched bench ran on the ECO netlist
only in that sign-off's gate-level simulation (22 of 22 items).

Review of the flow's run time
-----------------------------

The records, logs and reports of runs signoff-6, signoff-7, eco-2 and eco-3
were read after ``make signoff`` of both revisions was estimated at about
9 h 40 min on the machine of signoff-6 and signoff-7. Nothing was run for the
review itself. The trials that followed are runs ``flow-3`` and
``flow-4``, and the flow change was run in full as ``signoff-8``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Antennas are repaired by whole-block detailed routes. After the first
       route 868 nets break the rule, and three rounds of diodes, each a
       detailed route with pin access over the whole block, take 50 min.
     - serious
     - The violators are mostly single-load nets of the repair's buffer
       chains, 464 um long at the median, whose piece at the gate runs on
       met1 to met3 while the driver joins it only through the layer above
       (703 of 1,014 pins), or whose met4 wire is too long for one small
       gate (208). Antennas are now repaired on the global routes, with
       jumpers to the upper layer first and diodes for the rest, and the
       few nets that detailed routing leaves get diodes that the timing
       ECO's route joins.
     - ``flow-3`` and ``signoff-8``: 128 nets over the rule after the first
       detailed route, against 868, and 4 detailed routes instead of 13.
       The slew of the nets that kept a dozen diodes is the router's
       detours, not the diodes (``flow-4``): see F7. ``signoff-9``: 4
       detailed routes in the base again, and sign-off's ``antenna`` check
       passes
   * - F2
     - The timing ECO reroutes a large part of the block: 307 cells
       changed, 952 nets routed again and seven detailed routes.
     - serious
     - 297 of the 307 changes came from its slew repair on placement
       estimates with a 30% margin. That margin now applies at global
       route, on the fitted layer figures of each corner, and the ECO
       repairs on the extracted parasitics only. Its one route carries the
       antenna stage's diodes, and rounds follow only for nets still over
       the rule.
     - ``flow-3``: 31 changes in the same repair on ``signoff-7``'s routed
       database; ``signoff-8``: 39 cells and 81 nets; trial D: 3 cells and
       6 nets, with two nets still over 1 ns of slew; ``signoff-9``: 8
       cells and 14 nets, and no pin over the slew limit in sign-off
   * - F3
     - The functional ECO disturbs far more than its own logic: 735 diodes
       and 1,469 nets routed again in ``eco-3`` for 58 copied gates and
       three flops.
     - serious
     - Its antenna rounds repaired with a 30% margin over the whole block,
       which takes in the base's nets between 70% and 80% of the rule (89
       nets and 4,515 diodes on ``signoff-7``'s base, none at 10%). Rounds on
       routed wires now use 10%.
     - improved by run ``flow-6``, still open: the nets that the ECO routes
       again take their diodes on their global routes before their detailed
       route (``flow/antenna_unrouted.tcl``), which leaves 16 nets over the
       rule after it instead of 54, and the rest are repaired in routed
       rounds. Earlier attempts: rounds at a 10% margin (``flow-3``), which
       still left 53 nets in ``signoff-8``; repair on the ECO's global routes,
       which stopped its route with DRT-1231 and 22,569 violations
       (``flow-4``, trial E), because ``repair_antennas`` leaves the wires
       that it builds from the global routes in the database (``flow-6``,
       trial G; with those wires destroyed, trial G2); and ``detailed_route
       -no_pin_access``, which aborts (``flow-5``). Diodes that the step puts
       on routed nets are taken out, and the new diodes renumbered, since
       ``repair_antennas`` crashed on a diode name taken by the gaps. Diodes
       left for the repair stage's route (trial 20, 18.1 min) left 129 nets
       without wires, and sign-off then failed slew, so that form was dropped.
       In trial 22, on ``signoff-9``'s base and 8 threads, the ECO stage took
       55.1 min with four detailed routes (``signoff-9``: 144.1 min, five on 6
       threads), 145 cells added, 37 moved, 360 nets routed again and 536
       diodes, and the repair stage 15.5 min with one route and no round
       (``eco-4``: 37.2 min, two), about 78 min to the ECO's final report
       against 3 h 09 min. The rounds after the first route still cost 12 to
       13 min each. With the register compare and the tap buffers (run
       ``eco-5``, 4 threads) the first stage took 58.9 min with three
       detailed routes and the repair stage 22.5 min with one: 100 cells
       added, 3 moved, 38 diodes, and 584 nets routed again by sign-off's
       count (1,469 in ``eco-3``, 1,290 in ``eco-4``); signed off, SIGNOFF
       PASS. Still open: two antenna rounds of a whole-block route each
       remain (7 nets, then 1); in release 1.0 (run ``signoff-11``, 6
       threads) the first stage took 56.5 min, 34.6 min of it after its
       route, and the whole ``make signoff`` 5 h 01 min 36 s against 4 h
       30 min. On the faster machine of run ``signoff-13`` (12 threads, ECO
       6) the same stage took 33 min with the same three detailed routes,
       the repair stage 16 min, and the whole ``make signoff`` 3 h 12 min
       15 s, within the budget; the rounds remain
   * - F4
     - The ECO revision's setup margin at ss is +0.041 ns against +0.386 ns
       for the base, and ``runs/eco-3/`` holds no path report.
     - minor
     - The sizing repair after the ECO's route now aims at 0.45 ns. The
       ECO's buffers before routing stay at a 0.1 ns margin, since the ECO
       has 4 of its 150 added cells to spare. The ECO's records are to hold
       the worst setup and hold paths of sign-off.
     - open, and now a failure: run ``eco-4`` finished the ECO of
       ``signoff-9`` and signed it off, SIGNOFF FAIL on setup at ss, -0.907 ns
       on the stall loop (29 checks passed; tt +2.732 ns, ff +3.650 ns). The
       worst path is the ECO's own logic fed through the base: 1.5 to 2.8 ns
       of stall fan-out to the replay multiplexers, a detour of 2.4 ns between
       bank 5's multiplexer and its inverter 8 um away, copied mux4_2 gates of
       1.5 to 2.0 ns into long wires, and 1.1 ns of ``stall_next`` up to the
       register. Sizing does not close it (mux4_4 is slower into these loads),
       and a compare beside each bank is over the limit of 150 added cells
       (``flow-6``, trial 21). Paths: ``runs/eco-4/paths_scc_eco/``.
       Third attempt, at the cause: the compare no longer reads the pins.
       It is made on the registers in front of the replay multiplexers
       (read sequencer and replay registers) and the stall register selects
       the result, the same function, so the stall fan-out, the multiplexers
       and the detour are out of the loop; and each field of the selected
       bank's word is read from one of two banks, since the read schedule
       gives all banks the same fields by bank bit (specification, *ECO
       revision*). Run ``flow-7`` on ``signoff-9``'s base: 52 copied gates
       (58 before), 20 buffers and 34 resized drivers at placement (84 and
       89 before), no setup miss at the repair's 0.1 ns margin and +0.56 ns
       worst at placement (-0.66 ns before). Repair then resized three of
       bank 2's replay registers, which moved among the pin cells of the
       macro field, and the ECO's route stopped with DRT-1231; a new load far
       from a base register now has a tap buffer beside it, and no base
       register is resized.
       **Fixed** by run ``eco-5`` (commit 6c8491c, on ``signoff-9``'s base):
       SIGNOFF PASS with 30 checks, setup at ss +0.448 ns (the base: +0.415
       ns), tt +2.741 ns, ff +3.656 ns; the worst path at ss is the base's,
       in a lane. The pending row is removed
   * - F5
     - Each revision needs a recorded sign-off run and a release run, one
       after the other.
     - minor
     - The command refuses ``--record`` with ``--release`` ("CI and releases
       compare figures with the record; write it in a run of your own"), so
       ``make signoff`` runs both of each revision side by side (``-j 5`` and
       ``-j 4``), the ECO's sessions on 6 threads, and the base build on 12.
     - ``signoff-8``; ``signoff-9``: the base's two runs ended 70 and 79
       minutes after its GDS, side by side with the ECO's first stage;
       ``signoff-11`` (release 1.0): the base's two runs 77 min each, the
       ECO's 70 and 76 min, all four SIGNOFF PASS
   * - F6
     - The reset stage's closing note still said that its timing,
       equivalence, gate-level and scan shift simulation were not run, and
       the ECO section that no ECO database had been timed.
     - minor
     - Both notes name the runs that have since covered them, with the
       slack of the paths that still start at a reset port without a
       register.
     - this document, *Reset register stage* and *ECO revision*
   * - F7
     - Nets over the 1 ns slew limit at ss after the timing ECO: two in
       ``signoff-8`` (1.784 and 1.37 ns) and two in ``flow-3``, trial D
       (1.19 and 1.08 ns), each with a row of antenna diodes.
     - serious
     - The global router took them far around their pins, out through the
       channels between the SRAMs (2,380 um of guides for a 379 um net, out
       to the core's left edge), and ``repair_design`` buffers by the
       Steiner tree of the pins, so it saw a short net behind a buf_16.
       Nets with such a detour and a load over 0.7 ns now get a buffer at
       the far point of their route in the global route stage, after the
       antenna diodes and before the last repair (``flow/detours.tcl``).
       The detours themselves are not yet removed. They begin with the
       first global route, whose pattern routes run straight over the lower
       row of SRAMs (3,321 of 4,568 tracks of overflow after its second
       round, ``flow-5``), and 177 nets end with such a detour; the
       congested places are the central channel and the logic band, not
       the channels between banks.
     - ``flow-4``, trial F: no pin over 1 ns in the final report on the
       extracted parasitics (2 after detailed routing, which the timing ECO
       repaired), setup at ss +0.420 ns, and sign-off's ``electrical``
       alone passing 19 of 19. ``signoff-9``: the same databases as trial
       F, and the full sign-off passes ``electrical`` (19 of 19) and every
       other check. Open: the detours themselves. Weakness: at tt and ff
       the worst setup path is now bank 0's read into ``read_data[14]``
       through twelve wire buffers of the repair at global route, +2.742
       ns at tt against +3.074 ns for the worst path of ``signoff-6``.
       Extra rounds at the end of the stage (trial F2) cost 5 ns of setup
       and were not taken
