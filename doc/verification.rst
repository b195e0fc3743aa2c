Verification
============

The testbench ``scc_tb`` checks the RTL of ``scc`` against a bit-exact
reference model (``tb/scc_model_pkg.sv``), both written from the interface
note. Every point that leaves the block is compared with the model's point of
the same cluster, in order. The model holds its own image of the grid and of
the constants, updated by the AXI writes that the bench makes.

These checks run in every cycle of every run:

- ``mon_out`` equals ``mon_in`` of two ``clk`` edges earlier, from the third
  edge after power-up, in both resets, stalls and full backpressure.
- ``pt_valid`` and ``pt_data`` hold until the transfer, and no output moves
  between rising edges.
- Transfers are counted at the ports by the valid/ready rule, so a cluster
  lost or a point repeated at a stall is seen.
- ``clu_ready`` is low while ``rst_n`` is low, and no AXI ready or valid is
  high while ``s_axi_aresetn`` is low.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Contents
   * - ``workload``
     - Full grid load, then 3,000 points with no backpressure and
       ``clu_valid`` always high. Prints ``FIGURE cycles_per_point`` and
       ``FIGURE latency_cycles``, measured at the ports, and the window of the
       traffic for the power analysis.
   * - ``backpressure``
     - Random ``pt_ready`` and gaps on ``clu_valid``. A backpressure stall
       placed at every read cycle of a point in turn. ``STATUS.BUSY`` with one
       point held at each stage.
   * - ``gridwrite``
     - Single grid writes in traffic (to nodes that no point in flight uses,
       or the same value), with byte strobes. A write stall placed at every
       read cycle of a point in turn. ``CTRL.LOAD`` in traffic.
   * - ``edges``
     - Exact clamp values on every axis, rows above 151, pad and time limits,
       time before ``T0``, extreme constants, and 24 random constant sets with
       clusters aimed at the carries of the coordinate products.
   * - ``core_reset``
     - ``rst_n`` alone in traffic, in full backpressure, in a grid load, and
       before, during and after a grid write. A one-cycle pulse at each of 16
       edges after a transfer in a full pipeline, and with the output buffer
       held. A one-cycle pulse between two ``s_axi_aclk`` edges during a grid
       write. The first cluster and the first grid write after the reset.
   * - ``axi_reset``
     - ``s_axi_aresetn`` alone in traffic (the points in flight complete with
       their constants), with B and R waiting, and around grid writes. The
       first AXI access at the first allowed edge.
   * - ``axi``
     - AW and W in both orders, held B and R, DECERR, SLVERR on a grid read,
       ``ID``, byte strobes, a read and a write of one register in one cycle.
   * - ``random`` (seeds 1 and 2)
     - Mixed traffic, grid writes and both resets.

Results
-------

On commit e524381, ``signoff run signoff/scc.toml --only
lock,design,bench,mutants`` passes every run: 8 cycles per point and a
latency of 24 cycles. The default draw of mutants is 30 of 30 over all
modules and 19 of 20 in control logic with one more proved equivalent. The
draw of ``--seed 2`` is 29 of 30 with one proved equivalent and 20 of 20 with
one set aside. On commit 2e22f99, ``--only
bench,mutants`` again passes every run, and the default draw is again 30 of
30 and 19 of 20 with one proved equivalent. Its survivor is the first one
below.

Two survivors cannot be reached by any input:

- The stall term in the enable of the front end's stage-3 clock gate (stuck
  at 0). While stage 2 is held by a stall, stage 3 is reloaded with the same
  held data at every stalled edge, and it still loads at the first free edge.
  Nothing reads stage 3 in between, because the stages after it are stalled
  too, and the previous point finished with it at least six edges earlier.
- A constant bit of a row of the ``T*T`` product of axis y (seed 2). It adds
  1 to ``T*T``, and ``P2`` keeps only bits 8 and up, which would change only
  if ``T*T`` ended in 255 modulo 256. No square does, since every square is 0
  or 1 modulo 4. The proof in the mutant check ran out of time.

Coverage
--------

The coverage check of ``signoff run signoff/scc.toml --only coverage`` builds
the testbench with Verilator's line coverage and runs the nine runs of the
table above in that build. On commit 2e22f99 every run
passed there, and together they reached the figures below. The check is part
of the function step of CI.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Measure
     - Covered
     - Required
     - Points
   * - Lines
     - 100%
     - 90%
     - 804 of 804
   * - Branches
     - 100%
     - 90%
     - 145 of 145

The 17 points in the constant functions of ``scc_addr_weight`` are evaluated
at elaboration and are not counted by the check. No point was left out, so
the sign-off configuration has no ``[[coverage.exclude]]`` entry.

An earlier coverage run failed at the first point of every run, and we then
put it down to the constant functions of ``scc_addr_weight`` being evaluated
differently in the coverage build. That was wrong. The generated code of the
failing coverage build, of a normal bench build and of a passing coverage
build holds the same constants, and they match a separate calculation:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Constant
     - Value in every build
   * - ``WEIGHT0_BASE``
     - ``36'hD_5556_AAAC``
   * - ``WEIGHT1_BASE``
     - ``36'hE_AAA8_0002``
   * - ``WEIGHT2_BASE``
     - ``36'hC_AAA8_0004``
   * - ``NEGATIVE_WEIGHT0``
     - ``128'h007E3CE6_66DADEAA_AAB4B6C8_88408000`` (54 fractions)

The failing run was made while the datapath timing change was half done.
``scc_addr_weight`` already had its new stages, but ``scc_front_end``,
``scc_lane``, ``scc_reduce``, ``scc_weight3d`` and ``scc_rotate`` were still
the older versions. We rebuilt that set of files, with the
``scc_addr_weight`` of commit 36b35ab, in both builds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sources
     - Normal bench
     - Coverage build
   * - Half-done timing change
     - 0 of 9 runs pass
     - 0 of 9 runs pass
   * - Commit 36b35ab
     - 9 of 9
     - 9 of 9
   * - Commit 2e22f99
     - 9 of 9
     - 9 of 9

Both builds of the mixed set fail ``workload`` at the same first point with
the same wrong value (``expected 2bd175de633c001273fbf287 seen
2bd175de6381000f91fbedff``, cluster ``bd175a09569d2b82``), which is the value
of the original failure. The fault was in the mixed sources and not in the
coverage build or in ``scc_addr_weight``, and no RTL was changed for it. The
scratch figures of the earlier note (99.2% of lines, 1139 of 1151 branches)
are withdrawn.

Weaknesses of the figures:

- Line and branch coverage do not show which values the arithmetic saw.
  The datapath is judged by the comparison with the model, and no toggle or
  expression coverage is collected.
- The testbench draws ``$urandom`` from several processes, and their order
  within a time step depends on the build. With the same seed the coverage
  build and the normal build run different random traffic (``backpressure``
  sends 1008 clusters in one and 993 in the other), so the figures hold for
  the coverage build's sequences.
- A few points are reached by one kind of run only. The DECERR answer to a
  write of an unmapped register and the SLVERR answer to a grid read come
  from ``axi`` alone. The collision assertion of ``scc_stall`` is reached
  only by the two ``random`` runs (6 times), and the SLVERR of a grid write
  that meets ``rst_n`` only by ``core_reset`` and ``random``.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds the placed database of the CI flow and
the flow's settings to the floorplan and scan targets: utilization at the
floorplan stage, aspect ratio, macro columns and orientations, keep-outs
beside the macros, pin edges by interface, routing and supply layers, scan
flops and the clock of each chain. It was seen to fail once on a bad input:
with a copy of the settings whose ``CORE_AREA`` is square, on the placed
database of the flow at commit bd26ded with the outline fixed, it prints
``FAIL  flow sets a core of 2020.78 x 2020.02 um, height to width 1.000,
target 1.5`` and exits with 1; with the committed settings all 34 lines pass.

Own checks
----------

Three checks of the project's own cover what ``signoff`` does not. Each runs
from ``make`` and prints one ``PASS`` or ``FAIL`` line a check, and exits
with 1 on any failure, a missing input or a tool that does not finish.

``make scan_shift_sim`` (``scripts/scan_shift_sim.py``, ``tb/scan_shift_tb.sv``)
  Reads the final netlist, traces each of the eight chains from
  ``scan_in[k]`` through the scan inputs of its flops, buffers and inverters
  to ``scan_out[k]``, and compares the order with the flow's chain report.
  It then simulates the netlist in Icarus with the kit's cell models in shift
  mode (``scan_en`` high, both clocks at the shift period), shifts a random
  pattern through every chain and checks that each chain returns it after
  exactly its length, and that no SRAM chip select falls while ``scan_en`` is
  high (review finding R10).
  It was seen to fail on two bad inputs, both copies of the final netlist
  of run ``signoff-0``: with the scan inputs of two flops of chains 0 and 4
  swapped, the trace finds chain 0 ending at ``scan_out[4]`` after 555 flops
  and chain 4 at ``scan_out[0]`` after 1,131, and no shift is simulated; with
  ``csb1`` of bank 0 tied low, the chains shift intact but 1,003 SRAM port
  selects in 1,003 shift cycles fail the run. Both exit with 1. On the
  unchanged netlist of that run all 17 checks pass: 6,205 flops in eight
  chains (seven of 843 on ``clk``, one of 304 on ``s_axi_aclk``), each shift
  exact at its length, no SRAM port selected, in about 100 s.
  On the final netlist of run ``signoff-2`` it passes: 6,179 flops in eight
  chains (839 or 840 on ``clk``, 304 on ``s_axi_aclk``), no SRAM port
  selected in 1,000 shift cycles.

``make four_state_sim`` (``scripts/four_state_sim.py``, ``tb/four_state_tb.sv``)
  Simulates the RTL in Icarus, four-state, through both resets, a grid load,
  traffic and AXI reads, and checks after each reset that no control output
  (``clu_ready``, ``pt_valid``, the AXI handshakes and responses) is unknown.
  On commit 3655a22 it passes: 0 unknown values in 1,519 samples, 104
  clusters, 101 points, 33 writes and 6 reads, no RTL assertion failed. It was
  seen to fail once on a bad input: with a copy of ``scc_out_buffer.sv`` in
  which the reset of ``head_valid`` holds its value, it reports 1,329 unknown
  control output values and 126 assertion failures, and exits with 1.

``make targets`` (``scripts/targets.tcl``)
  Measures on the final database and the sign-off report the targets that
  ``signoff`` does not: utilization at the floorplan stage by the
  specification's rule, the core against that rule, the outline kept from
  the floorplan, skew and insertion delay at the port registers of each
  interface at ss_100C_1v60 and ff_n40C_1v95, the monitor bus's register
  stages, and the cycles per point, points per us and latency that the bench
  measured at the chosen ``LANES``. The skew limit at the port registers,
  0.37 ns (the clock uncertainty that the port budgets carry), is the
  project's own choice; the specification gives none.
  On the final database of run ``signoff-2`` the first pass failed on a fault
  of the script itself: antenna diodes on the ``mon_in`` nets counted as
  loads, so no monitor bit showed its two stages. With diodes passed over
  (commit 25c1419) all 27 targets pass (``runs/signoff-2/targets.txt``):
  utilization 46.00% at the floorplan stage, core 1.499:1 and within 1% of
  the rule, port-register skew 0.030 to 0.196 ns, 8 cycles a point, 10.02
  points per us, 24 cycles of latency. It was seen to fail on a bad input:
  with ``SKEW_LIMIT_NS=0.05`` on the same database, the skew and insertion
  delay rows of the interfaces fail and it exits with an error.
