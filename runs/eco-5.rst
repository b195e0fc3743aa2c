ECO run eco-5
=============

Run ``eco-5`` signs off the ECO revision with the compare on the registers in
front of the replay multiplexers and the tap buffers (run ``flow-7``;
design review row F4). It is ``make eco_signoff ECO_THREADS=4`` in the
scratch clone of run ``flow-7``, checked out at commit 6c8491c, beside the
locked limits, on a copy of the base build of run ``signoff-9`` (commit
7cacbc7). The base that a build of the present commit makes is the same
database: run ``signoff-10`` rebuilt it to ``5_3_antennas.odb`` with the
same MD5 sums. The ECO's first stage and repair stage ran at 05:40 and
06:40 from that clone's earlier state, which differed from 6c8491c only in
``signoff/pending`` and the testbench (``tb/scc_tb.sv``, ``eco/tb.patch``),
none of which those stages read; make kept them, since their inputs'
content had not changed. It is not a release: the base stages came from
another run, and no release run was made.

Stage times
-----------

- ``flow/eco.tcl`` (first stage): 58.9 min on 4 threads. 35 tap buffers,
  repair of 20 nets (12 buffers, 22 new cells resized, no base register
  resized), the route after 24.3 min, and two antenna rounds (7 nets, then
  1, then none): three detailed routes. Its count: 100 cells added, none
  moved, 6 removed, 168 nets routed again, 38 diodes.
- ``flow/eco_repair.tcl``: 22.5 min. Four drivers strengthened for pins
  over 0.9 ns, sizing, 61 nets routed again, then no net over the antenna
  ratio: one detailed route. Cells added 100, moved 3, resized 22 against
  the base (its report).
- Final report and GDS: the flow's report reads +0.451 / +3.658 ns setup
  and +0.317 / +0.048 ns hold at ss / ff.
- Sign-off: 51 min (07:36 to 08:27, ``-j 5``); ``drc`` took 3,012 s. The own
  checks ended at 08:34.

A first sign-off of the same database, with the pending row of the ECO's
setup at ss still in ``signoff/pending``, failed only that row: "nothing
fails under the pending row ... remove the row". It was stopped in its DRC,
the row was removed (commit 6c8491c), and the run below started again.

Sign-off
--------

**SIGNOFF PASS, ``scc_eco``: 30 checks passed**, ``lock`` among them;
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable.

- Setup at ss, tt and ff in mode func: +0.448, +2.741 and +3.656 ns (the base
  of ``signoff-9``: +0.415, +2.742 and +3.656 ns). Hold: +0.341, +0.089 and
  +0.040 ns. Shift: setup +15.184 ns at ss.
- The worst setup path at ss is the base's, ``g_lane[1].u_lane.first[4]``
  to ``sum_x[27]``; the ECO's stall loop is no longer the worst. Paths:
  ``runs/eco-5/paths_scc_eco/`` (``scripts/worst_paths.sh``).
- ``report.json``: cells added 100, moved 3, removed 6, resized 5 and nets
  routed again 584 by sign-off's count (``eco-4``: 146, 52, 6, 109 and
  1,290), power 205.1 mW, IR drop 0.062%, DRC 0, 19 of 19 ``electrical``
  items, mutants 100% of all and 100% of control, lines and branches 100%,
  8.726 cycles a point in the load whose every write meets a read.

Own checks
----------

- Scan shift simulation: pass, 6,207 flops in 8 chains.
- Four-state simulation: **failed to compile** in Icarus Verilog: the
  patch's ``read_addr[{write_bank[2], 2'b00}][8:6]``, a part select behind a
  variable index of a packed array, is refused ("not allowed in a constant
  expression"). The selects were rewritten as masks of the whole words
  (commit after 6c8491c). Synthesis of the rewritten patch gives an ECO
  netlist byte for byte equal to the one signed off here, so the ECO's
  stages keep their inputs. On that patch the four-state simulation and
  ``signoff run --only lock,design,bench,coverage,mutants,equiv,rtl`` ran
  again: the four-state simulation passes, every control output known at all
  1,519 samples after the resets (33 writes and 6 reads), and lock, design,
  equiv (6 of 6), bench (15 of 15), coverage (3 of 3), mutants (2 of 2) and
  rtl (7 of 7) pass. That draw of mutants names two survivors in control
  logic outside the ECO, both shown unreachable in *Verification*,
  *Results*: the stall term of the front end's stage-3 clock gate and
  ``u_weight3d.rst_n_q`` stuck at 1. ``gatesim`` and the physical checks
  were not run again; their netlist and database are unchanged.
- ``make targets``: 4 of 37 missed, the clock targets: ``pt_*`` skew
  0.432 ns at ss, insertion 4.618 to 5.569 ns and spread 0.951 ns at ss,
  spread 0.339 ns at ff.
