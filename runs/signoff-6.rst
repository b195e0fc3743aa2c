Sign-off run signoff-6
======================

Run ``signoff-6`` is ``make signoff THREADS=8`` in a clean clone of commit
2b2240c, with ``build/`` a link to an empty folder, started at 15:32. Make
built the base revision from synthesis to GDS in 5 h 13 min (synthesis
3 min, global placement 19 min, with the CI run of the same commit on the machine for its first 10 minutes, detailed routing 28 min, antenna rounds
50 min, timing ECO 2 h 45 min, final stage and GDS 16 min). It then ran
``signoff run signoff/scc.toml -j 8 --record`` (1 h 12 min, DRC 68 min of it) and the three own
checks, side by side with the ECO revision on this database. The ECO half
synthesised the patched RTL and had run ``flow/eco.tcl`` for two minutes
when it was stopped by hand at 20:50, since at this machine's pace (below)
the whole run would have taken about 8 h 30 min. Its cores went to the release
run below. This run therefore has no ECO record, and it did not reach the
hand-off views, which ``make signoff`` builds after both sign-offs; the last
views are those of runs ``signoff-5`` and ``eco-3``. Excerpts are in ``runs/signoff-6/``:
the verdict, the first setup and hold path of each mode and corner, the
target table, the flow's own reports (``flow.txt``), the setup slack on the
inputs of the ECO's compare (``eco_room.txt``) and the picture
(``layout.png``).

This machine took about twice as long as the one of run ``signoff-4`` for
the same stages (2 h 18 min to GDS there). In the detailed routes of the
timing ECO and its antenna rounds, the late passes, which work on a few
violations in one area, ran on one thread: in the ECO's main route, 14 min
40 s and 10 min 48 s of the 45 min were such passes (``eco_timing.log``,
cpu time equal to elapsed time).

Every stage gave the same result as in runs ``signoff-4`` and
``signoff-5``, which were made on another machine of the same kind: the
tree stage's balance and split lines, the antenna rounds (868, 96 and 11
nets, then two buffers), the timing ECO (307 cells added, moved or resized,
952 nets routed again) and the final stage's diodes under ``net29505``
(``flow.txt``). The routed database gives the same picture, byte for
byte, as that of ``signoff-5`` (``layout.png``), and ``make eco_room`` the
same slack. The sign-off figures equal those of ``signoff-5``:
``--record`` wrote the same 18 figures to ``runs/signoff.csv``, and the first
setup and hold path of each mode and corner is the same, line for line.

Verdict
-------

The whole check list is in ``runs/signoff-6/verdict.txt``::

    SIGNOFF PASS scc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  scan_shift_sim: 6204 flops in 8 chains shift exactly their length
    PASS  four_state_sim: every control output known at all 1519 samples after the resets
    FAIL  targets: 3 of 35 targets missed

The base revision passes sign-off. The own target script misses the three
clock tree targets of ``signoff/pending`` (below).

The ``lock`` check reads not applicable, since the clean clone did not lie
beside the folder that holds the locked limits. ``signoff/scc.limits.toml``
of that clone is byte for byte the file of the working checkout, where
``signoff run signoff/scc.toml --only lock`` passed (2 of 2 items), and the
release run below compared it too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6
   * - Setup slack, func, ss / tt / ff
     - +0.386 / +3.074 / +4.097 ns
   * - Setup slack, shift, ss / tt / ff
     - +15.162 / +19.904 / +21.799 ns
   * - Hold slack, both modes, ss / tt / ff
     - +0.336 / +0.091 / +0.031 ns
   * - Slew, capacitance, fanout
     - 19 of 19 items
   * - Clock slew at tt
     - 120.71 ps, none over 150 ps
   * - Clock latency, register skew, port skew (sign-off)
     - 5.022 ns, 0.893 ns, 0.280 ns
   * - Antennas
     - none (1 of 1 items)
   * - Router violations, DRC, LVS
     - 0, 0, clean (10 of 10)
   * - IR drop
     - 0.06% (1.1 mV)
   * - Power on the workload
     - 203.2 mW, 29.0 mW of it in the clock network, 99.7 mW in the SRAMs
   * - Cells, cell area, utilisation
     - 88,292 placed, 758,131 um2, 50.6% of the core with the macros
   * - Cells at synthesis
     - 67,413

Clock tree targets
------------------

The same three misses as in ``signoff-4`` and ``signoff-5``
(``runs/signoff-6/targets.txt``): ``clk`` insertion at ss 4.639 to 5.528 ns
against at most 5.50 ns, its spread 0.889 ns against 0.70 ns, and the
``pt_*`` port registers 0.396 ns apart against 0.37 ns. The spread at ff is
met (0.296 ns against 0.30 ns). They stay in ``signoff/pending``, with
their three attempts.

Room for the ECO's compare
--------------------------

``make eco_room`` (``runs/signoff-6/eco_room.txt``): setup slack at ss of
+1.563 ns at ``u_stall.stall_q/D``, +1.672 ns at the ``clu_ready``
register's D, +6.314 ns at the worst ``addr1`` pin and +6.888 ns at the
worst ``csb1`` pin, as in ``signoff-5``. The ECO's compare feeds the stall
register's D and reads the ``addr1`` pins, so it has these margins to use.

Release bars
------------

``signoff run signoff/scc.toml --release -j 6 --out
build/signoff/scc_release`` was started on this database, in the same clone
and on the same commit, with the clone now beside the locked limits. It
passed 27 checks, ``lock`` among them (2 of 2), with none failed, and was
stopped by hand at 21:53 during ``drc``, to leave the machine to the
recorded run (``runs/signoff-6/release.txt``). It gave no verdict, so the
release bars are not passed on this run.
