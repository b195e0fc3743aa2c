ECO run eco-2
=============

Run ``eco-2`` is the ECO branch of the ``make signoff`` of run ``signoff-5``
(commit c2c8041, ``ECO_THREADS=6``) on that run's routed base database:
synthesis of the patched RTL, ``flow/eco.tcl``, extraction, the sizing
repair ``flow/eco_repair.tcl``, the final report, the GDS and ``signoff run
signoff/scc_eco.toml -j 6 --record``. The flow's reports found pins over the
slew limit, and the sign-off run confirmed them. It was stopped after 19
checks, with DRC, LVS, routing, IR drop, mutants, RTL and goals still
running, so that the fix could run in its place (run ``eco-3``). Excerpts
are in ``runs/eco-2/``: the checks that had ended (``verdict.txt``), the
worst slacks of the sign-off timing reports (``slack.txt``) and the flow's
own reports (``flow.txt``).

What the scripts did
--------------------

::

    eco: 2 inputs change, 58 cells copied from the ECO netlist
    eco: 3 new registers stitched into the chains, 6207 registers in all chains
    cells_added 146 cells_moved 37 nets_rerouted 364 cells_removed 6 diodes_added 735 antennas 0 minutes 41.1
    after repair: cells_added 146 cells_moved 55 resized 34 diodes_added 768 antennas 0 minutes 30.0

After routing, the ECO's setup slack on its own extraction read -0.59 ns at
ss. The sizing repair gave 13 drivers the strongest size of their cell and
resized 21 more on the setup paths, which brought the estimate to +0.09 ns.
It routed 77 nets again, and one antenna round cleared the single net that
was left.

What failed
-----------

::

    FAIL  electrical   13 of 19 items passed, 260 s
            fail slew/func/ss_100C_1v60: 17 pins over; worst _057485_/Y 1.759 ns (at most 1), _057486_/A 1.759 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst _057485_/Y 49.41 fF (at most 39.38), _057489_/Y 47.68 fF (at most 39.38)

The drivers that were strengthened include the base ``inv_1`` after the
replay multiplexer of four banks. Each of them now drives a tap of up to 1 mm
to the compare, and became ``inv_16``. The ``mux2i_1`` in front of each one then
drove about 49 fF of inverter input and reached 1.76 ns. The repair never
looked at them again. It also left every cell whose sizes stop below 6,
``mux2i`` among them, as it was. The fix (commit 104e10f) strengthens drivers
in rounds until no pin is over 0.9 ns, before and after the sizing repair,
and includes sizes 2 to 4. A trial of the new rounds on eco-2's routed
database strengthened 19, then 5 (the ``mux2i`` drivers), then 0 drivers,
and 2 more after the sizing repair. Setup was +0.11 ns by estimate.

Passed before the stop
----------------------

``equiv`` (6 of 6), ``frozen`` (8 of 8), ``bench`` (15 of 15), ``antenna``,
``slack`` (36 of 36), ``clocks``, ``coverage``, ``grid``, ``macros``,
``power`` and eight more (``runs/eco-2/verdict.txt``). Worst slacks of the
sign-off timing reports: setup +0.062 ns at ss, +3.100 ns at tt and
+4.110 ns at ff in mode func, +15.164 ns at ss in mode shift. Hold was
+0.349 / +0.083 / +0.026 ns at ss / tt / ff in both modes.
