Clock tree run cts-0
====================

Run ``cts-0``: ``make cts THREADS=8`` on the placed database of commit
2e22f99, with the tree and balance of ``flow/cts.tcl`` as committed with this
record. Timing is at ss_100C_1v60 and ff_n40C_1v95 with estimated
parasitics, propagated clocks, 5% derates and the constraints read again
after the tree. The reports are in ``runs/cts-0/``.

::

    slow setup  wns    0.012 ns  tns      0.000 ns
    slow hold   wns    0.318 ns  tns      0.000 ns
    fast setup  wns    3.985 ns  tns      0.000 ns
    fast hold   wns    0.069 ns  tns      0.000 ns
    cells 76544 (buffers 9752), cell area 680530 um2

    clk        sinks  6340  min  5.524  p10  5.601  mean  5.709  p90  5.846  max  6.117 ns
    s_axi_aclk sinks   308  min  5.301  p10  5.467  mean  5.493  p90  5.558  max  5.561 ns

The SRAM clock pins arrive at 5.526 to 5.671 ns, inside the registers'
spread.

First tree
----------

The tree builder with its defaults (sink clustering, insertion delays of the
clock gates) spread the ``clk`` registers from 1.630 to 7.363 ns at the slow
corner. Two faults showed in the paths:

- The root buffer was placed in the middle of the die, 1.5 mm from the clock
  port on the south edge, and nothing buffered that wire. The port alone took
  1.216 ns with a 1.569 ns slew.
- To meet the clock gates' insertion delays the builder put up to five
  ``delaybuf`` stages (0.4 to 0.96 ns each) ahead of the gates, and the
  gated and free branches still missed each other by several ns.

Hold repair then stopped at -0.623 ns (slow) and -0.440 ns (fast) with 286
buffers, and the AXI to core paths started at -3.656 ns, because the small
``s_axi_aclk`` tree arrived 1.7 ns before the ``clk`` tree at the fast
corner.

Trials
------

The tree was built on the same database in six ways and timed without
repair. ``repair_clock_nets`` buffers the port wire only when its wire limit
is set. At 300 um it also buffered every long branch and made the trees
deeper. At 800 um it buffered the port wire and six long segments only.

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` latency at ss (ns)
     - Setup WNS ss (ns)
     - Hold WNS ss / ff (ns)
   * - defaults, port wire unbuffered
     - 1.630 to 7.363
     - after repair -0.013
     - after repair -0.623 / -0.440
   * - insertion delays, wire limit 300 um
     - 4.580 to 8.978
     - -1.834
     - -6.046 / -2.380
   * - no insertion delays, wire limit 300 um
     - 5.152 to 9.564
     - -1.039
     - -5.419 / -2.156
   * - insertion delays, wire limit 800 um
     - 3.632 to 6.762
     - -1.587
     - -3.649 / -1.586
   * - no insertion delays, wire limit 800 um
     - 3.468 to 6.246
     - -0.644
     - -2.885 / -1.258
   * - the same, then balanced
     - 4.675 to 6.150
     - -0.492
     - -0.442 / -0.253

The gated branches sit one clock gate and two or three buffer levels below
the free ones, and the tree builder has no option left that balances them
(``-balance_levels`` is obsolete in this OpenROAD). So ``flow/clock_balance.tcl``
walks both trees from the ports, finds each subtree whose latest sink is early
at the slow corner, and puts a chain of ``clkbuf_2`` at its input, top down.
The target is the 90th percentile of all sinks of both clocks, so the two
clocks and the SRAM clock pins end at the same insertion delay. Two rounds
added 640 buffers. Repair after that needed 493 hold buffers and met setup
and hold at both corners.

Open
----

- The insertion delay is about 5.7 ns at the slow corner, of which the wire
  from the port to the root takes about 1.7 ns. The port budgets count from
  the mean arrival, so the interfaces do not lose it, but the tree is deep.
- Clock slew at the typical corner and the skew at the port registers are
  judged by the sign-off run, not here.
