Sign-off run signoff-1
======================

Run ``signoff-1``: ``make signoff THREADS=8`` on the block built by ``make``
from the frozen RTL (commit 3655a22) with the flow of commit 0c1bc93, after
one change to the timing ECO: ``repair_clock_nets`` was taken out of it (see
*First ECO* below). The run was stopped during ``drc``, after every other
check had reported, because two of its findings called for a new ECO and a
new GDS; it recorded no figures. Its verdict lines are in
``runs/signoff-1/verdict.txt``.

Flow figures of this build (``make``'s own reports, parasitics extracted with
the kit's maximum and minimum RC rules):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ss (ns)
     - Hold ff (ns)
     - Other
   * - placement
     - +0.041
     - +0.049
     - 73,740 cells, 640,149 um2
   * - clock trees
     - +0.026
     - +0.075
     - 76,467 cells
   * - global route
     - +0.004
     - +0.050
     - overflow 0
   * - detailed route
     -
     -
     - 0 router violations, 1,093 antenna nets
   * - antenna repair, 3 rounds
     - -0.026 (extracted)
     - +0.025 (extracted)
     - 1,093, 210, 46 nets, 15 left
   * - timing ECO
     - +0.034 (final)
     - +0.063 (final)
     - 616 cells changed, 1,624 nets rerouted, 0 antenna nets

Sign-off's setup slack was +0.034 ns at ss_100C_1v60 (``u_reduce``
correction from a lane sum), hold +0.062 ns at ff_n40C_1v95, within 1 ps of
the flow's own report. Passed: ``lock``, ``design``, ``size``, ``bench``,
``structure``, ``crossings``, ``equiv``, ``coverage``, ``antenna``, ``grid``,
``placement``, ``gatesim``, ``parasitics``, ``slack`` (36 of 36),
``corners``, ``macros``, ``exceptions``, ``constrained``, ``sdc``, ``power``,
``mutants``, ``routing``, ``ir`` and ``rtl`` (7 of 7, the constant product
bits now match).

Failed:

- ``lvs``, cells: the eight SRAMs and four more cells were not where the
  database puts them in the GDS. ``flow/gds.py`` named the SRAM LEF by a
  relative path, which KLayout takes from the DEF's folder, so the SRAMs were
  read without their LEF. The paths are now absolute.
- ``electrical``: 566 pins over the 1 ns slew limit at ss (worst 3.657 ns)
  and 18 over capacitance. The ECO's ``repair_design`` ran on the extracted
  parasitics alone, where a net that it splits has none, and put
  ``clkbuf_1`` cells (``wire20543``, ``load_slew20534``) on nets of about
  1 mm. It now repairs on parasitics estimated from the placement, without
  ``clkbuf_1`` and ``buf_1``, with 30% margins.
- ``clocks``: 157.6 ps of clock slew at tt_025C_1v80 against 150 ps, on 20
  of 6,179 register clock pins (worst
  ``u_addr_weight.g_path[0].cube_spill[8]/CLK``).

First ECO
---------

The first build of this flow ran ``repair_clock_nets -max_wire_length 300``
in the timing ECO, against the clock slew found in ``signoff-0``. It put
chains of ``clkbuf_1`` cells into the ``clk`` trunk (``wire20511``,
``max_length20630``), which delayed the ``clk`` registers to 4.77 ns against
1.92 ns for ``s_axi_aclk`` at ff_n40C_1v95. The final report read -3.218 ns
of setup at ss and -5.746 ns of hold, so that build was not signed off, and
the step was removed.
