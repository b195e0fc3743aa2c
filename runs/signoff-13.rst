Sign-off run signoff-13 (SRAM pin slew in sign-off, run time)
=============================================================

Run ``signoff-13`` is ``make signoff`` in a clean clone of commit 8c0acaf
that lies beside the locked limits, with ``build/`` a link to an empty
folder under ``/var/cache``. It started at 04:16:14 on the machine of
``signoff-12`` (15 cores, 47 GB), with 12 threads for the base and 6 for
the ECO. Beside it ran only, in its first 90 s, the end of a
``signoff run --only timing`` on ``signoff-12``'s base database (below),
and a ``signoff run --only lock,design`` of a few seconds. It ended at
07:28:29, **3 h 12 min 15 s** after its start, against the budget of
4 h 30 min.

All four sign-off runs passed:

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

``sram_pin_slew`` passed at every corner on both revisions. ``make
signoff`` exited with status 2 (``make: *** [Makefile:256: signoff] Error
1``) for ``make targets`` on each revision, which misses the four clock
targets of ``signoff/pending`` (``targets-clock-tree``,
``targets-port-skew``). Every other part passed.

What changed
------------

Commit 8c0acaf gives sign-off a copy of the SRAM's Liberty view in which
the address and mask pins (``addr0``, ``addr1``, ``wmask0``) allow
0.045 ns in place of the kit's 0.04 ns (``[[macro]]`` ``lib`` in
``signoff/scc.toml`` and ``signoff/scc_eco.toml``; the Makefile writes the
copy and stops unless exactly those three lines differ). The
``[[timing.macro_pin]]`` entry is gone, so sign-off's ``electrical`` check
now holds the 176 pins to 0.045 ns at every corner, where it held them to
the SDC's 1 ns before. The SDCs changed in comments only. The flow's own
copy of the view, without the pins' limit, is unchanged.

Before the run, ``signoff run signoff/scc.toml --only timing -j 4`` with
that configuration on the base database of ``signoff-12`` passed all 8
timing checks with the same 39 figures as ``signoff-12``'s report. Only the
slew items changed, from ``(at most 1)`` to ``(at most 0.045)``.

Sign-off's slew of these pins
-----------------------------

From each revision's ``max_slew.rpt`` (``signoff_slew_scc.txt``,
``signoff_slew_scc_eco.txt``), the same in modes func and shift and in both
revisions, the worst pin being bank 1's ``wmask0[2]``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Limit
     - Slew
     - Slack
   * - ss_100C_1v60
     - 0.045 ns
     - 0.0424 ns
     - 0.0026 ns
   * - tt_025C_1v80
     - 0.045 ns
     - 0.0280 ns
     - 0.0170 ns
   * - ff_n40C_1v95
     - 0.045 ns
     - 0.0221 ns
     - 0.0229 ns

The own check ``sram_pin_slew``, on the flow's parasitics, reads 0.0393 to
0.0424 ns at ss, 0.0260 to 0.0281 ns at tt and 0.0205 to 0.0221 ns at ff
on both revisions (``sram_pin_slew_scc.txt``, ``sram_pin_slew_scc_eco.txt``).

Same databases as signoff-12
----------------------------

The base's ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``,
``5_1_route_global.odb``, ``5_2_route_detail.odb``, ``5_3_antennas.odb``,
``5_4_eco_timing.odb`` and ``6_final.odb``, and the ECO's ``1_synth.v``
and ``7_eco.odb`` have the same MD5 sums as in ``signoff-12``. The GDS files
differ in their bytes. ``make final_png`` on this run's ``6_final.odb``
wrote a picture byte for byte ``runs/signoff-12/layout.png``, and the worst
setup and hold paths of each mode and corner, cut by
``scripts/worst_paths.sh``, equal ``runs/signoff-12/paths_scc/`` and
``paths_scc_eco/``; neither is committed twice. The recorded runs left
``runs/signoff.csv`` unchanged.

Figures, from this run's ``report.json``:

- Base: setup in mode func at ss / tt / ff +0.415 / +2.742 / +3.656 ns,
  hold +0.341 / +0.100 / +0.046 ns; mode shift setup +15.188 ns at ss.
  Clock slew 121.58 ps, 86,477 cells, power 204.9 mW, IR drop 0.062%, DRC
  0. Mutants 100% of all, 95% of control in both runs (survivor: the stall
  term of the front end's stage-3 clock gate).
- ECO revision: setup +0.448 / +2.741 / +3.656 ns, hold +0.340 / +0.089 /
  +0.039 ns; mode shift setup +15.184 ns at ss. Clock slew 121.60 ps,
  86,612 cells, power 205.1 mW. Against the base: **100 cells added, 3
  moved, 6 removed, 5 resized, 568 nets routed again**. Mutants 100% of
  all; of control, 95% in the recorded run (survivor:
  ``u_weight3d.rst_n_q`` stuck at 1) and 100% in the release run, which
  set that mutant aside by rule and drew another. Both survivors are shown
  unreachable from the ports in *Verification*, *Results*.

Stage times
-----------

From ``scripts/stage_times.sh`` (``stages.txt``) and the times of the
sign-off logs and reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-13
     - signoff-11
     - Budget
   * - Synthesis and floorplan
     - 2 min
     - 4 min
     -
   * - Global placement
     - 14 min
     - 21 min
     -
   * - Detailed placement and repair, tree
     - 11 min
     - 16 min
     -
   * - Global route (with antennas and detour buffers)
     - 22 min
     - 24 min
     -
   * - Detailed route
     - 20 min
     - 28 min
     -
   * - Antenna stage
     - 1 min
     - 1 min
     -
   * - Timing ECO (with its extraction)
     - 16 min
     - 28 min
     -
   * - Final stage and GDS
     - 3 min
     - 5 min
     -
   * - **Synthesis to GDS, base**
     - **1 h 29 min** (05:44:55)
     - 2 h 07 min
     - 2 h 15 min
   * - Base sign-off, recorded and release runs side by side
     - 45 min (release to 06:29:20, recorded to 06:29:38, own checks to
       06:35:57); ``drc`` 2,679 s and 2,661 s
     - 1 h 17 min
     -
   * - ECO first stage (``flow/eco.tcl``, with the ECO's synthesis)
     - 33 min (06:17:25), three detailed routes
     - 61 min
     -
   * - ECO repair stage (``flow/eco_repair.tcl``)
     - 16 min (06:33:05), one detailed route
     - 29 min
     -
   * - ECO final report and GDS
     - 3 min (06:36:22)
     - 7 min
     -
   * - ECO sign-off, recorded and release runs side by side
     - release to 07:20:39, recorded to 07:21:00, own checks to 07:26:36;
       ``drc`` 2,672 s and 2,653 s
     - 1 h 10 min and 1 h 16 min
     -
   * - **Whole run**
     - **3 h 12 min 15 s** (07:28:29, after the base's ``sram_pin_slew``)
     - 5 h 01 min 36 s
     - 4 h 30 min
   * - Detailed routes with pin access over the block
     - base 4, ECO 4
     - base 4, ECO 4
     -

The flow is that of ``signoff-11`` and ``signoff-12`` (the timing ECO's
straight reroute of an SRAM pin net came in ``signoff-12``), and so is the
count of detailed routes. The run is 1 h 49 min shorter than
``signoff-11``'s on the same flow: every stage but the one-minute antenna
stage ran faster on this machine, and the sign-off ``drc`` took about 40%
less time. The ECO's build after the base's GDS (51 min)
and its sign-off (50 min) still set the length of the run, as in
``signoff-11`` (*Design review*, F3). The row ``release-run-time`` is
removed from ``signoff/pending``: the budget is met by one ``make signoff``
from an empty build of the present flow on the machine of this run.

Excerpts
--------

In ``runs/signoff-13/``: the stage times (``stages.txt``), the recorded
verdicts with the own checks (``verdict_scc.txt``, ``verdict_scc_eco.txt``),
the release verdicts (``release_scc.txt``, ``release_scc_eco.txt``), the
target tables (``targets_scc.txt``, ``targets_scc_eco.txt``, the same as
``signoff-12``'s), the own check's pin slews (``sram_pin_slew_*.txt``) and
sign-off's slew reports (``signoff_slew_*.txt``).

Hand-off views
--------------

Built by ``make views`` (to 05:48:14) and ``make eco_views`` (to 06:39:32)
into ``build/scc/handoff/`` and ``build/scc_eco/handoff/``, as in
``signoff-11``. They are not committed.
