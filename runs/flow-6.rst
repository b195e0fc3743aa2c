Flow run flow-6
===============

Run ``flow-6`` asks why the functional ECO's first stage (``flow/eco.tcl``)
needs five whole-block detailed routes, and tries a cure (design review row
F3). Its trials start from the base database of run ``signoff-9`` (commit
7cacbc7, base ``6_final.odb``), in scratch folders beside that run's ECO
sign-off. Trials G and G2 ran on 8 threads; trial 20 is ``make eco_signoff
ECO_THREADS=8`` in a clone of commit ad6c67b with the changes below, on a
copy of ``signoff-9``'s base build. The machine was shared with another run
throughout, so the times are a guide. The scripts are under
``runs/flow-6/``.

Where the time went in run signoff-9
------------------------------------

``flow/eco.tcl`` of ``signoff-9`` took 144.1 min on 6 threads. Its route was
done after 20.1 min; the rest were antenna rounds (its log):

- After the route, 54 nets were over the antenna ratio. Round 1 put 204
  diodes in, and its detailed route took 17 min 12 s, of which 7 min 27 s
  were pin access and 7 min 01 s one guide-tile iteration on one thread.
- Round 2 (18 nets, 93 diodes) took 54 min 37 s: its fifth guide-tile
  iteration ran 45 min 37 s on one thread, from 85 violations to 1.
- Round 3 (5 nets, 28 diodes), the buffer fallback (1 net) and a last round
  (0 nets) took a route each.

Each round is one more detailed route over the whole block, with its pin
access, and a late iteration can stall on one area. The cure is to need no
round: the nets that the ECO routes again take their diodes before their
first detailed route, as the base's nets do on their global routes
(``flow/route_global.tcl``).

Trial G: diodes on the global routes of a routed database
---------------------------------------------------------

``runs/flow-6/eco_route.diff`` cuts a copy of ``flow/eco.tcl`` after its
first detailed route and writes the database (this script gave the 54
nets above when run alone, in the ECO trials of run ``signoff-9``).
``runs/flow-6/trial_G.diff`` adds, between ``global_route
-end_incremental`` and ``detailed_route``: every cell locked,
``repair_antennas -iterations 3`` at the global margin of 20%.

- Repair found 117 nets over the ratio and put 328, 124 and 64 diodes in
  (516 in 69 to 82 s). It warned that with detailed routes in the database
  it should run one iteration (``GRT-0121``).
- The detailed route then started from 22,197 violations, against 3,664
  without the trial's change: 9,021 shorts and 988 off-grid shapes on met1
  among them. Repair builds wires from the global routes of the nets that
  have none and leaves them in the database, where the router takes them for
  routing. The trial was stopped.

Trial G2: the built wires taken out
-----------------------------------

``runs/flow-6/trial_G2.diff``: as G, and after repair the wires of the 363
nets that had none before are destroyed again (287 had been built). It
counts where the new diodes went: 450 on those nets, and 66 on 53 routed
nets of the base, clock leaves among them, which the global margin caught.

- The detailed route started from 4,926 violations and ended at 0; the
  stage was routed after 17.0 min (14.0 min without the diodes).
- After the route, 10 nets were over the antenna ratio
  (``runs/flow-6/g2_after_route_antennas.txt``), against 54.

The flow change
---------------

``flow/antenna_unrouted.tcl`` holds the step of trial G2 as a procedure,
and keeps the diodes only on the nets that had no wire: a diode on a
routed net makes that net route again. ``flow/eco.tcl`` calls it after
``global_route -end_incremental``. After its detailed route, the nets still
over the ratio get diodes beside their gates (one ``repair_antennas``
iteration, every cell locked), and the repair stage's detailed route joins
them, as the base's antenna stage leaves its diodes to the timing ECO's
route; the stage runs no antenna round of its own.

Trial 20: the ECO stage with the change
---------------------------------------

``make eco_signoff ECO_THREADS=8`` in a clone of ad6c67b with the change.

- ``flow/eco.tcl`` took 18.4 min, against 144.1 min in ``signoff-9`` (on 6
  threads there). 363 unrouted nets, 450 diodes on their global routes, 66
  on routed nets taken out; the route left 16 nets over the ratio
  (``runs/flow-6/trial20_after_route_antennas.txt``), which took 49 diodes
  for the repair stage's route. Cells added 145, moved 37, nets routed again
  360, removed 6, diodes 499 (``signoff-9``: 146, 37, 360, 6 and 325).
- The same step in ``flow/eco_repair.tcl``, on its 43 rerouted nets, crashed
  OpenROAD (signal 11 in ``grt::RepairAntennas::setDiodeLoc``, in
  ``odb::dbInst::getBBox``) after it had found 24 nets over the ratio. With
  that step taken out of the repair stage again, its first antenna round
  (3 nets) crashed the same way.

Why repair crashed
------------------

Loaded alone, the ECO stage's database crashed ``repair_antennas`` again,
and trial G2's database, from which no diode had been taken, did not
(sessions T1 and T2, ``runs/flow-6/repair_probe.tcl``; the names were counted by ``runs/flow-6/diode_names.tcl``). The base has 5,873 diodes,
``ANTENNA_1`` to ``ANTENNA_5873``. The ECO stage's database had 6,372, named
up to ``ANTENNA_6438``: the 66 diodes taken out of routed nets left gaps.
``repair_antennas`` names a new diode after the count of diodes, so its first
new name, ``ANTENNA_6373``, was taken, and the crash follows. The flow's
procedure now gives the new diodes above the count the free numbers below
it, so that the names run from 1 to the count again
(``antenna_names_dense`` in ``flow/antenna_unrouted.tcl``); diodes that were
there before keep their names. On the crashing database, the renaming took
66 names, and ``repair_antennas`` then placed its diodes without a crash
(session T5, ``runs/flow-6/rename_probe.tcl``; it stopped at legalisation, since that session had not run
``detailed_placement`` first, which the flow's stages do).

Trial 21: the compare beside each bank
--------------------------------------

Run ``eco-4`` shows the ECO's stall loop missing setup at ss by 0.907 ns,
through the address bits of the banks that cross the macro field to the
copied multiplexers in the middle. Trial 21 wrote the compare in the ECO
patch as one compare a bank (``bank_hit[bank] = pin_read[bank] &
(pin_addr[bank] == write_addr)``) and the select of the one-bit results by
``write_bank``, the same function (the ECO bench passed, 15 of 15, in a
``signoff run --only bench``). ``make eco_signoff ECO_THREADS=6`` in a clone
of a1c751a with that patch:

- Synthesis gave 130 gates to copy, against 58. The ECO stage places the
  new gates at the mean of what they connect to, which put the compares in
  a cluster between the changed registers, not beside the banks: the old
  nets joined them 645 um away at the median (593 um before).
- Repair put 172 buffers on 157 nets, and setup at the placement estimate
  was -1.10 ns after repair (-0.66 ns before the change). With 130 copied
  gates and 172 buffers the ECO is far over its limit of 150 added cells.

The trial was stopped in its first detailed route and the patch left as it
was.

Trial 20 again, with the names fixed
------------------------------------

``make eco_signoff ECO_THREADS=8`` in the same clone, now with the flow of
commit 1e1e3b5 (the renaming in ``flow/antenna_unrouted.tcl``). It started
at 00:22 and reached the ECO's GDS at 01:21, beside CI (13 min) and the
sign-off of run ``eco-4``.

- ``flow/eco.tcl``: 18.1 min, with the same figures as before (16 nets over
  the ratio after its one detailed route, 49 diodes for the next route;
  cells added 145, moved 37, nets routed again 360, removed 6, diodes 499).
- Extraction of both corners: 3 min.
- ``flow/eco_repair.tcl``: 33.1 min, against 37.2 min in ``eco-4``. 12
  drivers strengthened (9, then 3), 43 nets routed again; its route left 3
  nets over the ratio and its one antenna round none: two detailed routes,
  as in ``eco-4``. Cells added 145, moved 48, resized 17, diodes 515 against
  the base (``eco-4``: 146, 52, 21 and 330).
- The flow's final report: setup -0.894 ns at ss and +3.660 ns at ff, hold
  +0.317 and +0.052 ns (``eco-4``'s sign-off: -0.907, +3.650, +0.346 and
  +0.039 ns). The 185 more diodes did not change the ECO's setup at ss by
  more than 13 ps; the stall loop misses as in ``eco-4``.

From the base's final database to the ECO's GDS the ECO took about an hour
on 8 threads, against 3 h 09 min in ``signoff-9`` and ``eco-4`` (144.1 min,
then 3 min of extraction, 37.2 min and 5 min) on 6.

Trial 20's sign-off, and nets left without wires
------------------------------------------------

``signoff run signoff/scc_eco.toml -j 5 --record`` in the trial's clone
(started 01:22, ended 02:35): SIGNOFF FAIL, 28 checks passed, ``slack`` and
``electrical`` failed. ``slack`` fails as in ``eco-4``: -0.916 ns at ss on the
stall loop, 2 of 13,089 endpoints. ``electrical`` fails too, which it did
not in ``eco-4``: 19 pins over 1 ns of slew at ss, the worst 1.206 ns
(``runs/flow-6/trial20_max_slew.txt``). They lie on three port-1 address
nets after the replay multiplexers (``pin_addr`` of banks 5, 4 and 0),
driven by the base's inv_1 replay inverters, which the repair stage left as
they were. ``antenna``, ``routing``, ``frozen``, ``equiv``, ``gatesim``,
``rtl``, ``mutants``, ``lvs`` and ``drc`` passed. The worst paths are in
``runs/flow-6/trial20_paths/``.

``runs/flow-6/replay_slew.tcl`` reads the three inverters' slew at ss: 0.12
to 0.13 ns on the ECO stage's database with its extraction, 1.06 to 1.20 ns
on the final one, and 0.16 to 0.17 ns in ``eco-4``. On the ECO stage's
database their nets have no wire. ``runs/flow-6/unrouted_nets.tcl`` counts
129 signal nets there with guides and no wire (0 in ``eco-4`` and in trial
G2). After a detailed route, ``repair_antennas`` takes the wires off the
nets that it repairs: on trial G2's database one iteration put 34 diodes in
and left 11 nets without a wire (``runs/flow-6/repair_unroutes.tcl``). So
the diodes that the ECO stage left for the repair stage's route also left
their nets unrouted, the repair stage's extraction saw no wire on them, its
drivers were not strengthened, and its route then laid about 300 um on each.
The ECO stage therefore goes back to antenna rounds after its route, each
routed at once, with the diodes on the global routes kept before it (trial
22).

Trial 22: routed rounds after the route
---------------------------------------

``make build/scc_eco/reports/eco_timing.txt ECO_THREADS=8`` in a clone of
commit 1e1e3b5 with the ECO stage of commit 817ffa7 (diodes on the global
routes, then routed antenna rounds), on a copy of ``signoff-9``'s base,
started at 02:07 beside the end of trial 20's sign-off.

- ``flow/eco.tcl``: 55.1 min, against 144.1 min in ``signoff-9`` (6
  threads there) and 18.1 min in trial 20, which left the rounds to the
  next stage. Routed after 18.1 min, with 16 nets over the ratio; rounds of
  16, 3 and 2 nets, then none: four detailed routes, against five in
  ``signoff-9`` (54, 18, 5 nets, the buffer fallback, 0). Cells added 145,
  moved 37, nets routed again 360, removed 6, diodes 536.
- The rounds converge no faster than before once the first route is done:
  each took 12 to 13 min, pin access about 5 min of it.
- Extraction of both corners: 3 min.
- ``flow/eco_repair.tcl``: 15.5 min with one detailed route; no net was
  over the ratio after it, so it ran no round (``eco-4``: 37.2 min, two
  routes; trial 20: 33.1 min, two). 17 drivers strengthened, 55 nets routed
  again; cells added 145, moved 52, resized 21, diodes 536.
- The flow's final report (``runs/flow-6/trial22_eco_timing.txt``): setup
  -0.892 ns at ss and +3.659 ns at ff, hold +0.317 and +0.052 ns. Its
  electrical report lists no pin over the slew limit (trial 20's listed the
  replay inverters' nets at 1.20 ns), only the fanout of bank 0's
  ``dout1[14]``, which ``eco-4``'s report lists too and sign-off does not.

From the base's final database to the ECO's final report the ECO took
about 78 min on 8 threads (03:27), against 3 h 09 min in ``signoff-9`` and
``eco-4`` on 6. The trial stopped there, since its target was the report;
no GDS and no sign-off of this flow were made.
