Integration of the space-charge corrector
=========================================

The corrector ``scc`` goes into the sector chip as one hard block of
2041.155 um by 3051.730 um, with 493 signal pins on its edges, one supply
pair on met5 and two clocks from one source, ``clk`` at 80.16 MHz and
``s_axi_aclk`` at half that rate. The eight SRAM macros fill the north of
the block and the logic band the south (the specification, *Floorplan*).
Port behaviour is given in *Interface of the space-charge corrector*.

The figures of both revisions come from run signoff-12 on commit 221317b
and were read from that run's routed databases and sign-off reports. Both
revisions pass sign-off in that run. The base passes its release run
(SIGNOFF PASS, 30 checks) and its recorded run (SIGNOFF PASS, 29 checks),
which was run again alone after a check of its first attempt was stopped
for lack of memory on the machine. The ECO revision, built on that base,
passes its recorded run (SIGNOFF PASS, 30 checks) and its release run
(SIGNOFF PASS, 31 checks). ``make views`` and ``make eco_views`` wrote the
hand-off views of both revisions from those databases (see *Hand-off
views* and *Revisions*). Run signoff-13, one ``make signoff`` of commit
8c0acaf from an empty build, wrote final databases of both revisions with
the same MD5 sums, and its four sign-off runs pass with the same figures, so
the figures below are also that run's.

Pins
----

Every signal pin sits on the die edge, on met2 at the north and south edges
(0.14 um wide, 0.485 um deep) and on met3 at the west and east edges (0.3 um
wide, 0.8 um deep). In each row of the table the ports follow in the order
given, bus bits rise with the coordinate, and the pitch is even, 0.92 um on
met2 and 1.36 um on met3. The centres are those of the routed DEF of the
base in run signoff-12, and the DEF of the ECO revision in that run places
every pin at the same centre. The frozen check of the ECO revision's
sign-off in that run compares its ports, pins and their order with the
base, and passes (8 of 8 items).

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Ports in order along the edge
     - Centres (um)
   * - West, met3
     - ``clu_data[0]`` to ``[63]``, ``clu_ready``, ``clu_valid``
     - y 752.42 to 840.82
   * - East, met3
     - ``pt_data[0]`` to ``[95]``, ``pt_ready``, ``pt_valid``
     - y 687.14 to 819.06
   * - North, met2
     - ``mon_in[0]`` to ``[96]``
     - x 906.43 to 994.75
   * - South, met2
     - The ``s_axi_`` ports in name order, ``araddr`` (from 671.83),
       ``arready``, ``arvalid``, ``awaddr`` (from 688.39), ``awready``,
       ``awvalid``, ``bready``, ``bresp``, ``bvalid``, ``rdata`` (from
       708.63), ``rready``, ``rresp``, ``rvalid``, ``wdata`` (from 741.75),
       ``wready``, ``wstrb``, ``wvalid``
     - x 671.83 to 775.79
   * - South, met2
     - ``mon_out[0]`` to ``[96]``
     - x 1020.51 to 1108.83
   * - South, met2
     - ``clk``, ``rst_n``, ``s_axi_aclk``, ``s_axi_aresetn``, ``scan_en``,
       ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - x 1131.83 to 1150.23

The monitor bus enters above the central channel between the macro columns
(x 733.24 um to 1307.78 um) and leaves below it.

Interface budgets
-----------------

The budgets are the specification's (*Interface budgets*). Each counts from
the mean clock arrival at the block's registers. An input settles at its pin
at most the budget after that edge, and the outside takes the budget from an
output pin to its capturing register. The minimum delay is 0 ns. The slacks
are the block's margins beyond the budgets, with a buf_4 driver and 10 fF on
each port.

They were measured with OpenSTA on the routed databases of run signoff-12,
one corner at a time, with the parasitics the flow extracted for that corner
and the SDC of the mode. The parasitics must be read ahead of the SDC,
because the SDC takes the register nearest the mean arrival as the
reference of every port delay. With the order reversed it chooses that
register without parasitics, and the port slacks at ss move by up to
0.21 ns. The worst output slacks that sign-off reports at ss and ff, and
its ``s_axi_araddr`` path at ss, differ from these by less than 2 ps in both
revisions.

.. list-table::
   :header-rows: 1

   * - Ports, clock
     - Budget (ns)
     - Setup slack at ss, in and out, base (ns)
     - Same, ECO (ns)
     - Hold slack at ff, in and out, base (ns)
     - Same, ECO (ns)
   * - ``clu_*`` (west), ``clk``
     - 5.0
     - +3.292, +5.085
     - +2.951, +5.080
     - +0.101, +0.501
     - +0.100, +0.502
   * - ``pt_*`` (east), ``clk``
     - 5.6
     - +1.619, +3.532
     - +0.852, +3.533
     - +0.307, +0.444
     - +0.307, +0.461
   * - ``mon_in`` (north), ``mon_out`` (south), ``clk``
     - 6.2
     - +1.149, +3.736
     - +1.144, +3.662
     - +0.618, +0.292
     - +0.618, +0.292
   * - ``s_axi_*``, ``s_axi_aclk``
     - 10.0
     - +5.139, +12.822
     - +5.135, +12.822
     - +0.125, +0.214
     - +0.125, +0.214
   * - ``rst_n``, ``clk``
     - 6.2375
     - +0.827
     - +0.655
     - +0.354
     - +0.358
   * - ``s_axi_aresetn``, ``s_axi_aclk``
     - 12.475
     - +8.911
     - +8.911
     - +0.155
     - +0.154
   * - ``scan_in``, ``scan_out``, mode shift, both clocks at 50 ns
     - 25.0
     - +21.910, +22.793
     - +21.911, +22.791
     - +0.156, +0.322
     - +0.155, +0.321

In mode func the scan ports get half the period of their chain's clock.
``scan_en`` is held by case analysis in both modes, so no path from it is
timed. The hold margins of the cluster and AXI inputs at ff are small, and a
chip clock that reaches the sending registers early uses them up first. In
the ECO revision the worst setup paths of ``pt_ready`` and ``rst_n`` end at
the ``clu_ready`` register, whose input the ECO changed, and so have less
margin than in the base.

Clocks
------

``s_axi_aclk`` must rise on every other rising edge of ``clk``, from the same
source and in phase at the ports, because the paths between the two domains
are timed as synchronous and have no synchronizer. The budgets count from
the mean arrival inside the block, so the chip's tree must reach the clock
ports earlier than the registers on the far side of each interface by about
the insertion delay. The arcs of the Liberty models start at the clock
ports and contain it.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean at the registers, base and ECO (ns)
     - Earliest to latest sink, spread, base (ns)
     - Spread of the port registers, base (ns)
   * - ``clk``, ss_100C_1v60
     - 5.011, 5.013
     - 4.617 to 5.569, 0.951
     - ``clu_*`` 0.366, ``pt_*`` 0.435, ``mon_*`` 0.219
   * - ``clk``, ff_n40C_1v95
     - 1.827, 1.828
     - 1.688 to 2.027, 0.338
     - ``clu_*`` 0.136, ``pt_*`` 0.168, ``mon_*`` 0.076
   * - ``s_axi_aclk``, ss_100C_1v60
     - 4.733, 4.735
     - 4.608 to 4.823, 0.216
     - ``s_axi_*`` 0.183
   * - ``s_axi_aclk``, ff_n40C_1v95
     - 1.683, 1.684
     - 1.638 to 1.713, 0.075
     - ``s_axi_*`` 0.061

The means come from the sign-off of run signoff-12, which extracts its own
parasitics. The other columns come from OpenSTA on the base database of that
run with the flow's parasitics (5,916 ``clk`` sinks, 304 ``s_axi_aclk``
sinks), and ``make targets`` in the same run reads the same figures. With
the flow's parasitics the means read up to 9 ps lower.

At ss the ``clk`` tree misses two targets of the specification (*Clock
trees*), since its latest sink arrives at 5.569 ns against 5.5 ns of
insertion delay and its spread is 0.951 ns against 0.7 ns. At ff its spread
of 0.338 ns misses the target of 0.3 ns. It also misses the project's own
limit of 0.37 ns between the ``pt_*`` registers at ss (0.435 ns). These
misses are open. The clock slew at tt is within the limit of 150 ps in the
sign-off of run signoff-12, with 121.58 ps at worst and none of the 6,204
register clock pins over.

Resets
------

Both resets are synchronous and active low, with no synchronizer in the
block. ``rst_n`` must come from a register on ``clk`` and ``s_axi_aresetn``
from one on ``s_axi_aclk``, within the budgets above. Both clocks must run
while a reset is low, because a reset reaches the gated registers only
through their clock gates, which it holds open.

- From the first edge that samples ``rst_n`` low, ``clu_ready`` and
  ``pt_valid`` are low and the points in flight are dropped. One ``clk``
  cycle is enough, since the core stretches the reset for the AXI side.
- The port drives only the 25 unit copies of ``rst_n`` and a few port-side
  registers (the specification, *Reset distribution*). In the base the copy
  in bank 6 leaves ``rst_n`` the least setup margin of any input, and in the
  ECO revision its path to the ``clu_ready`` register does (*Interface
  budgets*).
- Grid writes are taken again once ``STATUS.CORE_RESET`` reads 0, two
  ``clk`` cycles after ``rst_n`` rises.
- ``s_axi_aresetn`` clears ``CTRL`` and the AXI handshakes and keeps the
  constants. Either reset may be applied alone (*Interface of the
  space-charge corrector*, *Ordering and resets*).
- The constants, the grid and the monitor stages have no reset, so the
  constants and the grid must be written before ``CTRL.ENABLE`` is set.

In the four-state simulation of run signoff-12 every control output of both
revisions was known at all 1,519 samples after the resets.

Scan
----

The block has full scan in eight chains, stitched by placement, and chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. No chain mixes clocks. In
shift mode ``scan_en`` is high and both clocks run at 50 ns. ``scan_en``
also opens all clock gates and holds the SRAM chip selects high, so a shift
does not touch the grid. The macros are in no chain. The RTL ties
``scan_out`` low, so only the routed netlists carry the chains.

.. list-table::
   :header-rows: 1

   * - Chain, clock, registers
     - First register (at ``scan_in``)
     - Last register (at ``scan_out``)
   * - 0, ``clk``, 843
     - ``u_front_end.grid_u_z[8]``
     - ``u_front_end.grid_u_y[2]``
   * - 1, ``clk``, 843
     - ``u_front_end.g_high_bit[33].g_xy_register.uy_q``
     - ``u_front_end.g_high_bit[22].g_z_register.uz_q``
   * - 2, ``clk``, 843
     - ``u_monitor.stage2_q[0]``
     - ``u_monitor.stage2_q[12]``
   * - 3, ``clk``, 842
     - ``u_monitor.stage2_q[18]``
     - ``u_monitor.stage2_q[63]``
   * - 4, ``clk``, 843
     - ``u_monitor.stage2_q[88]``
     - ``u_front_end.z_high[24]``
   * - 5, ``clk``, 843
     - ``u_front_end.sector_z[7]``
     - ``u_front_end.sector_z[3]``
   * - 6, ``clk``, 843
     - ``u_rotate.x_carry``
     - ``u_rotate.x_high[0]``
   * - 7, ``s_axi_aclk``, 304
     - ``u_axi_regs.arready_q``
     - ``u_axi_regs.g_constant[8].g_byte[1].g_used.value_q[0]``

The table is traced through the routed netlist of the base in run
signoff-12, and the scan shift simulation of that run found each chain
returning its pattern after exactly its length, with 6,204 registers in the
eight chains (*Verification*, *Own checks*). The ECO revision stitches its
three ``write_bank`` registers into chain 1, which holds 846 registers
there, and keeps the ends of every chain. Its simulation passes in the same
way with 6,207 registers.

Supply and IR drop
------------------

The block has one supply pair, VPWR and VGND, to which the SRAM rings
(``vccd1`` and ``vssd1``) are joined. Its supply pins are horizontal met5
straps, 111 of each net, 1.6 um wide, from x = 10.12 um to 2030.90 um.
Straps of one net repeat at 27.2 um, and the two nets alternate 13.6 um
apart, with VGND centres from y = 24.48 um to 3016.48 um and VPWR centres
from 38.08 um to 3030.08 um (DEF of both revisions in run signoff-12).
Inside, the met1 rails join met4 straps of 1.6 um at a pitch of 55.2 um
wherever there are rows.

Note that met5 is the top metal of the kit and the abstract obstructs all
layers up to met5 over the whole outline. The straps end 10.12 um inside the
west edge and 10.255 um inside the east edge, so the chip's grid has to reach
them at their ends. No chip-level connection to them has been tried.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off of run signoff-12
     - Base
     - ECO
   * - Power on the bench workload, tt_025C_1v80 (estimate)
     - 204.9 mW
     - 205.1 mW
   * - SRAM share (estimate)
     - 99.7 mW
     - 99.7 mW
   * - Static drop of VPWR and of VGND (estimate)
     - 0.062% (1.11 mV), worst at bank 0 (VPWR) and bank 5 (VGND)
     - 0.062% (1.11 mV), worst at the same banks
   * - Left of a 3% budget per rail
     - 2.94% (52.9 mV at 1.80 V)
     - 2.94%

The drop is static, at 1.80 V with the power of the workload, and each met5
strap is taken as an ideal supply along its whole length. The SRAM power
rests on the typical view and on the 8 mW that the specification counts for
each macro. The specification limits the static drop within the block to 3%
per rail (*Power grid*), and the drop of the chip's grid adds to it. If the
whole path from the chip's supply to the cells is held to 3%, the block
leaves 2.94% to the chip, which must also cover the drop along the straps
from the points where the chip feeds them.

Macros and keep-outs
--------------------

The eight macros are fixed in two columns, each 683.10 um by 416.54 um, the
west column from x = 50.14 um and the east column from x = 1307.78 um. The
table gives the lower edge of each row and the orientations (N, FS, FN and S
in the DEF of both revisions in run signoff-12). The ECO revision of that
run adds 100 cells, removes 6, resizes 5 and moves 3 buffers of the base,
and moves no macro (sign-off's ECO figures, and ``make targets`` finds the
8 macros unchanged).

.. list-table::
   :header-rows: 1

   * - Row, lower edge (um)
     - West column
     - East column
   * - 4, y = 2559.10
     - bank 3, MX
     - bank 7, R180
   * - 3, y = 2082.06
     - bank 2, R0
     - bank 6, MY
   * - 2, y = 1600.00
     - bank 1, MX
     - bank 5, R180
   * - 1, y = 1122.96
     - bank 0, R0
     - bank 4, MY

Inside the block the cells and the power grid keep 5 um from each macro
edge, and soft placement blockages keep logic out of the channels between the
macros. For the chip the block is one macro of class BLOCK whose abstract
obstructs nwell, pwell, li1 and met1 to met5 over the whole outline, so
nothing of the chip is placed or routed over it. The block keeps its
cells 10.12 um to 10.88 um inside its outline, but no halo for the chip
around the block has been derived.

SRAM views
----------

The kit gives the macro one Liberty view, at the typical corner (1.8 V,
25 C), which the flow reads at all corners with 10% of derate each way on
its arcs. Figures that rest on it are estimates:

- the setup and hold margins of paths into and out of the macros, which
  sign-off marks as estimates,
- the SRAM power, and with it the total power and the IR drop,
- the load of the 16 SRAM clock pins on the clock trees.

No port path of either revision in run signoff-12 starts at, ends at or
passes through a macro pin (checked in both modes at ss and ff), so the arcs
of the block's Liberty models depend on the typical view only through that
load. DRC and LVS treat the macros as black boxes.

The SRAM address and mask pins (``addr0``, ``addr1``, ``wmask0``) are held
to 0.045 ns of slew at ss, tt and ff, by sign-off, which reads a copy of the
macro's Liberty view with that limit in place of 0.04 ns, and by the
project's own check ``make sram_pin_slew``. In run signoff-13 the worst
of the 176 pins reads 0.0424 ns at ss, 0.0281 ns at tt and 0.0221 ns at ff
in both revisions (own check; sign-off reads 0.0280 ns at tt on its own
extraction).

Register map
------------

The AXI4-Lite slave decodes a 16-bit byte address with 32-bit data and byte
strobes, and has no PROT signals. The map is the same in both revisions, and
*Interface of the space-charge corrector*, *Register map* gives the fields.

.. list-table::
   :header-rows: 1

   * - Offset
     - Registers
     - Access, reset
   * - 0x0000
     - ``ID``
     - RO, 0x5CC0_0108
   * - 0x0004
     - ``CTRL`` (``ENABLE``, ``LOAD``)
     - RW, 0
   * - 0x0008
     - ``STATUS`` (``BUSY``, ``WRITE_PENDING``, ``CORE_RESET``)
     - RO
   * - 0x0010 to 0x003C
     - ``T0``, ``VDRIFT``, ``Z0``, ``GX_SCALE`` to ``GZ_OFFSET``, ``COS``,
       ``SIN``
     - RW, no reset
   * - 0x4000 to 0x7FFC
     - ``GRID``, 4096 node words
     - WO, no reset

A read of ``GRID`` answers SLVERR and any unmapped address DECERR. A grid
write answers OKAY only after the word is in the macro, and the slave holds
one write at a time (the specification, *Throughput during a grid load*).

Revisions
---------

The ECO revision stalls the corrector only in the cycle in which a grid write
hits the bank and address of a read in flight, where the base stalls for
every grid write (the specification, *ECO revision*). Ports, pins, outline,
the met5 grid, the register map and ``ID`` are the same. Software cannot tell
the revisions apart, so the revision of each chip must be recorded with its
build.

.. list-table::
   :header-rows: 1

   * - Item, run signoff-12
     - Base
     - ECO
   * - Stalled edges per grid write, ``CTRL.LOAD`` clear
     - 2, at each write
     - 1, only when the write meets a read of its word
   * - Registers, of them in scan chains
     - 6,204, 6,204
     - 6,207, 6,207
   * - Worst setup slack at ss, worst hold slack at ff
     - +0.415 ns, +0.046 ns
     - +0.448 ns, +0.039 ns
   * - Slew and capacitance
     - within limits (19 of 19 items)
     - within limits (19 of 19 items)
   * - Sign-off checks failed, recorded run
     - none (SIGNOFF PASS, 29 checks)
     - none (SIGNOFF PASS, 30 checks)
   * - Sign-off checks failed, release run
     - none (SIGNOFF PASS, 30 checks)
     - none (SIGNOFF PASS, 31 checks)

Both revisions miss the same clock tree targets (*Clocks*). In the ECO
revision the ``clk`` sinks lie from 4.618 to 5.569 ns at ss with a spread of
0.951 ns, the spread at ff is 0.339 ns, and the ``pt_*`` registers are
0.432 ns apart at ss.

Hand-off views
--------------

``make views`` writes the views of the base into ``build/scc/handoff``, and
``make eco_views`` those of the ECO revision into ``build/scc_eco/handoff``,
with ``7_eco`` in place of ``6_final`` in the file names. ``make signoff``
runs both beside the sign-off of the two revisions. Nothing of either folder
is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``6_final.gds``
     - Layout, with the cell and SRAM layouts merged
   * - ``scc.lef``
     - Abstract of class BLOCK with the pins and supply straps, written in the
       ss session
   * - ``scc_ss_100C_1v60.lib``, ``scc_tt_025C_1v80.lib``,
       ``scc_ff_n40C_1v95.lib``
     - Timing models of mode func, cell ``scc``, each in a library named
       after the file and timed with the parasitics of its corner
   * - ``6_final.v``, ``6_final_power.v``
     - Netlist without and with supply pins
   * - ``6_final_slow.spef``, ``6_final_typical.spef``, ``6_final_fast.spef``
     - Parasitics extracted with the kit's maximum, nominal and minimum RC
       rules
   * - ``scc_func.sdc``, ``scc_shift.sdc``
     - Copies of the constraints of modes func and shift

Each model is written in a session with only its corner loaded, because
with several corners loaded the fast model took the slow corner's
clock-to-output times. The session reads the functional SDC with its
``set_driving_cell`` lines removed, so the input arcs hold no buf_4 and the
drivers of the chip take its place. The typical parasitics are extracted by
the view recipe itself with the nominal rules, since the flow times only the
ss and ff corners. The libraries of the two revisions have the same names,
so a session must load those of one revision only.

The two SDC files are the block's constraints unchanged. They still give
every input a buf_4 driving cell, and their port delays refer to a register
clock pin inside the block, so they suit a run of the block alone and not
the top level of the chip. They also source the sign-off helper
``/opt/signoff/sdc.tcl``, which must be present wherever they are read.

In run signoff-12, ``make views`` and ``make eco_views`` wrote both folders
from the databases of that run. The three models differ as their corners
do. The clock-to-output delay of ``pt_valid`` at the smallest load, counted
from the clock port, reads 6.198 ns at ss, 3.391 ns at tt and 2.218 ns at ff
in the base, and 6.247 ns, 3.412 ns and 2.227 ns in the ECO revision.

Not measured yet
----------------

These figures are needed for integration but appear in no report of run
signoff-12:

- the skew between the ``clk`` and ``s_axi_aclk`` ports that the block
  tolerates,
- the delay of the ``scan_en`` tree, and with it the time that ``scan_en``
  needs to settle before the next edge,
- fault coverage and test patterns,
- power at ss and ff, peak current, dynamic drop, and the drop along the met5
  straps from the chip's feeds,
- metal density, which DRC did not check,
- a halo or routing channel for the chip around the block,
- any comparison of the Liberty models with the sign-off timing of the
  block, or a trial placement of the abstract in a chip.
