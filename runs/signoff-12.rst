Sign-off run signoff-12 (SRAM pin slew)
=======================================

Run ``signoff-12`` holds the 176 SRAM address and mask pins (``addr0``,
``addr1``, ``wmask0``) to 0.045 ns of slew and signs off both revisions
again. It ran in a clean clone of the project beside the locked limits, with
``build/`` a link to an empty folder under ``/var/cache``, on a machine with
15 cores and 47 GB, 12 threads for the base and 6 for the ECO.

Cause and fix
-------------

The SRAM view limits these pins to 0.04 ns, which no sky130_fd_sc_hd driver
meets at ss. Sign-off lists them under ``[[timing.macro_pin]]`` and so holds
them to the SDC's limit, which was the block's 1 ns. We first gave the pins
their own limit in the SDC (commit de19746). The flow stopped at the
floorplan:

::

    [ERROR STA-0100] unsupported object type Pin.
    Error: func.sdc, 39 STA-0100

The timer takes ``set_max_transition`` only on the design, its ports and
clocks. So the SDCs keep 1 ns, and the own check ``sram_pin_slew`` holds the
pins to 0.045 ns at ss, tt and ff on the final database of each revision
(commit 221317b). The row ``sram-pin-slew`` in
``signoff/pending`` records that sign-off cannot do it.

The base built from commit 67bf715 (synthesis at 23:16, GDS at 00:22)
failed the new check at ss, run from the working tree before the check was
committed (the nominal parasitics were not yet written, so its tt session
failed with ``cannot read``):

::

    FAIL  sram_pin_slew ss_100C_1v60: 176 pins, 0.0393 to 0.0501 ns, worst g_bank\[0\].u_bank.u_sram/addr1[1], limit 0.045 ns, 1 over
    PASS  sram_pin_slew ff_n40C_1v95: 176 pins, 0.0205 to 0.0247 ns, worst g_bank\[0\].u_bank.u_sram/addr1[1], limit 0.045 ns, 0 over

Bank 0's ``addr1[1]`` net carried 10.2 fF against 1.0 to 1.7 fF for its
neighbours. Its clkinv_16 sits 10.6 um from the pin, but the global route
went 55 um west along the row of pin cells and back on met3, and detailed
routing kept a 21 um detour. Two trials on that routed database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst pin at ss
     - Router's violations after the route
   * - As built
     - 0.0501 ns (``addr1[1]``)
     - 0
   * - The net's wire removed, incremental global route, detailed route
     - 0.0601 ns (the same detour)
     - 0
   * - The same, with the net's guides replaced by one box per layer, li1
       to met4, over the 2 x 2 gcells between driver and pin
     - 0.0424 ns (``wmask0[2]`` of bank 1)
     - 0

The trials ran ``runs/signoff-12/route_trial.tcl`` (``OVERRIDE`` 0 and 1)
from the project's root with the environment of ``make`` at commit 67bf715,
``THREADS=6`` and ``IN_DB=build/scc/5_4_eco_timing.odb`` of that commit's
build. Each routed database was extracted with ``flow/extract.tcl`` (maximum
RC) and measured with ``scripts/sram_pin_slew.tcl`` at ss. The script is
kept for the record and is not part of the flow.

The timing ECO stage now does the second (commit 221317b): a pin over
0.043 ns at ss on the extracted parasitics is routed again inside such a
box. ``make gds`` on that commit redid the stage from the routed database
(``5_4_eco_timing.odb`` at 00:52, GDS at 00:54). The stage found one pin:

::

    eco_timing: g_bank\[0\].u_bank.u_sram/addr1[1] reads 0.0500 ns at ss and is routed again straight
    eco_timing: g_bank\[0\].u_bank.addr1_pin\[1\] guided in 627.9 1531.8 648.6 1552.5 um
    eco_timing: 1 SRAM pin nets routed again straight

Then ``make signoff`` on 221317b built the ECO revision on that base and
signed off both. It started at 00:55 and ended at 02:25:40 with status 2.

Verdicts
--------

::

    signoff_scc:     SIGNOFF FAIL scc (not signed off): 28 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults, record
    release_scc:     SIGNOFF PASS scc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff_scc_eco: SIGNOFF PASS scc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    release_scc_eco: SIGNOFF PASS scc_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff_scc, run again alone (02:31 to 03:08):
                     SIGNOFF PASS scc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base's recorded run lost its ``routing`` check to the kernel's
out-of-memory killer (``openroad exited with -9``; ``dmesg``: ``Out of
memory: Killed process 4781 (openroad.bin)``, 11.2 GB, at 01:13), while
the base's two sign-off runs and the ECO's first stage ran side by side. Its 28 other checks passed, and the release run on the same database
passed all 30. The recorded run was then run again alone in the clone
(``signoff run signoff/scc.toml -j 8 --record``, from 02:31), see the last
line above.

Own checks, from the logs of ``make signoff``:

::

    PASS  scan_shift_sim: 6204 flops in 8 chains shift exactly their length
    PASS  four_state_sim: every control output known at all 1519 samples after the resets
    FAIL  targets: 4 of 35 targets missed
    PASS  scan_shift_sim: 6207 flops in 8 chains shift exactly their length
    PASS  four_state_sim: every control output known at all 1519 samples after the resets
    FAIL  targets: 4 of 37 targets missed
    sram_pin_slew_scc:
    PASS  sram_pin_slew ss_100C_1v60: 176 pins, 0.0393 to 0.0424 ns, worst g_bank\[1\].u_bank.u_sram/wmask0[2], limit 0.045 ns, 0 over
    PASS  sram_pin_slew tt_025C_1v80: 176 pins, 0.0260 to 0.0281 ns, worst g_bank\[1\].u_bank.u_sram/wmask0[2], limit 0.045 ns, 0 over
    PASS  sram_pin_slew ff_n40C_1v95: 176 pins, 0.0205 to 0.0221 ns, worst g_bank\[1\].u_bank.u_sram/wmask0[2], limit 0.045 ns, 0 over
    sram_pin_slew_scc_eco:
    PASS  sram_pin_slew ss_100C_1v60: 176 pins, 0.0393 to 0.0424 ns, worst g_bank\[1\].u_bank.u_sram/wmask0[2], limit 0.045 ns, 0 over
    PASS  sram_pin_slew tt_025C_1v80: 176 pins, 0.0260 to 0.0281 ns, worst g_bank\[1\].u_bank.u_sram/wmask0[2], limit 0.045 ns, 0 over
    PASS  sram_pin_slew ff_n40C_1v95: 176 pins, 0.0205 to 0.0221 ns, worst g_bank\[1\].u_bank.u_sram/wmask0[2], limit 0.045 ns, 0 over

``make targets`` misses the same four clock targets as release 1.0 on each
revision (``targets-clock-tree``, ``targets-port-skew`` in
``signoff/pending``). Sign-off's ``electrical`` passes 19 of 19 items on
both revisions and notes that the 176 listed macro pins are held to the
SDC's limits in place of their own.

Worst SRAM pin slew
-------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Limit
     - Base, first build (67bf715)
     - Base (221317b)
     - ECO (221317b)
   * - ss_100C_1v60
     - 0.045 ns
     - 0.0501 ns
     - 0.0424 ns
     - 0.0424 ns
   * - tt_025C_1v80
     - 0.045 ns
     - not measured
     - 0.0281 ns
     - 0.0281 ns
   * - ff_n40C_1v95
     - 0.045 ns
     - 0.0247 ns
     - 0.0221 ns
     - 0.0221 ns

The worst pin of both revisions is ``wmask0[2]`` of bank 1 at every corner,
and 133 of the 176 pins read over the view's 0.04 ns at ss. Each corner's
first five pins are in ``runs/signoff-12/sram_pin_slew_*.txt``. Sign-off's
``electrical`` check, with its own extraction and its limit of 1 ns on these
pins, names the same worst pin in all four runs: 0.0424 ns at ss, 0.02805 ns
at tt and 0.02208 ns at ff (items ``slew/func/CORNER`` of ``report.json``).

Against release 1.0
-------------------

The base's sign-off figures equal those of ``signoff-11`` but for 1 ps of
hold at ss: setup in mode func +0.415 / +2.742 / +3.656 ns at ss / tt / ff,
hold +0.341 (was +0.342) / +0.100 / +0.046 ns, shift setup +15.188 ns at
ss, clock slew 121.58 ps, power 204.9 mW, IR drop 0.062%, 86,477 cells,
761,459 um2. The wire length moved from 4.4975 m to 4.49745 m in
``runs/signoff.csv``. Mutants: 100% of all
and 95% of control, with one survivor (the stall term of the front end's
stage-3 clock gate). The other control survivor of ``signoff-11``,
``u_weight3d.rst_n_q`` stuck at 1, was set aside by the command's rule in
this run.

The ECO revision, built again on this base:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-11``
     - ``signoff-12``
   * - Setup, func, ss / tt / ff
     - +0.448 / +2.741 / +3.656 ns
     - +0.448 / +2.741 / +3.656 ns
   * - Hold, func, ss / tt / ff
     - +0.341 / +0.089 / +0.040 ns
     - +0.340 / +0.089 / +0.039 ns
   * - Against the base
     - 100 added, 3 moved, 6 removed, 5 resized, 584 nets routed again
     - 100 added, 3 moved, 6 removed, 5 resized, 568 nets routed again
   * - Cells, cell area
     - 86,609, 762,755 um2
     - 86,612, 762,737 um2
   * - Wire length
     - 4.520 m
     - 4.521 m
   * - Clock slew, power, IR drop
     - 121.60 ps, 205.1 mW, 0.062%
     - 121.60 ps, 205.1 mW, 0.062%
   * - Mutants, all and control
     - 100%, 90%
     - 100%, 100%

The worst setup and hold paths of the ECO revision are in
``runs/signoff-12/paths_scc_eco/``, and those of the base, from its
recorded run made again, in ``runs/signoff-12/paths_scc/``. The verdicts
with their notes are in ``verdict_scc.txt`` (the recorded run made again),
``verdict_scc_first.txt`` (the first recorded run with the own checks),
``verdict_scc_eco.txt``, ``release_scc.txt`` and ``release_scc_eco.txt``,
and the target tables in ``targets_scc.txt`` and ``targets_scc_eco.txt``.
The picture of the routed base is ``runs/signoff-12/layout.png`` (``make
final_png``).

Stage times
-----------

From ``scripts/stage_times.sh`` (``runs/signoff-12/stages.txt``). This
machine is faster than that of ``signoff-11``:

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-12
     - signoff-11
   * - Synthesis to GDS, base (first build)
     - 1 h 06 min (23:16 to 00:22)
     - 2 h 07 min
   * - Timing ECO again, final stage and GDS
     - 17 min (00:37 to 00:54)
     -
   * - ECO first stage
     - 29 min, three detailed routes
     - 61 min
   * - ECO repair stage, report and GDS
     - 15 min
     - 36 min
   * - Base sign-off, recorded and release runs side by side
     - 39 min (release, to 01:34) and 43 min with the own checks
       (recorded, to 01:38); ``drc`` 2,239 s in the recorded run
     - 77 min each
   * - ECO sign-off, recorded and release runs side by side
     - 37 min (release, to 02:16) and 45 min with the own checks
       (recorded, to 02:24)
     - 70 and 76 min

The run was not one ``make signoff`` from an empty ``build/``, so it does
not measure the run-time budget, which stays open as
``release-run-time``.

What was not done
-----------------

- Sign-off itself does not hold the SRAM pins to 0.045 ns (row
  ``sram-pin-slew``).
- The own check reads the flow's extracted parasitics, not sign-off's.
- The run's base database was not compared with that of ``signoff-11``,
  which was not on this machine. Only the figures above were compared.

Commit bba619d changes the comments of ``flow/eco_timing.tcl``. ``make gds``
on it in this run's build (03:08 to 03:25) redid the timing ECO stage, with
the same log lines as above, and wrote ``5_4_eco_timing.odb`` with the same
MD5 sum as at 221317b (``e0884a98db4b5d90c09560798975edc9``). The final
stage and the GDS were therefore not redone (``6_final.odb``
``a2a2f7dd7b7aa3209ca43f97f328f1ce``).
