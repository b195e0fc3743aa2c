Sign-off run signoff-5
======================

Run ``signoff-5`` is ``make signoff THREADS=8`` in a clean clone of commit
c2c8041. Its ``build/`` held a copy of the build of run ``signoff-4``, which
``make signoff`` had made from an empty ``build/`` in a clean clone of
534523a. The content stamps of every stage up to the timing ECO were equal,
so make kept them. It ran the final stage again (with the antenna step of
commits 0bcbd62 and c2c8041), then the extraction, the final report and the
GDS (8 minutes together), the whole ``signoff run signoff/scc.toml -j 8
--record`` (22 min, DRC 22 min of it, side by side with the rest), the three
own checks, and the ECO revision on this database (run ``eco-2``). A
``make signoff`` from an empty ``build/`` on c2c8041 has not been run. It
runs the same scripts at the same thread count, so it should give the same
database, but no run has shown this. Excerpts are in ``runs/signoff-5/``: the
verdict, the first setup and hold path of each mode and corner, the target
table, the flow's own reports (``flow.txt``), the setup slack on the inputs
of the ECO's compare (``eco_room.txt``) and the picture (``layout.png``).

Verdict
-------

::

    SIGNOFF PASS scc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  scan_shift_sim: 6204 flops in 8 chains shift exactly their length
    PASS  four_state_sim: every control output known at all 1519 samples after the resets
    FAIL  targets: 3 of 35 targets missed

The base revision passes sign-off. The own target script misses the three
clock tree targets of ``signoff/pending`` (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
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

The antenna step
----------------

The final stage checked the antennas of the whole block, found
``net29505`` (run ``signoff-4``) over the ratio, put five diodes under its
met1 wire and routed it again::

    finish: 1 nets over the antenna ratio
    antenna wire diodes: 5 on net29505
    finish: 0 nets over the antenna ratio after the wire diodes

Its first try stopped on ``DPL-0033``: the placement padding of tie and
``and2_0`` cells, which the step set while the diodes were legalised, was
still set when the rows were filled and checked (six padding misses). The
step now clears it after legalising (commit c2c8041).

Clock tree targets
------------------

The same three misses as in ``signoff-4`` (``runs/signoff-5/targets.txt``):
``clk`` insertion at ss 4.639 to 5.528 ns against at most 5.50 ns, its
spread 0.889 ns against 0.70 ns, and the ``pt_*`` port registers 0.396 ns
apart against 0.37 ns. The spread at ff is met (0.296 ns against 0.30 ns).
They stay in ``signoff/pending``, with their three attempts.

Room for the ECO's compare
--------------------------

``make eco_room`` (``runs/signoff-5/eco_room.txt``): setup slack at ss of
+1.563 ns at ``u_stall.stall_q/D``, +1.672 ns at the ``clu_ready``
register's D, +6.314 ns at the worst ``addr1`` pin and +6.888 ns at the
worst ``csb1`` pin.

Release bars
------------

``signoff run signoff/scc.toml --release`` on this database, in the same
clone on commit 104e10f, passed 30 checks, the record among them
(``runs/signoff-5/release.txt``).
