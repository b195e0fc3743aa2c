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
       pin. Pins that still miss are listed with their measured slew.
     - SRAM pin slews at placement (``place-1``); sign-off ``electrical``
       check of ``signoff-2``: 154 of the 176 pins read 0.040 to 0.043 ns at
       ss against the view's 0.04 ns and are held to the SDC's 1 ns under
       ``[[timing.macro_pin]]``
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
