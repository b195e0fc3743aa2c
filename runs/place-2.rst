Placement run place-2
=====================

Run ``place-2``: ``make place THREADS=8`` on commit 2e22f99, with the weight
stages of the datapath in three steps and the channel-mouth buffers of global
placement. Timing at ss_100C_1v60 and ff_n40C_1v95 with estimated parasitics
and ideal clocks. The reports are in ``runs/place-2/``.

::

    slow setup  wns   -0.028 ns  tns     -0.028 ns
    slow hold   wns    0.298 ns  tns      0.000 ns
    fast setup  wns    4.235 ns  tns      0.000 ns
    fast hold   wns    0.051 ns  tns      0.000 ns
    cells 73893 (buffers 8021), cell area 641753 um2

One endpoint misses, by 28 ps, from a lane's accumulator into the
correction sum of the reduction.

The channel-mouth buffers were judged by a three-iteration global route
outside the flow (``runs/place-2/routing_probe.txt``). Without them 10,158
of the 11,924 overflows lay on GCells of zero capacity over the SRAMs of rows
1 and 2, where the write bus and the write-side pin drivers ran straight
north from the logic band. With 448 buffers fixed at the mouths of the
channels, the same netlist overflowed 1,869 times, and the final placement
825 times, at the south mouth of the central channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1``
     - ``place-2``
   * - Setup WNS at ss (ns)
     - -0.157
     - -0.028
   * - Hold WNS, worst corner (ns)
     - 0.049
     - 0.051
   * - Cell area (um2)
     - 653,566
     - 641,753
   * - Probe overflow (3 iterations)
     - 11,924
     - 825
