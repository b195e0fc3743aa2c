Sign-off run signoff-2
======================

Run ``signoff-2``: ``make signoff THREADS=8`` on the block built by ``make``
from the frozen RTL (commit 3655a22) and the flow of commit 0661262: the
whole ``signoff run signoff/scc.toml -j 8 --record`` (every check, modes
``func`` and ``shift``, corners ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95), then the three own checks. The run recorded
``runs/signoff.csv``. The target script's first pass on this build failed on
a fault of its own (antenna diodes counted as loads of the monitor nets); it
was fixed in commit 25c1419 and passes on the same database
(``runs/signoff-2/targets.txt``).

Verdict: **SIGNOFF FAIL**, 27 checks passed, ``clocks`` and ``electrical``
failed. Both were run with an empty pending list and now stand in
``signoff/pending``; with those rows the verdict would read SIGNOFF OPEN. The
verdict lines are in ``runs/signoff-2/verdict.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func / shift, ss
     - +0.021 ns / +15.199 ns
   * - Setup slack, func, tt / ff
     - +2.790 ns / +3.931 ns
   * - Hold slack, ss / tt / ff (both modes)
     - +0.302 / +0.110 / +0.047 ns
   * - TNS
     - 0
   * - Timed endpoints
     - 26,286
   * - Clock latency, register skew, port skew
     - 5.47 ns, 0.93 ns, 0.32 ns
   * - Clock slew, tt
     - 158.6 ps (limit 150), 20 of 6,179 pins over
   * - Slew at ss
     - 572 pins over 1 ns, worst 1.366 ns
   * - Cells
     - 67,151 at synthesis (65,554 logic, 6,179 registers); 90,048 placed
   * - Cell area
     - 723,101 um2; 50.0% of the core with the macros
   * - Wire length, vias
     - 4.276 m (met1 1.337, met2 1.843, met3 0.494, met4 0.602 m), 589,423
   * - Router violations, DRC, LVS, antennas
     - 0, 0 (kit's deck), clean (10 of 10), 0
   * - Power (workload run)
     - 193.3 mW, of it 99.7 mW in the SRAMs, 24.4 mW in the clock network,
       0.14 mW leakage
   * - Static IR drop
     - 1.1 mV (0.06%) per rail, limit 3%
   * - Throughput, latency
     - 8 cycles a point, 10.02 points per us; 24 cycles
   * - Coverage, mutants
     - 100% of lines and branches; 100% and 100% (control)

The IR drop feeds each rail over its 111 met5 strap pins as ideal supplies,
as the block is joined to the chip's grid there; the chip grid's own drop
comes on top and is not part of this figure.

Worst paths
-----------

``runs/signoff-2/`` holds the first path of sign-off's setup and hold report
for each mode and corner. The worst setup path at ss runs from ``rst_n``
through its buffer tree to the clock-gating check of
``g_lane[0].u_lane.u_cg_valid`` (+0.021 ns): ``rst_n`` arrives half a period
after the mean clock arrival and has to reach gates across the logic band. The
worst hold path at ff (+0.047 ns) goes straight from
``g_lane[5].u_lane.word_align2[15]`` to ``word_align3[15]``, two flops of
neighbouring stages with no cell between them. The flow's own report of the
final database (``runs/signoff-2/flow.txt``) reads -0.036 ns on the same
``rst_n`` gating check, where sign-off reads +0.021 ns; both use the kit's
maximum RC rules, and sign-off's figure is the one that counts.

Flow
----

The make stages of this build (``runs/signoff-2/flow.txt``): no overflow at
global route (25.3% of the met1 to met4 resources used), 0 violations after
detailed routing, antenna nets 1,093, 210 and 46 after the three rounds (15
left), and the timing ECO on the routed block changed 155 cells and rerouted
406 nets, with 0 antenna nets after its rounds.

Own checks
----------

- ``make scan_shift_sim``: PASS, 6,179 flops in eight chains (839 or 840 on
  ``clk``, 304 on ``s_axi_aclk``), every chain shifts exactly its length, no
  SRAM port selected in 1,000 shift cycles.
- ``make four_state_sim``: PASS, 0 unknown control outputs in 1,519 samples.
- ``make targets``: PASS after the fix above, 27 of 27
  (``runs/signoff-2/targets.txt``).

Open
----

- ``electrical``: drivers sized on estimated parasitics leave 572 slews over
  1 ns at ss once the wires carry the kit's maximum RC. A repair on the
  extracted parasitics that also estimates the nets it splits is the next
  attempt.
- ``clocks``: leaf nets of the tree reach sinks far from their buffers. The
  tree stage's clustering, not a repair after routing, is where to fix it.
- The setup margin at ss is 21 ps, on ``rst_n``, whose half-period budget
  leaves about 5 ns to spread the reset across the die; the flow's own
  figure for that path is -0.036 ns. A register stage behind the port would
  give it a whole period, but that is an RTL change after the freeze, and it
  is not made while sign-off times the path as met.
