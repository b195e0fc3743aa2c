ECO run eco-3
=============

Run ``eco-3`` is ``make signoff THREADS=8`` on commit 104e10f, in the clone
and build of run ``signoff-5``. Make kept the base database and the ECO's
first stage (``flow/eco.tcl``, as in ``eco-2``), because their inputs had not
changed. It ran the sizing repair with the strengthening rounds of 104e10f,
the final report, the GDS, ``signoff run signoff/scc_eco.toml -j 6 --record``
and the ECO's own checks, and then the hand-off views of both revisions. The
base's sign-off ran again on the same database, side by side, and gave the
same verdict and figures as ``signoff-5`` (SIGNOFF PASS, 29 checks). Excerpts
are in ``runs/eco-3/``: the verdict, the target table and the picture of the
changed area (``layout.png``, 650 to 1250 um across and 1400 to 2850 um up,
new cells in green).

Verdict
-------

::

    SIGNOFF PASS scc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  scan_shift_sim: 6207 flops in 8 chains shift exactly their length
    PASS  four_state_sim: every control output known at all 1519 samples after the resets
    FAIL  targets: 3 of 37 targets missed

The ECO revision passes sign-off. Its own target script misses the same
three clock tree targets as the base (``signoff/pending``): ``clk`` at ss
from 4.670 to 5.550 ns with a spread of 0.880 ns, and the ``pt_*`` registers
0.392 ns apart. It also compares
the macros (8 unchanged) and the met1 and met4 power grid (136,790 shapes
unchanged) with the base database, and both comparisons pass.

The sizing repair
-----------------

::

    eco_repair: before timing repair round 1, 19 drivers strengthened
    eco_repair: before timing repair round 2, 5 drivers strengthened
    eco_repair: before timing repair round 3, 0 drivers strengthened
    eco_repair: after timing repair round 1, 2 drivers strengthened
    eco_repair: 108 nets routed again
    eco_repair: cells_added 146 cells_moved 61 resized 44 diodes_added 735 antennas 0 minutes 8.2

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-2 (stopped)
     - eco-3
   * - Cells added, moved, removed (sign-off; at most 150 and 300)
     - 146, 55, 6 (flow)
     - 146, 61, 6
   * - Cells resized, nets routed again (sign-off)
     -
     - 124, 1,469
   * - Setup, func, ss / tt / ff
     - +0.062 / +3.100 / +4.110 ns
     - +0.041 / +3.101 / +4.111 ns
   * - Setup, shift, ss / tt / ff
     - +15.164 / - / - ns
     - +15.164 / +19.905 / +21.799 ns
   * - Hold, both modes, ss / tt / ff
     - +0.349 / +0.083 / +0.026 ns
     - +0.346 / +0.082 / +0.025 ns
   * - Slew and capacitance (``electrical``)
     - 17 pins over 1 ns at ss, worst 1.759 ns
     - 19 of 19 items
   * - Clock slew at tt, latency, register skew
     -
     - 122.3 ps, 5.040 ns, 0.884 ns
   * - Antennas, DRC, LVS, IR drop
     - none, not run, not run, not run
     - none, 0, clean, 0.06%
   * - Power on the workload
     -
     - 204.2 mW
   * - Registers in the scan chains
     - 6,207
     - 6,207

The sign-off counts of cells resized and nets routed again hold every cell
and net that differs from the base database. Those include the diodes of
the antenna rounds and the nets they join, as well as the drivers that the
flow resized.

Not run
-------

The ECO bench ran in sign-off on the patched RTL (15 of 15). No gate-level
simulation of the patched bench was run on the ECO netlist, apart from
sign-off's own ``gatesim``.

Release bars
------------

``signoff run signoff/scc_eco.toml --release`` on this database passed 31
checks, the record against ``runs/signoff.csv`` among them
(``runs/eco-3/release.txt``).
