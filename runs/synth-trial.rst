Trial synthesis and the lane count
==================================

Run ``synth-trial``: ``make synth`` and ``make synth LANES=4`` on commit
1b53ef0, Yosys with ABC mapping for delay at 12.475 ns against
sky130_fd_sc_hd ss_100C_1v60. Counts include the 127 (103) clock gates and
the 176 SRAM pin drivers, and exclude the eight macros. The per-unit tables
are in ``runs/synth-trial/``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - LANES = 8
     - LANES = 4
   * - scc_front_end
     - 3,000
     - 6,577
     - 6,545
   * - scc_addr_weight
     - 4,000
     - 7,648
     - 7,389
   * - scc_read_seq
     - 600
     - 100
     - 108
   * - scc_sram_bank (x8)
     - 2,400
     - 808
     - 808
   * - scc_weight3d
     - 5,500
     - 12,693
     - 8,550
   * - scc_crossbar
     - 2,200
     - 776
     - 777
   * - scc_lane (all)
     - 15,200
     - 24,904
     - 12,540
   * - scc_coord_queue
     - 500
     - 309
     - 309
   * - scc_reduce
     - 1,200
     - 2,461
     - 1,496
   * - scc_rotate
     - 3,500
     - 6,498
     - 6,498
   * - scc_out_buffer
     - 400
     - 313
     - 313
   * - scc_stall
     - 100
     - 3
     - 3
   * - scc_monitor_pipe
     - 200
     - 194
     - 194
   * - scc_axi_regs
     - 1,500
     - 715
     - 721
   * - scc_grid_write
     - 400
     - 101
     - 101
   * - clock gates
     -
     - 127
     - 103
   * - Total
     - 40,700
     - 64,232
     - 46,661

The plan underestimated every multiplier. The front end has four two-stage
products (21 by 16 and three of up to 21 by 18 bits), the weight unit one
36-bit cube and three /6 products per axis, ``scc_weight3d`` two 16 by 16
products per lane, each lane three 16 by 11 products and the rotation four
24 by 18 products. All of them are carry-save arrays with Booth or table
recoding, about 6,000 cells for the front end alone. The control units came
out smaller than planned.

Four lanes give 46,661 cells, closer to the expected 38,000 than the 64,232
of eight lanes. Four lanes also take 16 cycles a point, which is 5.01 M
points/s, and 32 cycles of latency. The block's targets are 10.02 M points/s
and 24 cycles, so eight lanes stay and the planned size is corrected to about
64,000 cells instead of cutting the design. The specification's size limit
for sign-off is 76,000 cells (twice the 38,000 estimate), and its size check
allows 1.5 times that, so 64,232 is within it.
