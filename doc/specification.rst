Space-charge corrector specification
====================================

The space-charge corrector ``scc`` is one block of a TPC sector chip. A TPC
has 36 sectors and one such chip per sector, so the block is full size in
every chip. It takes clusters in sector-local pad row, pad and time, turns them
into sector coordinates, interpolates the distortion vector from a 16x16x16
cubic spline grid held in eight SRAMs, adds it, rotates the result by the
sector angle and sends a global point to the track seeder.

The block is built in sky130 with the sky130_fd_sc_hd cells and eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It runs at 80.16 MHz, twice the
bunch clock, and finishes one point every ``64 / LANES`` cycles. With
``LANES = 8`` that is 10.02 M points/s. What is seen at the ports and
registers, and the arithmetic, are in *Interface of the space-charge
corrector*.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``scc_front_end``
     - Input register, ``clu_ready``, sector coordinates and grid coordinates
   * - ``scc_addr_weight``
     - Clamp, window start, fraction and the per-axis spline weights
   * - ``scc_read_seq``
     - Read schedule, one port-1 address per bank per cycle
   * - ``scc_sram_bank`` (x8)
     - One macro with its read data register, replay register and pin drivers
   * - ``scc_weight3d``
     - One three-dimensional weight per lane per cycle
   * - ``scc_crossbar``
     - Steers the eight bank words to the lanes
   * - ``scc_lane`` (x ``LANES``)
     - Multiplies dx, dy and dz by the node weight and accumulates
   * - ``scc_coord_queue``
     - Two-entry queue of sector coordinates, tag and flags
   * - ``scc_reduce``
     - Sums the lanes and adds the correction to the coordinates
   * - ``scc_rotate``
     - Global x and y from the sector cosine and sine
   * - ``scc_out_buffer``
     - Two-entry output buffer, whose head register drives ``pt_data``
   * - ``scc_stall``
     - The stall register, placed beside the macros
   * - ``scc_monitor_pipe``
     - Two register stages of the monitor bus
   * - ``scc_axi_regs``
     - AXI4-Lite slave, constants, control and status
   * - ``scc_grid_write``
     - Grid write path from the AXI domain to the macros' write ports
   * - ``scc_clock_gate``
     - Wrapper of sky130_fd_sc_hd__sdlclkp

Pipeline
--------

The corrector is a fixed-schedule pipeline. A cluster accepted at edge 0 moves
one stage at every unstalled rising edge of ``clk``. A new cluster is accepted
at most every ``N = 64 / LANES`` unstalled edges, so the read schedule of one
point never overlaps that of the next, and no stage needs a handshake. Every
stage carries a valid bit. Registers that hold a point for ``N`` cycles (the
front end, the window and the per-axis weights) load only when a valid point
arrives, and the next point arrives ``N`` edges later.

The table counts edges from the acceptance edge. Node cycle ``n`` runs from 0
to ``N - 1``. With eight lanes the read cycle ``c`` equals ``n``.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Edge
     - Read path
     - Weight path
   * - 0
     - Input register
     -
   * - 1
     - Region, radius, ``y``, drift time
     -
   * - 2, 3
     - Two-stage multiplies: ``z``, ``ux``, ``uy``, ``uz``
     -
   * - 4
     - Clamp, window start, address of node cycle 0
     - ``T``, ``P2`` and ``T*T*T`` of x and y (clamp folded in)
   * - 4 + n
     - Address register of node cycle ``n``
     -
   * - 5
     - Coordinate queue write
     - ``43690 * Nk`` of x and y, ``T``, ``P2`` and ``T*T*T`` of z
   * - 5 + n
     - Macro latches the address
     -
   * - 6
     -
     - ``w0`` to ``w3`` of x and y, ``43690 * Nk`` of z
   * - 6 + n
     - Read data register
     - Node cycle register
   * - 7
     -
     - ``w0`` to ``w3`` of z
   * - 7 + n
     - Crossbar register
     - ``wx * wy``, stage 1
   * - 8 + n
     - First alignment register
     - ``wx * wy``, stage 2, ``wz`` selected
   * - 9 + n, 10 + n
     - Second and third alignment registers
     - times ``wz``, two stages
   * - 11 + n
     - Lane multiply in carry-save form
     -
   * - 12 + n
     - Accumulate
     -
   * - 12 + N
     - Sum of the lanes
     -
   * - 13 + N
     - Correction added, queue read
     -
   * - 14 + N, 15 + N
     - Rotation products, two stages
     -
   * - 16 + N
     - Rotation sum into the output buffer, ``pt_valid``
     -

This gives ``16 + N`` edges, which is 24 with eight lanes and 32 with four,
with no spare cycle. The weight path reaches the lanes at edge 10 + n,
together with the node word of the same node cycle.

The per-axis weights take three stages. Axis x has a datapath of its own, and
y and z share a second one in which z follows y one edge later. This costs no
latency, because the z weights are first read at edge 8, one edge after those
of x and y.

The window start and the per-axis weights are loaded once a point and read
during ``N`` cycles. The next point loads the window at edge 4 + N, the weights
of x and y at edge 6 + N and those of z at edge 7 + N. In each case the last
read of the previous point takes place at that same edge, so it sees the old
value. The bank parity ``p`` and the node cycle travel with the node pipeline,
because the crossbar and the lanes need them after the next point has loaded
its window.

Each constant is read by one stage only: ``T0``, the three scales and offsets
at edges 1 to 3, ``VDRIFT`` and ``Z0`` at edges 2 and 3, and ``COS`` and
``SIN`` at the rotation. The two-entry coordinate queue holds ``x``, ``y``,
``z``, the tag and the flags from edge 5 to edge 13 + N. A point enters every
``N`` edges and stays ``8 + N`` edges, and the queue stalls with the rest of
the pipeline, so a pop at 13 + N meets the third push on the same edge and at
most two points are held. An assertion in the queue fails on a push into a
full queue without a pop.

The products of the front end and the lanes are registered as a sum row and a
carry row. Where the constant part of the Booth rows (the sign corrections)
fixes a bit of those rows for every operand, the bit is a constant and not a
register: in each lane bit 27 of the sum row (one) and bits 0, 1, 3 and 5 of
the carry row (zero) of x and y, and bits 26 and 27 of the sum row (one) and
bits 0, 1, 2, 4, 26 and 27 of the carry row (zero) of z; in the front end
bits 21 to 23 of the kept sum rows of the grid x and y products (one) and bits
22 and 23 of their carry rows (zero), and bit 23 of the grid z sum row (one).
The values were proved with Yosys's ``sat`` on each unit with its registers
cut, and an assertion in each unit checks them on every loaded product.

Memories and grid
-----------------

Node (ix, iy, iz) lives in bank ``b = {iz[0], iy[0], ix[0]}`` at address
``{iz[3:1], iy[3:1], ix[3:1]}``. The window starts at ``i0`` on each axis and
spans four nodes, two of each parity, so every bank holds exactly eight of the
64 nodes of a point.

In read cycle ``c = {cz, cy, cx}`` bank ``b`` reads the node whose offset on
axis ``k`` is ``o_k = (b_k XOR i0_k[0]) + 2*c_k``, at index ``i0_k + o_k``.
Since ``(i0_k + o_k)[0] = b_k``, the node is in bank ``b``. The crossbar sends
bank ``b`` to lane ``l = b XOR p``, with ``p = {i0z[0], i0y[0], i0x[0]}``.
Lane ``l`` then always sees the offsets ``o_k = l_k + 2*c_k``, so its weight in
read cycle ``c`` is ``wx[lx + 2cx] * wy[ly + 2cy] * wz[lz + 2cz]``.

With four lanes, node cycle ``n`` runs from 0 to 15, the read cycle is
``c = n[3:1]`` and the half is ``h = n[0]``. The banks read only when ``h`` is
0, so each bank is read every other cycle. The crossbar register is loaded with
all eight words when ``h`` is 0 and held for two cycles. Lane ``j`` takes
crossbar output ``j`` when ``h`` is 0 and output ``j + 4`` when ``h`` is 1,
so it serves the offsets of lane ``l = j + 4h``.

Port 1 of each macro (read only) serves the pipeline. Port 0 serves only grid
writes, with ``web0`` tied low and ``dout0`` left open. The macro registers its
inputs at the rising edge and gives read data after the falling edge, so the
read data register sits beside the ``dout1`` pins and the wire has half a
period. While ``scan_en`` is high, ``csb0`` and ``csb1`` are held high in the
wrapper, so a scan shift never writes the grid.

The address pins (``addr0``, ``addr1``, ``wmask0``) carry a 0.04 ns transition
limit in the macro's Liberty, which no sky130_fd_sc_hd driver meets at
ss_100C_1v60. The wrapper ends each of these nets in a
sky130_fd_sc_hd__inv_16, driven by the inverted address. The flow makes it a
clkinv_16 fixed at the pin with a buf_12 beside it as its driver. A net whose
pin reads over 0.043 ns at ss after the detailed route is routed again
straight to its pin in the timing ECO. These pins are held to 0.045 ns at ss, tt and
ff, the best slew of such a driver at ss (0.040 to 0.043 ns in run
signoff-2) with 2 ps of margin. Sign-off holds them to that limit through a
copy of the macro's Liberty view with 0.045 ns in place of 0.04 ns, and so
does the own check ``sram_pin_slew`` (*Verification*, *Own checks*).

The macro's LEF gives its pins no antenna figures, so a net whose only gates
are SRAM pins would pass any antenna check. The flow writes a copy of the LEF
at build time with ``ANTENNAGATEAREA 0.06`` (um2) on each of the 59 input
pins, and the router, the antenna repair and sign-off read that copy. Each
data and address input of the macro drives one input flop, whose D reaches an
nfet of 1 um by 0.15 um and a pfet of 3 um by 0.15 um (0.6 um2 in the macro's
SPICE netlist), so the copy claims a tenth of the real gate area and the
check is stricter than the layout needs. Each of the 64 output pins gets
``ANTENNADIFFAREA 0.5`` (um2), somewhat less than the drains of the sense
amplifier's output inverter (a pfet of 1.26 um and an nfet of 0.65 um), which
drives the pin. Without it the router saw no diffusion on the read data nets
and put up to 11 diodes on one of them, which broke the macro's fanout limit
of 4.

Stall and replay
----------------

One stall register in ``scc_stall`` enables every stage of the corrector
pipeline, from the front end to the rotation, the read schedule and the read
data registers. It is ungated and placed beside the macros. The output buffer,
the grid write path, ``clu_ready``, the stall register, the replay registers,
the monitor pipe, the AXI domain and the macro clocks are never stalled,
because stalling them would deadlock the output, lose the write that caused
the stall, or break the monitor bus's fixed delay.

The stall register is set for the next cycle when ``rst_n`` is high and any of
these holds:

- ``CTRL.LOAD`` is set (as registered in the core domain),
- a grid write has been taken by the core and its SRAM write edge is not yet
  one edge behind,
- the output buffer will hold two points after this edge.

The stall register takes ``rst_n`` from the port, not a unit's registered
copy. Its input is therefore cleared one edge before every edge at which the
units are reset from ``rst_n_q``, so the stall is clear at each of those edges,
and ``CTRL.LOAD`` still keeps ``clu_ready`` low in the first cycle after a
reset.

A point is pushed into the output buffer only at an unstalled edge, so a
stalled rotation never presents a point twice. ``clu_ready`` is a register
whose input is cleared by the stall register's input, so the cluster finder
never sees ``clu_ready`` high in a cycle whose edge is stalled, and the input
register loads on a transfer alone.

The macro's input register is a pipeline stage that the stall cannot hold.
Each bank therefore keeps an ungated replay register of the ``addr1`` and
``csb1`` that the macro latched at the last edge. While the stall register is
set, the pins are driven from the replay register, so the read in flight is
repeated at every stalled edge, and its data are captured at the first free
edge. The pins carry the next address again in the cycle before that edge.

Grid write path
---------------

``scc_axi_regs`` decodes a grid write and hands it to ``scc_grid_write``,
which holds address, data and strobes in the AXI domain and flips a request
toggle. The core domain sees the toggle differ from its acknowledge toggle,
copies the write into its own registers (edge ``w0``) and sets the stall. The
macro latches the write at the next edge (``w1``), which is stalled, and writes
at its falling edge. The acknowledge toggle flips at ``w1``. Edge ``w2`` is
stalled too, so the replay read of that edge returns the new word. The AXI side
sends B once acknowledge equals request.

The clocks are synchronous and phase-aligned, so these crossings are timed by
STA and need no synchronizer. The resets are handled so that a reset of one
side alone never creates, repeats or silently drops a write:

- The core registers ``rst_n`` and stretches it to two ``clk`` cycles
  (``core_reset``), so every core reset is seen at an ``s_axi_aclk`` edge.
- While ``core_reset`` is high, the AXI side clears its request toggle and
  answers any write whose B has not been sent with SLVERR. It checks
  ``core_reset`` before it compares the toggles, so a write that the core reset
  dropped at a ``clk`` edge between two ``s_axi_aclk`` edges is never answered
  OKAY.
- The core registers ``s_axi_aresetn`` and, while either reset is low, clears
  its acknowledge toggle and takes no new request. A write already copied into
  the core registers completes.
- While ``rst_n`` is low, grid writes are not accepted on AW.

Clocks, resets and gating
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Registers
   * - ``clk``
     - ``clk``
     - 12.475 ns
     - pipeline, grid write core side, monitor bus, macro ``clk0`` and ``clk1``
   * - ``s_axi_aclk``
     - ``s_axi_aclk``
     - 24.95 ns
     - AXI slave, registers, grid write request side
   * - scan shift
     - both
     - 50 ns
     - every scan flop

Both resets are synchronous and active low. Most registers sit behind
sky130_fd_sc_hd__sdlclkp clock gates, whose test enable is tied to ``scan_en``
so a shift clocks every flop. A synchronous reset reaches a register only
through its clock, so the enable of every gate whose registers have a reset is
forced on while the reset that those registers see is low. The gates of
registers without a reset are not forced: the constant registers would
otherwise take the write data bus during an AXI reset, and the pipeline's data
registers need no reset because their valid bits have one.

Full scan uses eight chains. Chains 0 to 6 hold ``clk`` flops and chain 7
holds ``s_axi_aclk`` flops, so no chain mixes clocks. The chains are stitched
by placement in the flow, and the RTL ties ``scan_out`` low.

The monitor stages have no reset and no gate. The constant registers have no
reset, so an AXI reset never changes a point in flight.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each unit instance of the core registers ``rst_n`` in a flop of its own
(``rst_n_q``) and resets its registers from that copy, one edge after the
port. There are 25 copies: the front end, the address and weight unit, the
read schedule, each of the eight banks, the crossbar, the node weights, each
of the eight lanes, the coordinate queue, the reduce unit, the rotation and
the output buffer. Synthesis keeps every instance a module of its own until
after mapping, so the copies are not merged, and each is placed near the
registers it resets. The port therefore drives only these flops and the
port-side registers below, and every internal reset net has a whole cycle.

The registers that define the port behaviour keep the port reset:

- ``clu_ready`` is cleared while ``rst_n`` is low. The front end counts its
  cooldown as zero at an edge where its ``rst_n_q`` is low, so ``clu_ready``
  still rises at the first edge that samples ``rst_n`` high.
- The valid bits of the output buffer are cleared while ``rst_n`` or the
  buffer's ``rst_n_q`` is low. The port reset clears ``pt_valid`` at the first
  low edge, and the copy drops the point that the rotation can still push at
  the edge after a one-cycle reset.
- The stall register takes ``rst_n`` (see *Stall and replay*).
- The core side of the grid write path (the ``core_reset`` stretch, the
  acknowledge toggle and the request take) takes ``rst_n`` as before, so the
  rules of *Grid write path* hold unchanged.

At the first edge that samples ``rst_n`` low the units advance once more, and
at the next edge all their valid bits clear together, because every copy
samples the port at the same edge. A cluster taken at the first low edge is
dropped in the front end at the next edge, like every point in flight, and no
cluster can be taken at that next edge because ``clu_ready`` is low. No point
that was in flight reaches ``pt_valid`` after the reset. From outside, the
later reset shows only in ``STATUS.BUSY``, whose register clears at the second
edge after the first low sample of ``rst_n``.

The stage was added after the freeze for this reason. In sign-off run
signoff-2 (commit 4e83c84) the worst setup path at ss_100C_1v60 ran from
``rst_n`` through its buffer tree to the clock-gating check of
``g_lane[0].u_lane.u_cg_valid``, with a slack of +0.021 ns in sign-off
(``timing/func/ss_100C_1v60/sta.tsv`` of that run) and -0.036 ns in the flow's
final report of the same database (``runs/signoff-2/flow.txt``). The port
arrives half a period after the mean clock arrival (*Interface budgets*), and
in that path report (``runs/signoff-2/setup_func_ss_100C_1v60.txt``) 3.86 ns
of the remaining time went to the buffer tree and the enable logic that carry
``rst_n`` to every clock-gate enable and valid bit across the die. A gate's
clock comes early, so any placement change could make the path negative.

``s_axi_aresetn`` keeps no register stage. Its worst setup path in the same
sign-off run ends at the enable of ``u_axi_regs.u_cg_ctrl`` with +9.343 ns of
its 12.475 ns budget (``timing/func/ss_100C_1v60/sta.tsv``), because the AXI
domain is small and lies beside its port on the south edge. The core reads
it only through ``axi_reset_q`` in ``scc_grid_write``.

Clock trees
~~~~~~~~~~~

Both clock ports lie on the south edge below the central channel, and the
sinks of ``clk`` cover the logic band, the central channel, the read data
registers along the macro edges and the 16 SRAM clock pins, from the south
edge up to the read edges of the top macro row, about 2,550 um. The tree
builder puts the root of each tree in the middle of its sinks, so ``clk``
enters through a trunk of about 1.45 mm up the central channel, which is
buffered every 800 um at most. Clock nets are routed on met3 and met4, whose
resistance at the slow corner is an eighth of that of met1 and met2 (the
fitted figures in *Parasitics*).

Synthesis gives each enable one clock gate, and some gates clock registers
spread over 700 um (the node registers of ``scc_weight3d``, for example). Before
the tree is built, each gate gets a copy with the same clock, enable and test
enable for every 250 um tile that holds eight or more of its registers, and
every gate is placed at the middle of its own registers. A smaller group of
registers joins the nearest tile that has a copy (joined to the largest, as in
run signoff-3, one leaf spanned 750 um). The gated trees are then one or two
levels deep. Leaves have at most 12 sinks within 30 um and are driven by
clkbuf_16.

The tree builder's last levels still fan out to a dozen leaf buffers and gate
copies over up to 800 um, so that a clkbuf_16 drove 0.15 to 0.27 pF and the
register and gate clock pins at the far end read 150 to 290 ps at the
typical corner after routing (run signoff-3, against the limit of 150 ps).
After the tree is built, each clock net with a sink (register, clock gate or
SRAM pin) whose slew, estimated at the slow corner, is over 0.19 ns gets one
more level: its sinks are cut at the median of the longer side into parts of
at most 0.08 pF by estimate, and each part gets a clkbuf_16 at its middle.
Buffers of the tree stay on the net. A net that is one part below such a
buffer is left as it is. On the slowest clock nets of signoff-3 the estimate
at the slow corner was 1.5 to 1.8 times the routed slew at the typical
corner, so 0.19 ns stands for about 0.12 ns there.

The gated branches still sit one clock gate below the free ones, and the
two trees differ in size. After the tree is built, every subtree that is early
as a whole at the slow corner gets clkbuf_2 delay cells (0.25 ns each) at
its input, from the root down, up to the 75th percentile of all sink
arrivals. Both clocks and the SRAM clock pins are balanced to that one target,
because the two clocks are phase aligned and exchange data, and because the
SRAM address is launched by, and its read data captured by, registers of the
same tree.

The insertion delay follows from the floorplan. At the slow corner a
clkbuf_16 stage driving 400 um of met3 or met4 takes about 0.45 ns:

.. list-table::
   :header-rows: 1

   * - Part
     - Stages
     - Slow corner
   * - Trunk, 1.45 mm from the port to the root
     - 4
     - 1.8 ns
   * - Tree from the root over 1.3 mm by 0.7 mm to the leaves
     - 5
     - 2.3 ns
   * - Clock gate
     - 1
     - 0.35 ns
   * - Gated tree over one 250 um tile
     - 2
     - 0.7 ns

This gives about 5.15 ns, and balancing to the 75th percentile adds up to one
delay cell, so the target is 5.5 ns at the slow corner. The fast corner's
clock cells are about 0.4 times as slow (2.04 ns against 5.12 ns at the port
registers of run signoff-2), so the target there is 2.2 ns. The spread over
every register and SRAM clock pin is at most one delay cell below the target
and one leaf level above it, 0.25 ns plus 0.45 ns, so 0.7 ns at the slow
corner and 0.3 ns at the fast one. The target script measures both on the
final database with the extracted parasitics of each corner.

ECO revision
------------

The ECO revision lets a grid write pass the corrector without a stall, unless
the macro latches it together with a read of the same word. Only the
grid-write term of the stall register's input changes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Term of ``stall_next``
     - Base revision
     - ECO revision
   * - ``CTRL.LOAD`` (``load_q``)
     - stalls
     - stalls
   * - Grid write
     - ``write_busy``, high from the take to the SRAM write edge, so edges
       ``w1`` and ``w2`` are stalled for every write
     - ``collision``, high when the write meets a read of its word at
       ``w1``, so edge ``w2`` is stalled for that write alone
   * - Output buffer (``out_full_next``)
     - stalls
     - stalls
   * - ``rst_n`` low
     - clears the input
     - clears the input

Write and read at the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take one write of bank ``b`` at address ``a``, taken in the cycle before
``w0``, with traffic running and no other stall. ``Ra`` is the read that the
schedule presents to bank ``b`` in the cycle before ``w0`` and ``Rb`` the one
after it.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Edge
     - Grid write path
     - Base revision
     - ECO revision
   * - ``w0``
     - The write is copied into ``write_bank``, ``write_addr``,
       ``write_data``, ``write_mask`` and the one-hot ``write_enable``.
     - Free. Port 1 latches ``Ra``.
     - Free. Port 1 latches ``Ra``, which returns the old word.
   * - ``w1``
     - Port 0 latches the write, and the acknowledge toggle flips.
     - Stalled. Port 1 repeats ``Ra``.
     - Free. Port 1 latches ``Rb``.
   * - ``w2``
     - The word has been written at the falling edge after ``w1``.
     - Stalled. The replay of ``Ra`` returns the new word.
     - Stalled only if ``Rb`` reads address ``a``. Its replay then returns
       the new word.
   * - ``w3``
     - Idle until the next request.
     - Free. The read data register takes ``Ra`` with the new word.
     - Free. The read data register takes the data of ``Rb``.

The new term is formed in ``scc_stall`` in the cycle between ``w0`` and
``w1``. In that cycle the pending write's registers and the port-1 pins hold
exactly what the macro latches at ``w1``. As a function, the term is

.. code-block:: systemverilog

   collision  = write_valid & pin_read[write_bank] & (pin_addr[write_bank] == write_addr);
   stall_next = rst_n & (load_q | collision | out_full_next);

The port-1 address counts after the replay multiplexer (``pin_addr`` and
``pin_read`` of ``scc_sram_bank``), because during a stall the pins repeat the
replay register and not the schedule. A write that arrives during a
backpressure stall is therefore compared with the replayed read, which is the
read in flight. The collision sets the existing stall register at ``w1``, so
the read data register skips the undefined data of ``w1`` and the replay at
``w2`` reads after the write. No flop is added. The stall register, its
fan-out, the clock gates and the replay registers stay as they are.

The pins are ``stall ? replay : schedule``, and the stall register is the
select of every bank's replay multiplexer, so a compare on the pins starts at
the stall register, crosses its fan-out to the eight banks and comes back to
the stall register's own input. On the base of run signoff-9 that loop missed
setup at ss by 0.907 ns (run eco-4). The RTL therefore compares the
registers in front of the multiplexers, and the stall register selects the
result:

.. code-block:: systemverilog

   // wb is write_bank; the masks keep the z, y and x fields
   read_word   = (read_addr[{wb[2], 2'b00}] & 9'h1c0) | (read_addr[{1'b0, wb[1], 1'b0}] & 9'h038)
               | (read_addr[{2'b00, wb[0]}] & 9'h007);
   replay_word = (replay_addr[{wb[2], 2'b00}] & 9'h1c0) | (replay_addr[{1'b0, wb[1], 1'b0}] & 9'h038)
               | (replay_addr[{2'b00, wb[0]}] & 9'h007);
   read_hit    = read_enable[0] & (read_word == write_addr);
   replay_hit  = replay_read[0] & (replay_word == write_addr);
   collision   = write_valid & (stall_q ? replay_hit : read_hit);

Selecting after the compare instead of before it is the same function. The
words are taken from four banks instead of the selected one, which is the
same value by two properties of the read schedule: every bank reads at the
same edges (``read_enable`` is one bit for all eight), and the field of axis
``k`` in bank ``b``'s address depends on ``b_k`` alone (*Memories and grid*:
the offset ``o_k = (b_k XOR i0_k[0]) + 2*c_k``), so that the x field of bank
``b`` equals that of bank ``b[0]``, its y field that of bank ``{b[1], 0}``
and its z field that of bank ``{b[2], 0, 0}``. The replay registers of all
banks load at the same edges from these pins, so they keep the same
equalities whenever ``replay_read`` is set; while it is clear, both forms
are 0. The selected bank's word is then read from one of two banks per
field, which needs 18 two-input multiplexers and the registers of four banks
instead of an 8-to-1 multiplexer over the pins of all eight. The bank
module gives its replay registers out as ``replay_addr_q`` and
``replay_read_q``; nothing else in it changes. The ECO bench checks the stall
after every collision of the behavioural model, which follows the pins
(*Verification*, *ECO revision*).

The fields are kept by masks of whole words rather than by part selects,
because Icarus Verilog, which runs the four-state simulation, refuses a part
select behind a variable index of a packed array; synthesis gives the same
netlist for both forms (run eco-5).

The term depends on these properties of the base design:

- The read schedule's bank addresses are built from shared x, y and z
  fields, and all banks read at the same edges (above).
- ``write_bank`` is loaded at the same edge as the one-hot ``write_enable``,
  so ``write_valid`` with ``write_bank`` selects exactly the bank whose
  ``csb0`` is low at ``w1``.
- ``clu_ready`` is still cleared by ``stall_next``, so it is low in the cycle
  that ends at ``w2``.
- ``rst_n`` clears the whole input, as before. A collision in a cycle in which
  ``rst_n`` is low needs no stall, because every point in flight is dropped at
  the next edge and the collided word belongs to none.
- ``scan_en`` is not part of the compare. The macro latches neither port while
  ``scan_en`` is high, but the two registers that read ``stall_next`` (the
  stall register and ``clu_ready``) are scan flops and take their scan input
  during shift.
- The acknowledge toggle still flips at ``w1`` and B follows as in the base.
  ``scc_grid_write`` is unchanged, and ``write_busy`` is no longer read.
- The ``CTRL.LOAD`` term stays. A write to ``CTRL`` is accepted only after the
  B of the last grid write, which follows its ``w1``, so clearing ``LOAD``
  never meets a grid write in flight in either revision.

What a point in flight reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every point reads each of its 64 nodes exactly once. In the ECO revision a
read that port 1 latches before ``w1`` returns the old word, and one latched
at ``w1`` or later returns the new word (the one at ``w1`` through its replay
at ``w2``). In the base revision the read latched at ``w0`` is repeated at
``w1`` and ``w2`` and also returns the new word. In both revisions a point
therefore uses either the old or the new word of a node written while it is
in flight, and never undefined data. Which of the two depends on the phase of
the write against the read schedule, which software does not control, so the
interface leaves the order free.

For verification of the ECO revision, a bank that latches a grid write and a
read of the same word at edge ``E`` must be stalled at ``E + 1``, and a grid
write may cause no other stall. The behavioural model of the macro gives no
undefined data for such a read, so a missing stall does not show in the
points. With the collision term taken out of the patched RTL, every run of the
base testbench still passes (``scc_tb``, all nine runs, on a patched copy).
The check must therefore look at the stall after each collision.

Size of the change
~~~~~~~~~~~~~~~~~~

The term adds two selections of a 9-bit word from two banks per field, two
9-bit equalities with ``write_addr``, the select by the stall register and
the gates that join it to ``write_valid`` and ``stall_next``. It was counted
with ``flow/synth.tcl`` on the base RTL, with the reset stage of *Reset
distribution*, and on the same RTL patched (the ECO's first stage, run
flow-7, prints both flat counts):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Base revision
     - ECO revision
   * - ``scc_stall`` cells (flops)
     - 3 (2)
     - 49 (2)
   * - Flat netlist cells
     - 67,421
     - 67,469

``scc_stall`` grows by 46 cells, 18 of them ``mux2i_1`` and 8 ``xnor2_1``,
and the flat netlist by 48, within the limit of 150 added cells. The
physical ECO is counted on the routed database. The compare on the pins of
all eight banks, which the ECO revision had up to run eco-4, took 44 cells
with 20 ``mux4_2``.

Throughput during a grid load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A full grid load writes the 4096 node words one AXI write at a time. The slave
holds one write and raises B only after the acknowledge, so with a master that
never waits a grid write takes six ``s_axi_aclk`` cycles, or 12 ``clk``
cycles (149.7 ns). AW and W are taken at ``s_axi_aclk`` edge A0, the request
toggle flips at A1, ``w0`` follows one ``clk`` cycle later and ``w1`` falls on
A2. The AXI side sees the acknowledge at A3, raises B at A4 and has it taken
at A5, and the next AW is taken at A6. A full load therefore takes 613.2 us.

With ``CTRL.LOAD`` set the corrector is stalled for the whole load in both
revisions. With ``LOAD`` clear and traffic at full rate, every stalled edge
delays every point by one cycle:

.. list-table::
   :header-rows: 1

   * - Revision
     - Stalled edges
     - Per full load
     - Points during the load
   * - Base
     - 2 per write
     - 8192 cycles (102.2 us)
     - 8.35 M/s, 10 of every 12 cycles
   * - ECO, every write colliding
     - 1 per write
     - 4096 cycles (51.1 us)
     - 9.18 M/s, 11 of every 12 cycles
   * - ECO, windows spread over the grid
     - about 1 per 512 writes
     - about 8 cycles
     - 10.02 M/s

The middle row is the bound, because a write meets the port-1 pins only in
the cycle before ``w1``. With eight lanes each bank reads one word in every
cycle of traffic, so a write collides when that word is its own. If the windows of the points in
flight cover the grid evenly, this happens for about one write in 512 (an
estimate, not a measurement). If every point uses the same window, only the
64 writes to that window's nodes can collide, so the load loses at most 64
cycles.

Delivery
~~~~~~~~

The frozen base design keeps its RTL, testbench and scripts, so ``make``
rebuilds the base database unchanged. The ECO revision is the patch
``eco/rtl.patch``, which is applied to a copy of ``rtl/``, and a script that
changes the routed base database. The patch changes the term in
``rtl/scc_stall.sv``, gives each bank's replay registers out of
``rtl/scc_sram_bank.sv`` as two output ports, and joins them in
``rtl/scc.sv``; the bank's registers and gates are unchanged, and so is its
netlist apart from the new nets' names. The base testbench passed unchanged on
the patched RTL of run eco-4 (``signoff run`` with ``--only design,bench`` on
a patched copy); on the present patch the ECO bench was run, not the base
bench. The base bench's grid write stall sweep no longer stalls on the
patched RTL, because it writes only nodes that no point uses.

Physical ECO
~~~~~~~~~~~~

``make eco`` runs ``flow/eco.tcl`` on the routed base database. The script
synthesises nothing itself: it reads the netlist that ``flow/synth.tcl`` makes
of the patched RTL, finds the nets that the base database already has, and
copies only the gates in front of the changed register inputs. The new gates
are placed at the mean of what they connect to and legalised with every
other cell locked; each new load is joined to the copy of its old net whose
driver is nearest.

- A register that the base lacks (the three ``write_bank`` bits) is made as
  its scan twin, clocked by the leaf of the nearest register, and stitched
  into that register's chain in front of it, so that the new shift path has
  no skew. The chains are traced again from ``scan_in`` and written to the
  ECO's own chain report, which the scan shift simulation compares.
- The copied gates keep the drive that synthesis gave them inside one unit,
  while here they drive wires of up to 1 mm from the macro field's pins to
  the stall register. Slew, capacitance, setup and hold are therefore
  repaired on parasitics estimated from the placement, with every net but
  the new ones and the old ones that gained or lost a load held dont_touch,
  and without a base register to resize: each new load more than 100 um
  from a base register that drives it has a tap buffer of its own beside the
  register (a resized base register moved among the pin cells of the macro
  field, and the ECO's detailed route then stopped on a pin without an
  access point, run flow-7),
  and without a wire length limit, so that the buffers stay within the limit
  of 150 added cells. Base buffers are never removed.
- Only the changed nets are routed again. They take diodes on their global
  routes before their detailed route, with every cell locked, as the base's
  nets do (*Antenna repair*); diodes that this puts on routed nets are taken
  out again, since each would route its net again. The nets still over the
  rule after the route are repaired in rounds as in the base flow, each
  routed at once, with every cell locked.
- The routed ECO is then extracted, one corner a session, and its drivers
  are resized on those parasitics (``flow/eco_repair.tcl``). The antenna
  rounds put hundreds of diodes on the long new loads, and in run eco-1 the
  loop from the stall register through the pin multiplexers and the compare
  back to its own input read -0.298 ns at ss after routing, against +0.15 ns
  estimated at placement. A driver of a pin over 0.9 ns takes the strongest
  size of its cell, setup is repaired by sizing alone, and the nets of the
  resized cells are routed again, followed by the antenna rounds. Drivers
  are strengthened in rounds until no pin is over 0.9 ns, before and after
  the sizing, because a stronger gate loads the one in front of it: in run
  eco-2 the replay inverters became inv_16 in one round, and the mux2i_1
  in front of them reached 1.76 ns.
- Macros, ports, the clock tree and the power grid are frozen: sign-off's
  ``[frozen]`` table compares ports, clock tree, pins, pin order, outline and
  met5, and the target script compares the macros' places and the met1 and
  met4 grid with the base database.

Antenna repair
~~~~~~~~~~~~~~

After detailed routing, each round puts diodes on the nets that break the
rule and routes them again (three rounds), both in the routing flow and after
the timing ECO. A net can keep breaking the rule through every round when
the router joins its diodes to the gate only through an upper layer, so that
the long lower-layer wire still reaches the gate alone: in run signoff-3,
``net27913`` ran 326 um on met1 into ``u_reduce.tag[15]/SCD`` with six diodes
on a met2 jumper beside the pin. Such a gate gets a buf_4 beside it, the long
wire then ends at the buffer's input, and two more rounds of diodes follow.
On signoff-3's database this left no net over the ratio.

A net can still break the rule after the fallback, at the fallback's own
gate or at a gate that is itself a buffer, when its long wire runs on the
lower layer all the way to the gate and the diodes beside the gate are
joined to it through an upper layer: in run signoff-4, ``net29505`` ran
719 um on met1 along the channel between two macro rows into the buffer
``mouth_189411`` (ratio 2,043.25 against 400). The final stage, and the
ECO's last repair, therefore check the antennas of the whole block once
more, and a net still over the ratio gets diodes under its long straight
segments, one every 150 um, so that the router joins each diode to the wire
above it, and the net is routed again (``flow/antenna_wire.tcl``).

Size
----

``LANES`` moves the size most. The plan is below, in cells of
sky130_fd_sc_hd, against about 38,000 expected for the block.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
   * - ``scc_front_end``
     - 3,000
   * - ``scc_addr_weight``
     - 4,000
   * - ``scc_read_seq``
     - 600
   * - ``scc_sram_bank`` (x8)
     - 300 each
   * - ``scc_weight3d``
     - 5,500
   * - ``scc_crossbar``
     - 2,200
   * - ``scc_lane`` (x8)
     - 1,900 each
   * - ``scc_coord_queue``
     - 500
   * - ``scc_reduce``
     - 1,200
   * - ``scc_rotate``
     - 3,500
   * - ``scc_out_buffer``
     - 400
   * - ``scc_stall``
     - 100
   * - ``scc_monitor_pipe``
     - 200
   * - ``scc_axi_regs``
     - 1,500
   * - ``scc_grid_write``
     - 400
   * - Total at eight lanes
     - about 40,700

The trial synthesis gives about 64,000 cells at eight lanes, because the
multipliers of the front end, the weights and the rotation are larger than
planned. The counts by unit and the choice of ``LANES`` are recorded in the
run records (*Trial synthesis and the lane count*). Eight lanes stay, because
four lanes would halve the throughput below 10.02 M points/s and raise the
latency to 32 cycles, and both are targets of the block.

Interface budgets
-----------------

Every budget counts from the mean clock arrival at the registers, in both
directions, with a sky130_fd_sc_hd__buf_4 driver and a 10 fF load at every
port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output delay
   * - Cluster input (``clu_*``)
     - west
     - ``clk``
     - 5.0 ns
   * - Point output (``pt_*``)
     - east
     - ``clk``
     - 5.6 ns
   * - Monitor bus (``mon_in``, ``mon_out``)
     - north in, south out
     - ``clk``
     - 6.2 ns
   * - AXI4-Lite (``s_axi_*``)
     - south
     - ``s_axi_aclk``
     - 10.0 ns
   * - ``rst_n``, scan ports
     - south
     - own clock
     - 50% of the period

Setup is timed at ss_100C_1v60 with 5% on-chip variation on cells and nets
and 0.37 ns of uncertainty. Hold is timed there and at ff_n40C_1v95 with
0.05 ns. The SRAM has only a typical view, so its arcs carry 10% instead. The
modes are ``func`` (``scan_en`` held low) and ``shift`` (``scan_en`` held
high, both clocks at 50 ns).

Parasitics
----------

Sign-off extracts the slow corner with the kit's maximum RC rules and the
fast corner with its minimum ones. Every repair before the routed block
works on estimates, so the flow gives each corner its own layer figures,
fitted by ``scripts/rc_fit.py`` to the extraction of this block. The fit
takes the routed length of each signal net on every layer (from the DEF) and
its extracted wire capacitance and resistance (from the SPEF of each corner),
and solves for the per-layer figures by least squares. On the routed block of
run signoff-2 (22,841 signal nets over 20 um, 3.69 m of wire):

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of length
     - R slow (ohm/um)
     - C slow (fF/um)
     - R fast (ohm/um)
     - C fast (fF/um)
     - R of the platform (ohm/um)
   * - met1
     - 29%
     - 1.668
     - 0.182
     - 0.939
     - 0.153
     - 0.893
   * - met2
     - 42%
     - 1.651
     - 0.169
     - 0.922
     - 0.136
     - 0.893
   * - met3
     - 13%
     - 0.203
     - 0.201
     - 0.099
     - 0.168
     - 0.157
   * - met4
     - 16%
     - 0.179
     - 0.202
     - 0.076
     - 0.173
     - 0.157

The fit leaves a median error of 7% in capacitance and 3% in resistance per
net at the slow corner (6% and 4% at the fast one). A via adds 6.6 ohm. At the
slow corner met1 and met2 have 1.9 times the resistance of the platform's
single set of figures, which is why the drivers that placement and global
routing sized still missed the 1 ns slew limit on 572 pins after extraction
in run signoff-2. Placement estimates use one figure for every signal wire,
the layer figures weighted by the routed length on each (1.235 ohm/um and
0.182 fF/um slow, 0.686 ohm/um and 0.151 fF/um fast).

Of the 38 nets at or over 1 ns in that run (``scripts/slew_nets.tcl`` on its
report), 31 were buffer outputs: 11 channel-mouth buffers (buf_4) with four
loads across about 1 mm, and 20 buffers from repair, mostly with a single load
across 0.45 mm to 1.6 mm and 8 to 47 antenna diodes. The other 7 were weak
register, multiplexer and xnor outputs over 0.24 mm to 0.69 mm. With the slow
figures, a wire of 800 um driven by a buf_4 reaches about 0.5 ns of slew at
its far end, so every repair of slew also splits nets longer than 800 um.

The timing ECO on the routed block repairs slew twice, on placement estimates
and then on the extracted parasitics. The second repair only resizes, and in
run flow-2 it left a channel-mouth buf_4 over 0.163 pF of wire with two SRAM
data pins at 1.078 ns. After both repairs, the driver of any pin still over
0.9 ns (90% of the limit, on the extracted parasitics) takes the strongest
size of its cell, and its nets are routed again with the other changes.

Floorplan
---------

The block is one flat level. Utilization is the cell and macro area over the
core area, as OpenROAD's ``initialize_floorplan`` computes it from the netlist
at the floorplan stage. The trial netlist has 525,000 um2 of cells and eight
macros of 284,538 um2 (683.1 um by 416.5 um), so 46% gives a core of about
6.08 mm2. At 1.5:1, taller than wide, the core is about 2015 um wide and
3019 um tall.

The RTL is frozen, and with it the outline. The outline was taken by the same
rule from the netlist of the trial RTL, 542,388 um2 of cells and 2,276,308 um2
of macros at the floorplan stage (46.03%), with the core's corners on the rows
and sites. The last RTL change before the freeze (constant product bits no
longer held in registers) left 540,339 um2 of cells, 46.00% of this core
(``build/scc/reports/floorplan.txt`` of each run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2041.155 um wide, 3051.730 um tall, 6.229 mm2
   * - Core
     - 2020.780 um wide, 3030.080 um tall, from (10.12, 10.88), 6.123 mm2
   * - Height over width
     - 1.4995 (core), 1.4951 (die)
   * - Utilization at the floorplan stage
     - 46.00% (frozen RTL)

The flow sets this outline directly, so a later netlist does not move it. A
change of the RTL after the freeze needs a reason from a report, a review or
a failing test.

.. code-block:: text

    north    mon_in
    +---------------------------------------------------+
    | north channel 60 um                               |
    | [bank 3 MX ]  central channel  [bank 7 R180]      |
    | read ch. A     569 um          read ch. A         |
    | [bank 2 R0 ]   read capture,   [bank 6 MY  ]      |
    | write ch.      crossbar,       write ch.          |
    | [bank 1 MX ]   lanes, stall,   [bank 5 R180]      |
    | read ch. B     monitor 1       read ch. B         |
    | [bank 0 R0 ]                   [bank 4 MY  ]      |
    |                                                   |
    |  front end  address/weight  reduce  rotate        |  east: pt_*
    |  west: clu_*       out buffer                     |
    |          AXI regs  grid write  monitor 2          |
    +---------------------------------------------------+
    south    s_axi_*, mon_out, clocks, resets, scan

The macro field fills the north part in two columns of four, banks 0 to 3 in
the west column and 4 to 7 in the east, bank 0 and 4 at the bottom. In R0 the
port-1 pins lie on the top edge and the east side (except ``addr1[8:7]``, on
the bottom edge) and the port-0 pins on the bottom edge and the west side. The
west column is R0 or MX and the east column MY or R180, so port 1's side pins
face the central channel. Rows 1 and 2 face one read channel with their
port-1 edges, rows 3 and 4 the other, and rows 2 and 3 share a write channel.

The channels are sized from track counts, taking half of the met1 to met4
tracks as usable:

- Central channel: the monitor bus (97), the read data (256), eight port-1
  addresses with chip selects (80) and the write bus (53) run north and south
  here, 486 nets at 1.63 usable tracks per um, so at least 298 um. The core
  width leaves 569 um, which also holds the read capture and crossbar cells.
- Read channels: 64 read data pins and their registers, about 72 nets, so
  33 um of tracks. Global routing overflowed at the mouths of narrower
  channels, so 60 um is kept.
- Write channels: 64 ``din0`` pins, ``addr0[1:0]``, ``wmask0`` and
  ``addr1[8:7]`` with their drivers, 60 um.
- Outer channels: ``addr0[8:2]``, the chip selects and clocks on the outer
  side with their drivers, about 40 nets, 40 um so that the rows there keep
  their taps.

The read edges of the macros are set 0.8 um above a multiple of the 6.9 um
global routing cell, where the router reaches the ``dout1`` pins. Each
address and mask pin driver and each read data register is placed at its pin
before global placement, and the channels between the macros carry soft
placement blockages so that the placer leaves them to the pin cells and the
wires. The tie cell of each macro's ``web0`` is placed at that pin. The stall
register is fixed in the central channel halfway up the macro field (at
1015.7 um, 2048.2 um), within about 1 mm of every bank's port-1 pins, because
it selects their replay multiplexers and, in the ECO revision, takes the
compare of their addresses.

The logic band in the south, about 1100 um tall, holds the units in data
flow order from the west input to the east output, with the AXI register
file at the south edge. Signals route on met1 to met4. met5 carries only the
power straps.

Power grid
----------

The supply nets are VPWR and VGND. Cells take met1 rails, joined to met4
straps of 1.6 um at a pitch of 55.2 um where there are rows. met5 straps of
1.6 um at a pitch of 27.2 um cross the whole block, are its supply pins and
join each macro's met4 rings of ``vccd1`` and ``vssd1``. The static drop
must stay within 3% per rail, with each SRAM counted at 8 mW. This share
belongs to the block alone, since the chip's own grid drop adds to it.
