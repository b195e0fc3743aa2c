Global route run route-0
========================

Run ``route-0``: ``make route_global THREADS=8`` on the clock tree database
of ``cts-0``, with ``flow/route_global.tcl`` as committed with this record.
Layer adjustments are 0.45, 0.35, 0.15 and 0.15 on met1 to met4. Timing is at
ss_100C_1v60 and ff_n40C_1v95 with parasitics from the global routes. The
reports are in ``runs/route-0/``.

::

    met1            626923        167983           26.79%             0 /  0 /  0
    met2            690024        240982           34.92%             0 /  0 /  0
    met3            638548         86650           13.57%             0 /  0 /  0
    met4            426510        112951           26.48%             0 /  0 /  0

    slow setup  wns   -0.001 ns  tns     -0.001 ns
    slow hold   wns    0.336 ns  tns      0.000 ns
    fast setup  wns    3.791 ns  tns      0.000 ns
    fast hold   wns    0.069 ns  tns      0.000 ns
    cells 76967 (buffers 10146), cell area 691803 um2

Three faults of the first attempts
----------------------------------

- The first attempt spent 17 minutes in its overflow iterations and was
  stopped at iteration 25 of 50. It prints ``GRT-0273 Disabled NDR (to reduce congestion)`` for one
  clock net at a time, and each time starts its extra iterations again. The
  clock nets carry the double-spacing rule of the tree builder, so the flow
  now takes the rule off every net before global routing.
- With ``set_macro_extension 2`` the GCells beside the macros had no
  capacity, and the pins there could not be reached. 486 of 498 overflowing
  GCells had a capacity of 0, most of them at the ``dout1`` pins and the read
  data registers of bank 0. Without the extension and with the rule taken
  off, five iterations left 3 overflows (adjustments 0.2 and 0.1) or 36
  (0.45 to 0.15), and the full run ended with none.
- In the second attempt, with both fixes, antenna repair on the global
  routes (``repair_antennas -iterations 5 -ratio_margin 30``) put 14,444
  diodes into the block, and setup at ss fell
  from -0.19 ns after repair to -0.56 ns. Antennas are now repaired after
  detailed routing, on the real wires.

Timing
------

The first repair on the global routes left -0.18 ns at ``u_rotate.y_carry``
(a path from the ``SIN`` register into the rotation). A second setup repair
after the incremental route leaves one endpoint at -0.001 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - second attempt
     - ``route-0``
   * - Overflow
     - 0
     - 0
   * - Diodes
     - 14,444
     - 0 (repaired after detailed routing)
   * - Setup WNS at ss (ns)
     - -0.560
     - -0.001
   * - Hold WNS, worst corner (ns)
     - 0.051
     - 0.069

Open
----

- Some read data nets of the west column run from a register in the read
  channel to a buffer south of bank 0, straight across the macro on the
  Steiner tree, because timing-driven global placement rebuffers the nets
  whose mouth buffers were placed before it. The router detours them, and
  timing holds, but the mouth buffers do not survive placement as intended.
