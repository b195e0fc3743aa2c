Sign-off run signoff-11 (release 1.0)
=====================================

Run ``signoff-11`` is ``make signoff`` in a clean clone of commit f9388f6
that lies beside the locked limits, with ``build/`` a link to an empty
folder under ``/var/cache``. It started at 09:17:27, in the first minute of
a working period, on the machine of ``signoff-6`` to ``signoff-10``, with
12 threads for the base and 6 for the ECO, and nothing else ran beside it
but the reading of its logs. It ended at 14:19:03, **5 h 01 min 36 s**
after its start.

Both revisions signed off, each in its recorded run and in its release
run:

::

    signoff_scc:     SIGNOFF PASS scc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    release_scc:     SIGNOFF PASS scc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff_scc_eco: SIGNOFF PASS scc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    release_scc_eco: SIGNOFF PASS scc_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  scan_shift_sim: 6204 flops in 8 chains shift exactly their length
    PASS  four_state_sim: every control output known at all 1519 samples after the resets
    FAIL  targets: 4 of 35 targets missed
    PASS  scan_shift_sim: 6207 flops in 8 chains shift exactly their length
    PASS  four_state_sim: every control output known at all 1519 samples after the resets
    FAIL  targets: 4 of 37 targets missed

The hand-off views of both revisions were built (below). ``make signoff``
exited with status 2 (``make: *** [Makefile:243: signoff] Error 1``) for
the one own check that failed, ``make targets``, on each revision: the four
clock targets that stand in ``signoff/pending`` (``targets-clock-tree``,
``targets-port-skew``). Every other part passed. This run is release 1.0,
with those two rows open. The repository carries no tag for it, and the
release is known by its commit, f9388f6.

The run missed its budget of 4 h 30 min by 32 min; the base alone met its
budget of 2 h 15 min (2 h 07 min). See *Stage times*.

Excerpts are in ``runs/signoff-11/``: the stage times (``stages.txt``), the
recorded verdict with the own checks of each revision (``verdict_scc.txt``,
``verdict_scc_eco.txt``), the release verdicts (``release_scc.txt``,
``release_scc_eco.txt``), the target tables (``targets_scc.txt``,
``targets_scc_eco.txt``) and the worst setup and hold path of each mode and
corner (``paths_scc/``, ``paths_scc_eco/``, cut by
``scripts/worst_paths.sh``). The picture of the routed base, ``make
final_png`` on this run's ``6_final.odb``, is byte for byte
``runs/signoff-9/layout.png`` and is not committed twice.

Stage times
-----------

From ``scripts/stage_times.sh`` (``runs/signoff-11/stages.txt``) and the
times of the sign-off logs and reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-11
     - signoff-9
     - Budget
   * - Synthesis and floorplan
     - 4 min
     - 4 min
     -
   * - Global placement
     - 21 min
     - 23 min
     -
   * - Detailed placement and repair, tree
     - 16 min
     - 18 min
     -
   * - Global route (with antennas and detour buffers)
     - 24 min
     - 29 min
     -
   * - Detailed route
     - 28 min
     - 29 min
     -
   * - Antenna stage
     - 1 min
     - 1 min
     -
   * - Timing ECO (with its extraction)
     - 28 min
     - 29 min
     -
   * - Final stage and GDS
     - 5 min
     - 5 min
     -
   * - **Synthesis to GDS, base**
     - **2 h 07 min** (11:24:20)
     - 2 h 17 min
     - 2 h 15 min
   * - Base sign-off, recorded and release runs side by side
     - release run 1 h 17 min (to 12:41:08), recorded run 1 h 17 min
       (to 12:41:37) and own checks to 12:51:36; ``drc`` 4,628 s and
       4,579 s
     - 1 h 10 min and 1 h 19 min
     -
   * - ECO first stage (``flow/eco.tcl``, with the ECO's synthesis)
     - 61 min (12:25:21), three detailed routes
     - 149 min, five detailed routes
     -
   * - ECO repair stage (``flow/eco_repair.tcl``)
     - 29 min (12:54:33), one detailed route
     - stopped in it
     -
   * - ECO final report and GDS
     - 7 min (13:01:27)
     -
     -
   * - ECO sign-off, recorded and release runs side by side
     - recorded run 1 h 10 min (to 14:11:23) and own checks to 14:19:02;
       release run 1 h 16 min (to 14:17:17); ``drc`` 4,181 s and 4,522 s
     -
     -
   * - **Whole run**
     - **5 h 01 min 36 s**
     - stopped at 5 h 22 min
     - 4 h 30 min
   * - Detailed routes with pin access over the block
     - base 4, ECO 4
     - base 4, ECO 6 (the last stopped)
     -

What sets the whole run's length, from the times above:

- The ECO's database is built after the base's GDS and before its sign-off
  can start: 1 h 37 min (11:24 to 13:01). The first stage's three detailed
  routes (the ECO's route, then two antenna rounds of 7 nets and 1 net,
  each a whole-block route with pin access) and the repair stage's one
  route take most of it (*Design review*, F3, still open).
- Each revision's sign-off is bound by the command's ``drc``: 70 to 77 min
  of the 70 to 77 min that each revision's two runs take side by side.
  The base's sign-off overlaps the ECO's build, so the ECO's ``drc`` is on
  the critical path and the base's is not.
- The run is the ECO's build and sign-off after the base: 2 h 07 min + 1 h
  37 min + 1 h 18 min. The ECO's first stage spent 34.6 of its 56.5 min
  after its route (its two antenna rounds and its reports), and the ECO
  sign-off's ``drc`` took 70 to 75 min on 5 jobs beside a second run,
  against 50 min in ``eco-5`` with no second run beside it. Those two are
  where the 32 min over budget can come from; neither was changed for this
  run.

The ``release-1.0`` row in ``signoff/pending`` is replaced by
``release-run-time``, which holds these figures: the budget has now been
missed by ``signoff-7`` (estimate), ``signoff-8``, ``signoff-9`` and this
run, each after a different change to the flow.

The base
--------

The base is the database of ``signoff-9``: ``4_cts.odb`` and
``5_3_antennas.odb`` have the same MD5 sums as in ``signoff-9`` and
``signoff-10``, and the recorded run wrote to ``runs/signoff.csv`` the
same 18 figures of the base that the file held from ``signoff-9``
(``git diff`` shows no base row changed). Its figures are therefore
``signoff-9``'s (``runs/signoff-9.rst``); from this run's ``report.json``:

- Setup in mode func at ss / tt / ff: +0.415 / +2.742 / +3.656 ns; hold
  +0.342 / +0.100 / +0.046 ns. Mode shift: setup +15.188 ns at ss.
- Clock slew 121.58 ps at tt, power 204.9 mW (99.7 mW of it in the SRAMs),
  IR drop 0.062% (1.11 mV), DRC 0, 86,477 cells, 761,459 um2, wire
  4.497 m.
- Mutants 100% of all, 90% of control: the two control survivors are the
  stall term of the front end's stage-3 clock gate and
  ``u_weight3d.rst_n_q`` stuck at 1, both shown unreachable from the ports
  in *Verification*, *Results*.

The ECO revision
----------------

The ECO's synthesised netlist and its final database ``7_eco.odb`` have the
same MD5 sums as those of run ``eco-5`` (commit 6c8491c on a copy of
``signoff-9``'s base, 4 threads), though this run's ECO ran on 6 threads.
So the figures are ``eco-5``'s, now made by one ``make signoff`` from an
empty build:

- ``flow/eco.tcl``: 52 cells copied, 3 new registers made as scan twins,
  35 tap buffers, repair of 157 open nets with no base register resized,
  routed after 21.9 min, antenna rounds of 7, 1 and 0 nets; its count:
  100 cells added, 168 nets routed again, 6 removed, 38 diodes, 56.5 min.
- ``flow/eco_repair.tcl``: 20 drivers strengthened over four rounds, 61
  nets routed again, no net over the antenna ratio; 25.1 min.
- Sign-off's count against the base: **100 cells added, 3 moved, 6 removed,
  5 resized, 584 nets routed again** (goals: at most 150 added, 300 moved).
- Setup in mode func at ss / tt / ff: **+0.448** / +2.741 / +3.656 ns; hold
  +0.341 / +0.089 / +0.040 ns. Mode shift: setup +15.184 ns at ss. The
  worst setup path at ss is the base's, in a lane
  (``paths_scc_eco/setup_func_ss_100C_1v60.txt``).
- Clock slew 121.60 ps, power 205.1 mW, IR drop 0.062%, DRC 0, 86,609
  cells, 762,755 um2, wire 4.520 m. Mutants 100% of all, 90% of control,
  with the same two survivors as the base.
- The four-state simulation of the ECO revision passes in this run, on the
  patch with masks (commit c09fcc1); ``eco-5`` could not compile it on the
  older patch.

The recorded run of ``scc_eco`` wrote its figures to ``runs/signoff.csv``;
the ECO's rows there now come from this run (before, from ``eco-3``).

Targets
-------

``make targets`` misses the same four clock targets on each revision as in
``signoff-9`` and ``eco-5`` (``targets_scc.txt``, ``targets_scc_eco.txt``):
base insertion 4.617 to 5.569 ns and spread 0.951 ns at ss, spread
0.338 ns at ff, ``pt_*`` registers 0.435 ns apart at ss; ECO 4.618 to
5.569 ns, 0.951 ns, 0.339 ns and 0.432 ns. Every other target is met.

Hand-off views
--------------

Built by ``make views`` (11:30:00) and ``make eco_views`` (13:07:18) into
``build/scc/handoff/`` and ``build/scc_eco/handoff/``: GDS, the routed
netlist and the netlist with power pins, SPEF at ss, tt and ff, the layout
abstract ``scc.lef``, a Liberty model for each of ``ss_100C_1v60``,
``tt_025C_1v80`` and ``ff_n40C_1v95`` (each written in a session of its
own), and the two SDC files ``scc_func.sdc`` and ``scc_shift.sdc``. They
are not committed.
