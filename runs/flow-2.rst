Flow run flow-2
===============

Run ``flow-2`` tried the tree stage of commit ee9439a (clock net split,
gate copy groups joined to the nearest tile) and the antenna fallback on the
placed database of run signoff-3, and took it through routing, antenna
repair, the timing ECO and the final stage with the scripts of that commit,
on 8 threads in a scratch folder. Only the ``clocks``, ``antenna``,
``slack`` and ``electrical`` checks of sign-off were run on its database
(``signoff run --only``, so no sign-off), with sign-off's own extraction.
Excerpts are in ``runs/flow-2/``.

Cause
-----

In signoff-3, 58 of 6,204 register clock pins read up to 230.5 ps at the
typical corner against 150 ps. The slow pins hung on two kinds of net:

- Leaves of a gated tree that spanned 200 by 750 um
  (``clknet_2_1__leaf_u_addr_weight.clk_window``, 10 sinks). Registers of a
  tile with fewer than eight of the gate's registers had been joined to the
  gate's largest tile, wherever it was.
- Last levels of the ``clk`` tree (``clknet_5_*_0_clk``) that drove a dozen
  leaf buffers and gate copies over 300 to 860 um, 0.15 to 0.27 pF on one
  clkbuf_16, whose output alone reached 0.17 to 0.28 ns.

The tree builder balances the levels of its H-tree but does not limit the
load of a level. On those nets the flow's slew estimate at the slow corner,
from the placement, was 0.25 to 0.69 ns, 1.5 to 1.8 times sign-off's routed
figure at the typical corner.

Fix
---

Small groups of a gate's registers join the nearest tile that has a copy.
After the tree, every clock net with a register, gate or SRAM clock pin over
0.19 ns by estimate at the slow corner gets one more level: its sinks are cut
at the median of the longer side into parts of at most 0.08 pF, and each part
gets a clkbuf_16 at its middle (the specification, *Clock trees*)::

    clock gates: 130, copies added: 122
    clock split round 1: 45 nets over 0.19 ns, 121 buffers
    clock split round 2: 5 nets over 0.19 ns, 0 buffers

The five nets left are one part below a split buffer each, at 0.195 to
0.205 ns by estimate.

The antenna rounds after detailed routing left 2 nets, and the buffer
fallback cleared both (``runs/flow-2/antennas.txt``)::

    antennas: antenna round 3, 11 nets over the antenna ratio
    antennas: 2 nets left, buffer fallback
    antennas: antenna round 1 after the fallback, 0 nets over the antenna ratio

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - flow-2
   * - ``clk`` registers at the tree stage, min to max (ss, estimate)
     - 4.824 to 5.950 ns
     - 4.904 to 5.619 ns
   * - Setup at ss at the tree stage (estimate)
     - -0.057 ns
     - +0.033 ns
   * - ``clk`` registers after global routing, min to max
     - 5.129 to 6.265 ns
     - 5.084 to 5.928 ns
   * - Clock slew at tt, sign-off
     - 230.5 ps, 58 pins over
     - 120.7 ps, none over
   * - Antennas, sign-off
     - 1 net
     - none
   * - Setup / hold, sign-off (worst of modes and corners)
     - +0.402 / +0.038 ns
     - +0.386 / +0.028 ns
   * - Slew, capacitance and fanout, sign-off
     - 19 of 19 items
     - 17 of 19: 2 pins over at ss
   * - Cells, cell area (flow's final report)
     - 88,161 before the timing ECO
     - 88,267, 758,023 um2

What failed
-----------

Two SRAM data pins broke the 1 ns slew limit at ss in both modes::

    fail slew/func/ss_100C_1v60: 2 pins over; worst g_bank[5].u_bank.u_sram/din0[29] 1.079 ns (at most 1), g_bank[6].u_bank.u_sram/din0[29] 1.061 ns (at most 1)

Both hang on ``mouth_343564``, driven by the buf_4 ``mouth_343565`` at the
mouth of a write channel over 0.163 pF of wire. The flow's own extraction
gave 1.078 ns there before and after the timing ECO. Its second slew repair,
on the extracted parasitics, only resizes, and left this driver as it was.
The timing ECO now gives a driver of any pin still over 0.9 ns the strongest
size of its cell (commit c909b2c). On flow-2's database that turned both
buf_4 drivers found into buf_16 and brought the pins to 0.493 and 0.458 ns
with the same parasitics. This was not taken through routing and sign-off
here; the closing run does that.

Not run: equivalence, DRC, LVS, IR drop, power, the bench on the netlist and
the own checks, since the design is the same as signoff-3's up to the tree.
