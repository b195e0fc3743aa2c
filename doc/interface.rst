Interface of the space-charge corrector
=======================================

The corrector ``scc`` takes clusters in sector-local pad row, pad and time,
adds the space-charge correction interpolated from a 16x16x16 grid and sends
global points. Software loads constants and the grid over AXI4-Lite. This note
gives everything that is seen at the ports and registers, the word formats and
the arithmetic of every stage, so that a model and a testbench can be written
from it. The construction of the block is described in the specification
(*Space-charge corrector specification*).

Parameter ``LANES`` is 8 in this design (4 is the only other legal value). One
point takes ``N = 64 / LANES`` cycles, which is 8.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - south
     - own
     - core clock, 80.16 MHz (12.475 ns)
   * - ``rst_n``
     - in
     - south
     - ``clk``
     - core reset, synchronous, active low
   * - ``s_axi_aclk``
     - in
     - south
     - own
     - register clock, 40.08 MHz, rising edge on every other ``clk`` rising edge
   * - ``s_axi_aresetn``
     - in
     - south
     - ``s_axi_aclk``
     - register reset, synchronous, active low
   * - ``clu_valid``, ``clu_data[63:0]``
     - in
     - west
     - ``clk``
     - cluster input, valid/ready
   * - ``clu_ready``
     - out
     - west
     - ``clk``
     - cluster input ready, driven by a register
   * - ``pt_valid``, ``pt_data[95:0]``
     - out
     - east
     - ``clk``
     - point output, valid/ready, driven by registers
   * - ``pt_ready``
     - in
     - east
     - ``clk``
     - point output ready
   * - ``mon_in[96:0]``
     - in
     - north
     - ``clk``
     - monitor bus from the readout controller
   * - ``mon_out[96:0]``
     - out
     - south
     - ``clk``
     - monitor bus, ``mon_in`` delayed by exactly two ``clk`` cycles
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     - south
     - ``s_axi_aclk``
     - AXI4-Lite slave, 16-bit address, 32-bit data, byte strobes, no PROT
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - south
     - both
     - scan shift enable and chain inputs
   * - ``scan_out[7:0]``
     - out
     - south
     - both
     - chain outputs (low in the RTL, driven once the chains are stitched)

Every output is driven by a register inside the block, and no path runs from an
input port to an output port. The budgets of each interface are given in the
specification's clocking section.

Cluster input
-------------

A transfer takes place at a rising edge of ``clk`` where ``clu_valid`` and
``clu_ready`` are both high. ``clu_data`` holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 7:0
     - ``row``, pad row
     - unsigned, 0 to 151 (152 to 255 are flagged)
   * - 23:8
     - ``pad``, pad position across the row, from the sector centre line
     - signed Q8.8 (LSB 1/256 pad)
   * - 43:24
     - ``time``, drift time
     - unsigned Q12.8 (LSB 1/256 time bin)
   * - 63:44
     - ``tag``, cluster tag
     - 20 bits, returned unchanged with the point

``clu_ready`` is high only while all of these hold: ``rst_n`` is high,
``CTRL.ENABLE`` is set, the stall register will be clear in the next cycle,
and at least ``N`` unstalled cycles have passed since the last transfer, where
a transfer at or before the last edge that sampled ``rst_n`` low does not
count. The block therefore accepts at most one cluster every ``N`` cycles.
``clu_ready`` may fall while ``clu_valid`` is low, and it never depends
combinationally on ``clu_valid``. ``clu_valid`` may fall without a transfer.

Point output
------------

A point leaves at a rising edge of ``clk`` where ``pt_valid`` and ``pt_ready``
are both high. Points leave in the order in which their clusters were accepted.
``pt_data`` holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 23:0
     - ``x``, global x
     - signed, LSB 1/128 mm
   * - 47:24
     - ``y``, global y
     - signed, LSB 1/128 mm
   * - 71:48
     - ``z``, global z
     - signed, LSB 1/128 mm
   * - 91:72
     - ``tag``
     - the cluster's tag
   * - 95:92
     - ``flags``
     - bit 92 ``u`` clamped on axis x, bit 93 on axis y, bit 94 on axis z,
       bit 95 ``row`` above 151

Once ``pt_valid`` is high, it stays high and ``pt_data`` stays unchanged until
the transfer. Without backpressure the point of a cluster accepted at edge 0
raises ``pt_valid`` at edge 24 (``16 + N``). ``pt_ready`` low for long enough
fills the two-entry output buffer and then stalls the whole corrector, so no
point is lost or repeated.

Monitor bus
-----------

``mon_out`` at a rising edge equals ``mon_in`` as it was two rising edges
earlier, in every state of the block, including either reset, a stall and scan
disabled. The two stages have no reset, so after power-up ``mon_out`` is
unknown for two cycles.

Register map
------------

The AXI4-Lite slave has a 16-bit byte address. Registers are 32 bits wide and
word aligned. The low two address bits are ignored. Unused bits read as zero
and ignore writes. Each byte lane with its ``wstrb`` bit set is written.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 10 58

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x5CC0_0108
     - [31:16] 0x5CC0, [15:8] revision 0x01, [7:0] ``LANES``
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: clusters are accepted. [1] ``LOAD``: grid load, the
       corrector is stalled while set. ``clu_ready`` and the stall register
       follow a new ``ENABLE`` and ``LOAD`` from the second ``clk`` edge after
       the edge that raises the write's B
   * - 0x0008
     - ``STATUS``
     - RO
     - see text
     - [0] ``BUSY``: a point is in flight or waiting at the output.
       [1] ``WRITE_PENDING``: a grid write has not completed.
       [2] ``CORE_RESET``: the core domain is in reset.
       ``BUSY`` reads 1 from the second ``clk`` edge after a transfer and 0
       from the second edge after the last point leaves. ``WRITE_PENDING``
       reads 1 at the second and third ``s_axi_aclk`` edges after AW and W are
       both held, and 0 from the edge that raises B
   * - 0x0010
     - ``T0``
     - RW
     - none
     - [19:0] time offset, unsigned Q12.8
   * - 0x0014
     - ``VDRIFT``
     - RW
     - none
     - [15:0] drift velocity, signed, LSB 2^-12 of (1/128 mm per 1/256 time bin)
   * - 0x0018
     - ``Z0``
     - RW
     - none
     - [23:0] z of zero drift time, signed, LSB 1/128 mm
   * - 0x0020
     - ``GX_SCALE``
     - RW
     - none
     - [17:0] grid scale of axis x, signed, see `Arithmetic`_
   * - 0x0024
     - ``GX_OFFSET``
     - RW
     - none
     - [19:0] grid offset of axis x, signed, LSB 2^-12 grid cell
   * - 0x0028
     - ``GY_SCALE``
     - RW
     - none
     - [17:0] as ``GX_SCALE``, axis y
   * - 0x002C
     - ``GY_OFFSET``
     - RW
     - none
     - [19:0] as ``GX_OFFSET``, axis y
   * - 0x0030
     - ``GZ_SCALE``
     - RW
     - none
     - [17:0] as ``GX_SCALE``, axis z
   * - 0x0034
     - ``GZ_OFFSET``
     - RW
     - none
     - [19:0] as ``GX_OFFSET``, axis z
   * - 0x0038
     - ``COS``
     - RW
     - none
     - [17:0] cosine of the sector angle, signed Q1.16
   * - 0x003C
     - ``SIN``
     - RW
     - none
     - [17:0] sine of the sector angle, signed Q1.16
   * - 0x4000 to 0x7FFC
     - ``GRID``
     - WO
     - none
     - grid node words, see `Grid`_

The constant registers (``T0`` to ``SIN``) have no reset and read back what was
last written. A read of the grid window returns zero with SLVERR, because the
grid is written through the write-only port of the macros. An access to any
other address returns DECERR with zero data, and a write there changes
nothing.

Grid
----

Node (ix, iy, iz), with each index from 0 to 15, sits at byte offset
``0x4000 + 4 * (256*iz + 16*iy + ix)``. Its word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 10:0
     - ``dx``
     - signed, LSB 1/8 mm
   * - 21:11
     - ``dy``
     - signed, LSB 1/8 mm
   * - 31:22
     - ``dz``
     - signed, LSB 1/8 mm

Inside the block the node is stored in bank ``{iz[0], iy[0], ix[0]}`` at
address ``{iz[3:1], iy[3:1], ix[3:1]}``. ``wstrb`` becomes the macro's byte
write mask. The grid has no reset and no initial value. The OKAY response of a
grid write is sent only after the word has been written into the macro.

AXI4-Lite behaviour
-------------------

- The slave holds one write and one read at a time. AW and W are accepted
  independently, in either order or together, and the write takes place once
  both are held. B is raised after the write and held until ``bready``. The
  next AW or W is accepted only after that B transfer.
- AR is accepted when no R is waiting. R is raised in the cycle after the AR
  transfer and held until ``rready``.
- A read and a write run independently. A read whose AR is taken at or
  before the edge that raises a register write's B returns the value before
  the write, and a later one the new value.
- Responses are OKAY (0), SLVERR (2) for a grid read and for a grid write that
  overlaps a core reset, and DECERR (3) for an unmapped address.

Arithmetic
----------

Every stage truncates towards minus infinity (arithmetic shift right) and wraps
to the stated width, so the model is bit exact. Widths are in bits, ``s``
meaning signed.

Sector coordinates, from the cluster:

- Region of ``row``: 0 for rows 0 to 62, 1 for rows 63 to 126, 2 for rows 127
  and above.
- Radius ``x`` (19 bits unsigned, LSB 1/128 mm): region 0 ``108608 + 960*row``,
  region 1 ``172288 + 1280*(row-63)``, region 2 ``254208 + 1920*(row-127)``.
  These are 848.5 mm, 1346 mm and 1986 mm with pitches of 7.5 mm, 10 mm and
  15 mm.
- Across the row, ``y`` (19s, LSB 1/128 mm): ``2*pad`` in region 0 (4 mm pads)
  and ``3*pad`` in regions 1 and 2 (6 mm pads).
- Drift time ``t = time - T0`` (21s, LSB 1/256 time bin).
- ``z = Z0 + ((t * VDRIFT) >>> 12)``, kept to 24 bits.

Grid coordinates, in cells with LSB 2^-12 (24s each):

- ``ux = ((x * GX_SCALE) >>> 16) + GX_OFFSET``, with ``x`` taken as positive
- ``uy = ((y * GY_SCALE) >>> 16) + GY_OFFSET``
- ``uz = ((t * GZ_SCALE) >>> 16) + GZ_OFFSET``

Cell and fraction, for each axis:

- ``u`` is clamped to [4096, 57343], which is [1, 14) cells. The axis flag is
  set when clamping changed ``u``.
- The window starts at ``i0 = u[15:12] - 1`` (0 to 12) and covers nodes ``i0``
  to ``i0 + 3``. The fraction is ``T = u[11:0]`` (Q0.12).

Cubic B-spline weights of one axis, Q0.16 (value times 65536):

- ``P1 = T << 4``, ``P2 = (T*T) >> 8``, ``P3 = (T*T*T) >> 20``
- ``N0 = 65536 - 3*P1 + 3*P2 - P3``
- ``N1 = 262144 - 6*P2 + 3*P3``
- ``N2 = 65536 + 3*P1 + 3*P2 - 3*P3``
- ``w0 = (N0 * 43690) >> 18``, or 0 when ``N0`` is negative
- ``w1 = (N1 * 43690) >> 18``, ``w2 = (N2 * 43690) >> 18``
- ``w3 = 65536 - w0 - w1 - w2``

The truncation of ``P2`` and ``P3`` can make ``N0`` slightly negative for
``T`` close to 4096, where the exact weight is close to zero, so ``w0`` is
clamped there. The factor 43690/2^18 lies just below 1/6, so ``w3`` is never
negative and the four weights of an axis sum to exactly 65536. All weights
are unsigned. Weight ``wk`` belongs to node ``i0 + k``.

Three-dimensional weight of the node at offsets (a, b, c) from the window start
(16 bits unsigned, Q0.16):

- ``wxy = (wx[a] * wy[b]) >> 16``
- ``w = (wxy * wz[c]) >> 16``

Correction, per component ``d`` in (dx, dy, dz):

- ``S = sum over the 64 nodes of d * w`` (exact, 28s)
- ``corr = S >>> 12`` (LSB 1/128 mm)
- corrected coordinate = sector coordinate + ``corr``, kept to 24 bits, with
  ``x`` zero-extended and ``y`` sign-extended to 24 bits first

Rotation, with ``xc``, ``yc``, ``zc`` the corrected coordinates:

- ``X = (xc*COS - yc*SIN) >>> 16``, kept to 24 bits
- ``Y = (xc*SIN + yc*COS) >>> 16``, kept to 24 bits
- ``Z = zc``

Ordering and resets
-------------------

Where two requests meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Grid write to a node while a point that uses it is in flight
     - The point uses the old or the new word of that node (the order is
       free). Nodes not written are read unchanged. Software that needs a
       defined result clears ``CTRL.ENABLE`` and waits for ``STATUS.BUSY`` to
       clear before it writes the grid.
   * - Grid write while ``CTRL.LOAD`` is clear
     - The corrector stalls for two cycles, then goes on. No point is
       lost, repeated or changed except as in the row above.
   * - ``CTRL.LOAD`` set during traffic
     - The corrector stalls, with its points in flight held, until ``LOAD``
       clears and the last grid write has completed. A held point uses the
       old or the new word of each node written meanwhile, as in the first
       row, and ``STATUS.BUSY`` stays 1.
   * - Constant write during traffic
     - Each constant is read by exactly one pipeline stage (``T0`` and the
       scales and offsets at edge 1 to 3, ``VDRIFT`` and ``Z0`` at edge 2 to
       3, ``COS`` and ``SIN`` at the rotation). A point in flight uses the new
       value if it reaches that stage after the write, else the old one.
   * - AXI read and write of one register in one cycle
     - A read whose AR is taken at or before the edge that raises a register
       write's B returns the value before the write, and a later one the new
       value.
   * - ``rst_n`` low
     - From the first edge at which it is sampled low: the points in flight and
       in the output buffer are dropped, ``clu_ready`` and ``pt_valid`` are
       low, and the stall register is clear. A grid AW can still be taken up
       to the second ``clk`` edge after that edge and answers SLVERR. From the
       third, grid writes are not accepted (``awready`` stays low for the grid
       window). A grid write whose B has not been sent answers SLVERR, and its
       node holds the old or the new word. Register reads go on, and so do
       register writes unless a grid AW is waiting. That AW is taken once
       ``STATUS.CORE_RESET`` reads 0, and writes behind it wait.
       ``STATUS.CORE_RESET`` reads 1.
       A cluster taken at the first low edge, where ``clu_ready`` may still be
       high, is dropped with the points in flight. A read of ``STATUS.BUSY``
       taken from the third ``clk`` edge after the first low sample up to the
       second edge after the first high sample returns 0.
   * - ``s_axi_aresetn`` low
     - No AXI ready or valid is raised, a pending B or R is dropped, ``CTRL``
       clears (so ``clu_ready`` falls and the points in flight complete with
       the constants they have), and the constant registers keep their values.
       A grid write whose request had reached the core may still be written
       once, without a B response. No write is created or repeated.
   * - First cycle after ``rst_n`` rises
     - ``clu_ready`` can rise at the first edge that samples ``rst_n`` high
       (with ``CTRL.ENABLE`` set), so the first cluster can be taken at the
       edge after it. Grid writes are accepted again once
       ``STATUS.CORE_RESET`` reads 0, two ``clk`` cycles later.
   * - First cycle after ``s_axi_aresetn`` rises
     - ``awready``, ``wready`` and ``arready`` can rise at the first
       ``s_axi_aclk`` edge that samples ``s_axi_aresetn`` high, so the first
       transfer can take place at the edge after it.

ECO revision
------------

The block is delivered in two revisions. The ECO revision differs from the
base revision only in when a grid write stalls the corrector (specification,
*ECO revision*). Ports, word formats, arithmetic and AXI behaviour are the
same, and every row of *Ordering and resets* holds for both revisions except
the grid-write rows, which read:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - Base revision
     - ECO revision
   * - Grid write to a node while a point that uses it is in flight
     - The point uses the old or the new word of that node (the order is
       free). Nodes not written are read unchanged.
     - The same. A write that meets the point's read of that node at the
       macro gives the new word, so the point never sees undefined data.
   * - Grid write while ``CTRL.LOAD`` is clear
     - The corrector stalls for two cycles at every grid write, then goes
       on. No point is lost, repeated or changed except as in the row above.
     - The corrector stalls for one cycle when the macro takes the write
       together with a read of the same node, and does not stall otherwise.
       No point is lost, repeated or changed except as in the row above.
   * - ``CTRL.LOAD`` set during traffic
     - The corrector stalls, with its points in flight held, until ``LOAD``
       clears and the last grid write has completed. A held point uses the
       old or the new word of each node written meanwhile, as in the first
       row, and ``STATUS.BUSY`` stays 1.
     - The same.

Software that needs a defined result clears ``CTRL.ENABLE`` and waits for
``STATUS.BUSY`` to clear before it writes the grid, in both revisions.

The register map is the same in both revisions:

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Offset
     - Name
     - Base revision
     - ECO revision
   * - 0x0000
     - ``ID``
     - 0x5CC0_0108 (revision 0x01)
     - 0x5CC0_0108 (revision 0x01)
   * - 0x0004 to 0x7FFC
     - all others
     - as in *Register map*
     - as in *Register map*

The revision field is not changed, because software has nothing to do
differently. The results, their order and every register read the same in
both revisions, and only the number of stalled cycles during grid writes
differs, which software neither sees nor controls. A new revision value would
also change the read multiplexer of ``scc_axi_regs`` in the AXI register file
at the south edge, logic beyond the compare beside the macros to which the
ECO is confined, and the base testbench checks ``ID`` in every run. Which
revision a chip carries is known from its build.
