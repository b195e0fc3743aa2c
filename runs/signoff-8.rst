Sign-off run signoff-8
======================

Run ``signoff-8`` is ``make signoff`` in a clean clone of commit bc4ceda
that lies beside the locked limits, with ``build/`` a link to an empty
folder, started at 05:30:12 on the machine of ``signoff-6`` and
``signoff-7``. It is the first run of the flow change of runs ``flow-3``
(antennas on the global routes, the timing ECO on extracted parasitics with
one route, antenna rounds at a 10% margin, 12 threads, record and release
runs side by side). During the base build an ECO trial of ``flow-3`` ran on
3 threads beside it, and trial A's detailed route for its first 5 minutes.

The base reached GDS in 2 h 02 min. Its flow report then showed two nets
over the 1 ns slew limit, and the recorded sign-off run failed ``electrical``
on them (below). The fix is commit e6d3f1a. The base's release run was
stopped by hand 4 minutes in, to leave its cores to trial D of that fix.
Excerpts are in ``runs/signoff-8/``: the stage times (``stages.txt``), the
base's verdict and own checks (``verdict.txt``), the target table
(``targets.txt``), the worst setup path at ss and hold path at ff of the
functional mode (``setup_func_ss_100C_1v60.txt``,
``hold_func_ff_n40C_1v95.txt``) and the picture of the routed base
(``layout.png``).

Stage times
-----------

From ``scripts/stage_times.sh`` (``runs/signoff-8/stages.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-8
     - signoff-7
     - signoff-4 (earlier machine)
   * - Synthesis and floorplan
     - 4 min
     - 3 min
     -
   * - Global placement
     - 23 min
     - 21 min
     - 9 min
   * - Detailed placement and repair, tree
     - 17 min
     - 16 min
     -
   * - Global route (with antennas)
     - 22 min
     - 17 min
     -
   * - Detailed route
     - 25 min
     - 31 min
     - 15 min
   * - Antenna stage
     - 1 min
     - 50 min
     - 23 min
   * - Timing ECO (with its extraction)
     - 25 min
     - 2 h 31 min
     - 73 min
   * - Final stage and GDS
     - 5 min
     - 17 min
     -
   * - Synthesis to GDS
     - 2 h 02 min
     - 5 h 06 min
     - 2 h 18 min
   * - Detailed routes with pin access over the block
     - 4
     - 13
     - 13

Global placement, placement and the tree gave the same results as in
``signoff-7`` on 12 threads as on 8 (the same global route report as trial
A of ``flow-3``). The time went down where the routes went: one detailed
route, three in the timing ECO (its own and two antenna rounds), none in
the antenna and final stages.

The base build
--------------

Antenna repair on the global routes put in 654 jumpers and 5,627 diodes::

    [INFO GRT-0012] Found 1311 antenna violations.
    [INFO GRT-0302] Inserted 575 jumpers for 538 nets.
    [INFO GRT-0012] Found 824 antenna violations.
    [INFO GRT-0015] Inserted 3990 diodes.

After the detailed route 128 nets broke the rule, against 868 in
``signoff-7``. The antenna stage put diodes on them, and the timing ECO
changed 39 cells and routed 81 nets again (307 and 952 in ``signoff-7``)::

    eco_timing: 10 drivers strengthened
    eco_timing: 39 cells added, moved or resized, 81 nets routed again
    eco_timing: antenna round 1, 11 nets over the antenna ratio
    eco_timing: antenna round 2, 1 nets over the antenna ratio
    eco_timing: antenna round 3, 0 nets over the antenna ratio

The final stage found no net over the rule and routed nothing. The final
database holds 5,889 diodes (7,915 in ``signoff-7``).

.. list-table::
   :header-rows: 1

   * - Flow report of the final database
     - signoff-8
     - signoff-7
   * - Setup WNS at ss, fast corner (ns)
     - +0.368, +4.212
     - +0.387, +4.113
   * - Hold WNS at ss, ff (ns)
     - +0.340, +0.050
     - +0.338, +0.039
   * - Cells with diodes, cell area (um2)
     - 86,267, 755,586
     - 88,292, 758,131
   * - Pins over 1 ns of slew at ss
     - 16 on 2 nets
     - 0

The failing slew
----------------

Two nets end over the limit at ss: the one into ``place26401/A`` at
1.784 ns and the read data net ``g_bank[5].u_bank.read_data[14]`` at
1.37 ns. Both carry a dozen diodes of the global route's antenna repair. The
global route stage repaired slew before that repair and only setup after
it, so its last report held 220 pins over 1 ns, up to 3.82 ns on nets with
many diodes. The timing ECO's repair on extracted parasitics brought them
down from up to 2.62 ns, and the strongest driver did not bring these two
under 1 ns. Commit e6d3f1a repairs slew, capacitance, setup and hold once
more after the diodes.

Verdict of the base
-------------------

::

    SIGNOFF FAIL scc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
            fail slew/func/ss_100C_1v60: 16 pins over; worst place26401/A 1.784 ns (at most 1)
    PASS  scan_shift_sim: 6204 flops in 8 chains shift exactly their length
    PASS  four_state_sim: every control output known at all 1519 samples after the resets
    FAIL  targets: 4 of 35 targets missed

Sign-off's slew figures are the flow's own, pin for pin. Every other check
passed, ``lock`` (2 of 2), ``antenna``, ``drc`` (53 min) and ``lvs`` among
them, so the jumpers and diodes of the global route left no DRC, LVS or
antenna fault. The run wrote its figures to ``runs/signoff.csv`` of the
clone. They are not committed, since the base did not pass, and the file
keeps those of ``signoff-6``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - signoff-8
     - signoff-6
   * - Setup slack, func, ss / tt / ff (ns)
     - +0.364 / +3.231 / +4.195
     - +0.386 / +3.074 / +4.097
   * - Hold slack, ss / tt / ff (ns)
     - +0.340 / +0.113 / +0.048
     - +0.336 / +0.091 / +0.031
   * - Clock latency, register skew, port skew (ns)
     - 5.010, 0.933, 0.281
     - 5.022, 0.893, 0.280
   * - Clock slew at tt (ps)
     - 120.68
     - 120.71
   * - Power on the workload (mW)
     - 203.6
     - 203.2
   * - Cell area (um2), wire length (mm)
     - 755,586, 4.463
     - 758,131, 4.427

Setup at ss is 22 ps lower than in ``signoff-6``, on the same path, and
power 0.4 mW higher, from the 30% slew margin at global route and 0.8% more
wire. The clock tree stage is the same as before, and its routing is not:
the register skew at ss grew from 0.893 to 0.933 ns, and the target script
now misses four targets, the spread at ff (0.328 ns against 0.3 ns) among
them (``targets.txt``, ``signoff/pending``).

The ECO stages and the stop
---------------------------

The ECO half started at the base's GDS on 6 threads. ``flow/eco.tcl``
changed 201 cells before routing and routed in 14.8 minutes, and then its
antenna rounds at the 10% margin ran one detailed route each::

    eco: antenna round 1, 53 nets over the antenna ratio
    eco: antenna round 2, 18 nets over the antenna ratio
    eco: antenna round 3, 5 nets over the antenna ratio
    eco: 1 nets left, buffer fallback

Its database was written at 09:50, 2 h 18 min after the base's GDS, and
``flow/eco_repair.tcl`` then routed 124 nets again. The run was stopped by
hand at 10:20 in that stage, so it has no ECO database, ECO sign-off, views
or release. The ECO's antenna rounds are its largest cost and stay open.

Trial D of ``flow-3`` ran commit e6d3f1a from this run's tree database.
Its last global route report held 25 pins over 1 ns (220 before), the timing
ECO changed 3 cells and routed 6 nets, and its final report still shows two
nets over the limit, at 1.19 and 1.08 ns at ss (``place24697/A`` and
``place24665/A``, each with a row of diodes). Setup at ss reads +0.355 ns and
hold at ff +0.062 ns there. The slew of nets that carry many diodes is
therefore not yet closed.
