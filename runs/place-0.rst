Placement run place-0
=====================

Run ``place-0``: ``make place THREADS=8`` on commit e524381 (datapath of
1b53ef0), through synthesis, floorplan, macros, pins, grid, taps, scan
replacement, global placement, chain stitching, detailed placement and
repair. Timing at ss_100C_1v60 and ff_n40C_1v95 with estimated parasitics,
ideal clocks, 5% derates and 0.37 ns setup uncertainty. The reports are in
``runs/place-0/``.

::

    slow setup  wns   -3.944 ns  tns   -110.152 ns
    slow hold   wns  -11.274 ns  tns  -3511.974 ns
    fast setup  wns    4.236 ns  tns      0.000 ns
    fast hold   wns  -12.017 ns  tns  -3930.170 ns
    cells 73512 (buffers 10618), cell area 650189 um2

The floorplan came out at 2041.5 um by 3052.2 um (die), 46.04% utilization.

Setup
-----

Every failing setup endpoint lies in the per-axis weight unit. The worst
path runs from the stage-4 valid bit through the clamp select into ``P3``
(the truncated ``T*T*T``) of axis y, and the next ones from ``P3`` through
the /6 products into ``w0`` to ``w3``. Both stages hold a cube or a constant
product and a wide carry-propagate adder in one cycle. Before this run, repair
had also spent its effort on 7 ns of false violations from ``scan_en``: the
flow left ``scan_en`` free with the functional budget of half a 12.475 ns
period, while it only switches in shift mode at 50 ns.

Hold
----

The hold figures are false. The first attempt at the shift window for
``scan_en`` (a multicycle of four periods on every path from it) also
applied four s_axi_aclk periods to the gates and flops of the AXI domain, so
their hold check moved 37.4 ns out. Every failing hold endpoint is an SCE pin
fed by ``scan_en``.

Fixes that followed
-------------------

- The flow times ``scan_en`` as in shift mode: 50 ns from a 25 ns input
  delay, as four clk or two s_axi_aclk periods, with the hold check at the
  launch edge (commit 40fb405). A check of the same placed database with it
  shows no hold violation at ff.
- The weight, lane, reduce and rotation stages were restructured in RTL
  (commit 40fb405), judged in run ``place-1``.

The SRAM address and mask pins reach 0.040 to 0.043 ns with the clkinv_16
drivers placed at the pins, 169 of 176 pins above the Liberty limit of
0.04 ns. Routing was not run.
