Sign-off run signoff-7
======================

Run ``signoff-7`` is ``make signoff`` (8 threads, the default) in a clean
clone of commit 737d644 that lies beside the locked limits, with ``build/`` a
link to an empty folder, started at 22:31. The flow, RTL and scripts of
737d644 are those of 2b2240c, the commit of run ``signoff-6``. It ran on a
machine of the same kind and pace as that of ``signoff-6``. It was meant to
be the release run, and it could not be one: on this machine the base alone
takes over five hours to GDS, and the whole ``make signoff`` with the release
runs of both revisions about 9 h 40 min (estimate below), longer than the
time that was available for one run. The base reached GDS at 03:37. The run was stopped by hand at
03:57, when the base's sign-off run had passed 24 checks, ``lock`` among
them (2 of 2), with none failed, and the ECO's first stage
(``flow/eco.tcl``) had run for 17 minutes. It therefore has no sign-off
verdict, no ECO record and no hand-off views. Excerpts are in
``runs/signoff-7/``: the stage times (``stages.txt``), the lines that the
sign-off run printed before the stop (``signoff_partial.txt``) and the
picture of the routed base (``layout.png``).

Stage times
-----------

From the file times of the build (``stages.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-7
     - signoff-4 (earlier machine)
   * - Synthesis
     - 3 min
     -
   * - Global placement
     - 21 min
     - 9 min
   * - Detailed placement and repair, tree, global route
     - 33 min
     -
   * - Detailed route
     - 31 min
     - 15 min
   * - Antenna rounds
     - 50 min
     - 23 min
   * - Timing ECO (with its extraction)
     - 2 h 31 min
     - 73 min
   * - Final stage and GDS
     - 17 min
     -
   * - Synthesis to GDS
     - 5 h 06 min
     - 2 h 18 min

Where the time goes: each detailed route runs pin access over the whole
block again (3 min 41 s in the first route, 4 min 16 s to 4 min 37 s in each
antenna round), and its first iteration works over the whole block even for
a few nets (an antenna round for 12 nets started with 1,770 violations in
iteration 0). The timing ECO routes seven times (its own route, three
antenna rounds, the buffer fallback and two rounds after it). In its own
route, the iterations from the fifth on worked on 191 to 36 met1 and met2
shorts and spacing faults, one area at a time, with cpu time equal to
elapsed time.

The ECO half was not reached. At the pace of this machine, about 2.2 times
that of the earlier one, its stages (``flow/eco.tcl`` 41 min, the sizing
repair 8 min, report and GDS 8 min in runs ``eco-2`` and ``eco-3`` there)
and its sign-off (72 min here for the base in ``signoff-6``) come to about
3 h 20 min after the base's GDS, and the release run of the ECO revision
to another 72 min. That is the estimate of 9 h 40 min in all.

Same results as signoff-6
-------------------------

The build's own logs and reports hold every line of
``runs/signoff-6/flow.txt`` (placement, tree, balance and split, global
route, detailed route, antenna rounds, timing ECO, final stage).
The routed database gives the same picture, byte for byte, as that of
``signoff-6`` (``layout.png``, made by ``scripts/layout_png.py`` at 800
pixels).

Not run
-------

The sign-off run did not end (``ir``, ``rtl``, ``lvs``, ``drc``, ``goals`` and
``record`` did not run), and no own check, ECO stage after
the first or hand-off view ran. The figures of the revisions stay those of
runs ``signoff-6`` and ``eco-3``.
