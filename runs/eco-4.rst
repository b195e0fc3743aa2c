ECO run eco-4
=============

Run ``eco-4`` finishes the ECO revision that run ``signoff-9`` left in its
repair stage, and signs it off, so that the ECO's setup margin on that base
is measured (design review row F4). It is ``make eco_signoff`` in the clean
clone of ``signoff-9`` (commit 7cacbc7, beside the locked limits), on that
run's build: the base's final database and the ECO stage's
``7_1_eco.odb``, which make kept because their inputs had not changed. It
started at 22:23 and ran the repair stage, the final report, the GDS, the
recorded sign-off (``-j 5``) and the own checks, on 6 threads, beside the
trials of run ``flow-6``. It is not a release: the stages before came from
another session of ``signoff-9``, and no release run was made.

Stage times
-----------

- Extraction of ``7_1_eco.odb``, two corners: 3 min (22:23 to 22:26).
- ``flow/eco_repair.tcl``: 37.2 min. 17 drivers strengthened (13, then 4),
  sizing, 55 nets routed again, then one antenna round (2 nets, then 0):
  two detailed routes. Cells added 146, moved 52, resized 21, diodes 330
  against the base (its report).
- Final report and GDS: 5 min (to 23:09:16).
- Sign-off: 73 min (23:09 to 00:22); ``drc`` took 4,372 s of it.

Sign-off
--------

SIGNOFF FAIL, ``scc_eco``: 29 checks passed, ``slack`` failed, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable. ``lock`` passed.

- ``slack``: setup at ss in mode func, -0.907 ns, from ``u_stall.stall_q``
  to ``u_stall.stall_q/D``; 2 of 13,089 endpoints miss (the stall register
  and ``u_front_end.clu_ready``), by 1.763 ns in all. Setup at tt +2.732 ns
  and at ff +3.650 ns; hold +0.346, +0.089 and +0.039 ns at ss, tt and ff.
- The other figures (``report.json``): power 205.9 mW, IR drop 0.062%, DRC
  0, 19 of 19 ``electrical`` items, cells added 146, moved 52, removed 6,
  resized 109 and nets routed again 1,290 by sign-off's count, mutants 100%
  of all and 85% of control, lines and branches 100%.

The worst setup and hold path of each mode and corner are in
``runs/eco-4/paths_scc_eco/`` (``scripts/worst_paths.sh``).

The ECO's setup at ss
---------------------

The path (``runs/eco-4/paths_scc_eco/setup_func_ss_100C_1v60.txt``) is the
stall loop of the ECO revision, which the specification describes (*ECO
revision*): the stall register, its fan-out to the replay multiplexers of
the banks, the port-1 address after the multiplexer, the copied compare and
``stall_next`` back to the register. At ss:

- ``stall_q`` at 5.99 ns after the clock edge, and 7.50 ns at the replay
  multiplexer of bank 5, through four buffers of the stall fan-out.
- From the multiplexer the address (``addr1_drive_n[0]``) runs through
  nine buffers to 10.60 ns: the base routes this net from the multiplexer
  at (1243, 1520) um down and along the bottom edge of bank 4 to a detour
  buffer at the core's right edge (2013, 1103), and back to the inverter
  ``_057674_`` at (1244, 1513), 8 um from the multiplexer. Only the ECO
  reads the inverter's output on a critical path; in the base it feeds the
  replay register, which has slack to spare.
- The copied multiplexer ``eco_35`` (mux4_2) takes 1.51 ns into its 57 fF
  load, then mux2i, o22ai, or4 (1.21 ns), a2111oi (0.85 ns) and o31a gates
  and two buffers to 16.67 ns, and the ``stall_next`` net takes 1.10 ns
  more through three buffers to the register, 1.2 mm above the compare.

``runs/eco-4/taps.tcl`` reports the worst slack at ss through every input of
a copied gate that an old net drives (``runs/eco-4/taps_slow.txt``). 20 of
the 163 inputs are below zero, from -0.888 to -0.003 ns (three of them on
the worst path). The path through the
detour is the worst; the next (-0.783 ns, bank 5's ``_057735_``
multiplexer into ``eco_22``) has no detour, and loses its time in the stall
fan-out (2.8 ns to the multiplexer) and in mux4_2 gates driving 80 to
100 fF (1.80 to 1.99 ns each). A trial on this database with every copied
mux4_2 swapped for mux4_4 (STA only) read -1.123 ns instead of -0.888 ns:
the larger cell is slower into these loads, so sizing cannot close it.

``eco-3`` met this path with +0.041 ns on the base of run ``signoff-5``.
The base of ``signoff-9`` is built by a different flow (detour buffers,
repair at global route), and the loop through it now misses by 0.907 ns.

How common such a detour is
---------------------------

``runs/eco-4/uturn.tcl`` walks the buffer tree below every gate's output in
``signoff-9``'s base database and lists each load that lies within 100 um
of its source gate but hangs behind over 500 um of buffer hops
(``runs/eco-4/uturn_base.txt``). There are 10 such loads. Bank 5's
``_057674_`` is the second, 6 um from its multiplexer behind 2,406 um and 9
buffers; the first is a scan input behind a detour buffer (2,525 um), and
the third a scan input of bank 5's read data (1,513 um). The detour that
costs the ECO most is thus one of few; which step of the base flow
chained each of them was not read.

Own checks
----------

The scan shift simulation passed (6,207 flops in 8 chains), and so did the
four-state simulation (every control output known at all 1,519 samples
after the resets). ``make targets`` missed 4 of 37, the clock targets as in
the base: ``pt_*`` skew 0.434 ns at ss (at most 0.37), ``clk`` insertion
4.645 to 5.569 ns at ss (at most 5.5), spread 0.924 ns at ss and 0.328 ns at
ff (at most 0.7 and 0.3). Trial 20 of run ``flow-6`` gave the same verdicts
(0.426, 4.637 to 5.563, 0.926 and 0.329 ns).
