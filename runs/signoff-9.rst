Sign-off run signoff-9
======================

Run ``signoff-9`` is ``make signoff`` in a clean clone of commit 7cacbc7
that lies beside the locked limits, with ``build/`` a link to an empty
folder, started at 16:29:43 on the machine of ``signoff-6`` to
``signoff-8``. It is the first full run of the flow with buffers at the far
point of detoured global routes (``flow/detours.tcl``, run ``flow-4``).
During it, the reads of run ``flow-5`` ran on 3 threads, and from 20:22 an
ECO antenna trial on 8 threads, then 2 x 4 and 8 (below).

The base revision signed off: SIGNOFF PASS with 29 checks in the recorded
run and SIGNOFF PASS with 30 checks (the release bars and ``record`` among
them) in the release run, its hand-off views were built, and its scan shift
and four-state simulations passed. The own target script missed the same
four clock targets as in ``signoff-8``. The ECO revision was in its repair
stage after routing when the run was stopped by hand at 21:51, 5 h 22 min
after its start, so that the work could land within the working period: at
its pace the ECO's sign-off would have ended about 7 h after the start. There is therefore no final ECO database, no ECO
sign-off and no release 1.0 from this run.

Excerpts are in ``runs/signoff-9/``: the stage times (``stages.txt``), the
base's recorded verdict with the own checks (``verdict.txt``), its release
verdict (``release.txt``), the target table (``targets.txt``), the worst
setup and hold path of each mode and corner (``paths_scc/``, cut by
``scripts/worst_paths.sh``) and the picture of the routed base
(``layout.png``).

Stage times
-----------

From ``scripts/stage_times.sh`` (``runs/signoff-9/stages.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-9
     - signoff-8
     - signoff-7
   * - Synthesis and floorplan
     - 4 min
     - 4 min
     - 3 min
   * - Global placement
     - 23 min
     - 23 min
     - 21 min
   * - Detailed placement and repair, tree
     - 18 min
     - 17 min
     - 16 min
   * - Global route (with antennas and detour buffers)
     - 29 min
     - 22 min
     - 17 min
   * - Detailed route
     - 29 min
     - 25 min
     - 31 min
   * - Antenna stage
     - 1 min
     - 1 min
     - 50 min
   * - Timing ECO (with its extraction)
     - 29 min
     - 25 min
     - 2 h 31 min
   * - Final stage and GDS
     - 5 min
     - 5 min
     - 17 min
   * - Synthesis to GDS
     - 2 h 17 min
     - 2 h 02 min
     - 5 h 06 min
   * - Base sign-off, recorded and release runs side by side
     - 1 h 10 min (release run), 1 h 19 min (recorded run and own checks); DRC ended last, 70 min after the start
     - stopped
     - 
   * - Detailed routes with pin access over the block, base
     - 4
     - 4
     - 13

The global route stage took 7 minutes more than in ``signoff-8`` for its
last repair pass with the detour buffers. Detailed routing and the timing
ECO took 4 minutes more each; the ECO's sessions and the ``flow-5`` reads
shared the machine with them. The budget of 2 h 15 min for the base is
missed by 2 minutes.

The base build
--------------

Placement, the tree and the global route gave databases identical to those
of ``flow-3`` trial D and ``flow-4`` trial F (the same checksums of
``3_place.odb``, ``4_cts.odb`` and ``5_1_route_global.odb``), and the final
database is identical to trial F's. The global route stage buffered 30 of
297 nets with a load over 0.7 ns at the far point of their detour. The
timing ECO changed 8 cells and routed 14 nets again::

    eco_timing: 0 drivers strengthened
    eco_timing: 8 cells added, moved or resized, 14 nets routed again
    eco_timing: antenna round 1, 8 nets over the antenna ratio
    eco_timing: antenna round 2, 1 nets over the antenna ratio
    eco_timing: antenna round 3, 0 nets over the antenna ratio

The flow's final report is therefore trial F's: no pin over 1 ns of slew,
setup at ss +0.420 ns, hold +0.318 ns at ss and +0.054 ns at ff, 86,477
cells and 761,459 um2.

Verdict of the base
-------------------

::

    SIGNOFF PASS scc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  scan_shift_sim: 6204 flops in 8 chains shift exactly their length
    PASS  four_state_sim: every control output known at all 1519 samples after the resets
    FAIL  targets: 4 of 35 targets missed

and, in the release run with the release bars::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS scc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``electrical`` passed 19 of 19, so the slew of the detoured nets (design
review F7) is closed for the base. ``lock`` passed 2 of 2, ``antenna``,
``drc`` (0 violations) and ``lvs`` passed. The recorded run wrote its
figures to ``runs/signoff.csv``; the base's rows of that file now come from
this run, and the ECO revision's rows still from ``eco-3``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - signoff-9
     - signoff-6
   * - Setup slack, func, ss / tt / ff (ns)
     - +0.415 / +2.742 / +3.656
     - +0.386 / +3.074 / +4.097
   * - Hold slack, ss / tt / ff (ns)
     - +0.342 / +0.100 / +0.046
     - +0.336 / +0.091 / +0.031
   * - Setup slack, shift, ss (ns)
     - +19.221
     - +15.162
   * - Clock slew at tt (ps)
     - 121.58
     - 120.71
   * - Power on the workload (mW)
     - 204.9 (SRAMs 99.7)
     - 203.2
   * - IR drop (per rail)
     - 0.062% (1.11 mV)
     - 0.06% (1.1 mV)
   * - Cell area (um2), wire length (mm)
     - 761,459, 4.497
     - 758,131, 4.427

Setup at ss is 29 ps better than in ``signoff-6``, on the same path
(``g_lane[1].u_lane.first[4]`` to ``sum_y[27]``). At tt and ff the worst
setup path is now the read of bank 0's SRAM into
``g_bank[0].u_bank.read_data[14]`` (+2.742 ns at tt, against +3.074 ns for
the worst path of ``signoff-6``): from ``dout1[14]`` (17.8 fF) the data runs
through twelve wire buffers of the repair at global route (``wire30108`` to
``wire30116``, ``wire29686`` to ``wire29688``) to its register
(``paths_scc/setup_func_tt_025C_1v80.txt``). Sign-off reads at most
21.09 fF on bank 0's ``dout1[10]`` against 27.56 fF, and a fanout of 1 on
``dout1[14]``; the 0.11 to 0.13 pF and fanout of 6 that the flow's own
report gave for these pins in ``flow-4`` are not what sign-off measures, and
why they differ was not read. The worst hold
path at ff (+0.046 ns, 15 ps more than in ``signoff-6``) runs from the
register file's write data into the grid writer.
Power is 1.7 mW higher and wire length 1.6% longer than in ``signoff-6``,
from the 30 detour buffers and the repair margin of 30% at global route.

The target table (``runs/signoff-9/targets.txt``) misses the same four
targets as ``signoff-8``: insertion at ss 4.617 to 5.569 ns (at most
5.5 ns), spread 0.951 ns at ss (0.7 ns) and 0.338 ns at ff (0.3 ns), and
the ``pt_*`` port registers 0.435 ns apart at ss (0.37 ns). They stand in
``signoff/pending``.

The ECO half and the stop
-------------------------

The ECO half started at the base's GDS (18:46) on 6 threads, beside the
base's two sign-off runs and its views. Synthesis of the patched RTL ended
at 18:49. ``flow/eco.tcl`` copied the 58 changed gates and the three
``write_bank`` registers, changed 201 cells in its repair before routing,
and routed after 20.1 minutes. Its antenna rounds at the 10% margin then ran
one detailed route each::

    eco: antenna round 1, 54 nets over the antenna ratio
    eco: antenna round 2, 18 nets over the antenna ratio
    eco: antenna round 3, 5 nets over the antenna ratio
    eco: 1 nets left, buffer fallback
    eco: antenna round 1 after the fallback, 0 nets over the antenna ratio
    eco: cells_added 146 cells_moved 37 nets_rerouted 360 cells_removed 6 diodes_added 325 antennas 0 minutes 144.1

That is five detailed routes with pin access over the whole block, whose
pin access alone took 7 min 27 s to 9 min 05 s each on 6 threads beside
the other runs. Its database was written at 21:14, 2 h 28 min after the
base's GDS (2 h 18 min in ``signoff-8``). Against ``eco-3``, the stage adds
146 cells, moves 37 and removes 6 (146, 61 and 6 there), routes 360 nets
again (1,469 counted by ``eco-3``'s sign-off) and adds 325 diodes (735).
``flow/eco_repair.tcl`` then strengthened 4 drivers and routed 55 nets
again, and its first antenna round found 2 nets over the rule and was in
its detailed route when the run was stopped.

The run was stopped by hand at 21:51:22 (the ``make`` process group of
the clone), in that route. It was stopped so that the work could land within the
working period: after the ECO's repair, its report, GDS, its two sign-off
runs (about 75 minutes, as the base's) and its views were still to come,
which would have ended the run about 7 h after its start (estimate, at the
pace of this run), against a budget of 4 h 30 min. So this run gives no ECO sign-off and no release.

ECO antenna trial
-----------------

While the ECO ran, ``flow/eco.tcl`` up to its route ran again in a scratch
folder on 8 threads from this run's base database and ECO netlist, and wrote
its routed database. It found the same 54 nets over the rule. They break it
on met3 (36 nets), met4 (16) and met2 (9). Of the 54, 43 are nets of the
ECO's own repair buffers and copied gates (``net30237`` to ``net30319``, ``eco_net_53_X``),
9 are address nets of banks 0, 1 and 4 that the ECO touched,
and 2 are older nets. One round on that database, each from a fresh
session on 4 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Nets over the rule after one detailed route
   * - V1
     - ``repair_antennas`` at the 10% margin (204 diodes, as the run's
       round 1), then diodes under long wires for the same pins (none
       were placed)
     - 9 (the run's own round 1, in the ECO's session on 6 threads: 18)
   * - V2
     - diodes under long wires alone (``flow/antenna_wire.tcl``, 58
       diodes)
     - 38
   * - V3
     - a second round as V1, on V1's database, on 8 threads
     - 7

V1 and the run's round 1 put in the same 204 diodes and differ in the
session and the thread count of the route that follows, so the gap between
9 and 18 is not shown to come from either. Neither way converges in fewer
rounds than the run's (54, 18, 5, 1 and the fallback): the rounds stay as
they are, and design review F3 stays open. The trial's scripts are in ``runs/signoff-9/eco_trial/``, with the
scratch paths they ran on.
