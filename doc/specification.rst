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
limit in the macro's Liberty. The wrapper ends each of these nets in a
sky130_fd_sc_hd__inv_16 placed at the pin, driven by the inverted address.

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
forced on while that domain's reset is low. The gates of registers without a
reset are not forced: the constant registers would otherwise take the write
data bus during an AXI reset, and the pipeline's data registers need no reset
because their valid bits have one.

Full scan uses eight chains. Chains 0 to 6 hold ``clk`` flops and chain 7
holds ``s_axi_aclk`` flops, so no chain mixes clocks. The chains are stitched
by placement in the flow, and the RTL ties ``scan_out`` low.

The monitor stages have no reset and no gate. The constant registers have no
reset, so an AXI reset never changes a point in flight.

Clock trees
~~~~~~~~~~~

Both clock ports lie on the south edge below the central channel, and the
sinks of ``clk`` cover the whole die: the logic band, the central channel,
the read data registers along the macro edges and the 16 SRAM clock pins.
Each tree is built from its port with a buffered trunk to the middle of its
sinks. The gated branches sit one clock gate and two or three buffer levels
below the free ones, so after the tree is built every subtree that is early
as a whole at the slow corner gets delay buffers at its input, from the root
down. Both clocks and the SRAM clock pins are balanced to one target, the
90th percentile of all sink arrivals, because the two clocks are phase
aligned and exchange data, and because the SRAM address is launched by and
its read data captured by registers of the same tree.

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
wires.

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
