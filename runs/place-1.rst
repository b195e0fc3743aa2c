Placement run place-1
=====================

Run ``place-1``: ``make place THREADS=6`` on commit 40fb405, the same flow
as ``place-0`` with the shift window for ``scan_en`` and the restructured
datapath. Timing at ss_100C_1v60 and ff_n40C_1v95 with estimated
parasitics, ideal clocks, 5% derates, scan flops and clock gates, and
0.37 ns setup uncertainty. The reports are in ``runs/place-1/`` and the
picture is ``runs/place-1/layout.png``.

::

    slow setup  wns   -0.157 ns  tns     -0.157 ns
    slow hold   wns    0.292 ns  tns      0.000 ns
    fast setup  wns    4.251 ns  tns      0.000 ns
    fast hold   wns    0.049 ns  tns      0.000 ns
    cells 75091 (buffers 8875), cell area 653566 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-0``
     - ``place-1``
   * - Setup WNS at ss (ns)
     - -3.944
     - -0.157
   * - Setup TNS at ss (ns)
     - -110.2
     - -0.157
   * - Hold WNS, worst corner (ns)
     - -12.017 (false)
     - 0.049
   * - Cells after repair
     - 73,512
     - 75,091
   * - Cell area (um2)
     - 650,189
     - 653,566

Synthesis gave 67,557 cells (130 clock gates, 6,214 flops). The floorplan is
2041.5 um by 3052.2 um (die) at 46.04% utilization, as the specification's
rule computes it.

One endpoint misses, by 0.157 ns: the stage-4 valid bit selects the clamped
fraction of axis y, and the path runs on into the low half of the cube.
Of its 11.8 ns, 1.7 ns is the select and its buffering and the rest is the
carry-save tree. The next endpoints pass with 14 to 43 ps. This is within
the 5% of the period (0.62 ns) allowed before the clock trees, and the fix
belongs to the clamp select, which can move ahead of the valid bit.

The eight chains are stitched by placement: chains 0 to 6 with 838 or 839
``clk`` flops and chain 7 with the 304 ``s_axi_aclk`` flops. The SRAM address
and mask pins reach 0.040 to 0.043 ns with their clkinv_16 drivers, and 169
of the 176 pins stay above the Liberty limit of 0.04 ns. Routing was not run.
