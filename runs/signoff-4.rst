Sign-off run signoff-4
======================

Run ``signoff-4`` is ``make signoff THREADS=8`` once, in a clean clone of
commit 534523a with ``build/`` empty. It rebuilt ``scc`` from synthesis to GDS
in 2 h 18 min (global placement 9 min, detailed routing 15 min, antenna
rounds 23 min, timing ECO 73 min), ran the whole ``signoff run
signoff/scc.toml -j 8 --record`` (23 min, DRC 23 min of it, side by side with
the rest) and the three own checks. The pending list held only the two
clock tree target rows of the project. Excerpts are in ``runs/signoff-4/``:
the verdict, the first setup and hold path of each mode and corner, the
target table, the flow's own reports (``flow.txt``) and the setup slack on
the inputs of the ECO's compare (``eco_room.txt``).

The ECO branch of the same ``make signoff`` stopped at once: its sub-make and
the base's sign-off sub-make both rewrote ``build/scc/stamps/pdn`` through
one temporary file, and one of them found it gone (``mv: cannot stat``).
Stamps are now written through a temporary file of the writing process
(commit adc0ecc). No ECO result of this run is recorded.

Verdict
-------

::

    FAIL  antenna      0 of 1 items passed, 289 s
            fail nets: 1 nets break an antenna rule: net29505 on met1 at mouth_189411/A (ratio 2043.25, at most 400.00)
    SIGNOFF FAIL scc (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record
    PASS  scan_shift_sim: 6204 flops in 8 chains shift exactly their length
    PASS  four_state_sim: every control output known at all 1519 samples after the resets
    FAIL  targets: 3 of 35 targets missed

The block is not signed off by this run.

Burn-down by class
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-3
     - signoff-4
     - Cause and fix
   * - Setup, func, ss / tt / ff
     - +0.402 / - / - ns
     - +0.386 / +3.074 / +4.097 ns
     -
   * - Setup, shift, ss
     - +15.390 ns
     - +15.162 ns
     -
   * - Hold, ss / tt / ff (both modes)
     - +0.305 / +0.103 / +0.038 ns
     - +0.336 / +0.091 / +0.031 ns
     -
   * - Slew, capacitance, fanout (``electrical``)
     - 0 (19 of 19 items)
     - 0 (19 of 19 items)
     - The timing ECO gives a driver of a pin over 0.9 ns the strongest size
       of its cell (commit c909b2c; two buf_4 at channel mouths here)
   * - Clock slew at tt (``clocks``)
     - 230.5 ps on 58 pins
     - 120.71 ps, none over (16 of 16 items)
     - Clock nets split by estimated slew after the tree, gate copy groups
       joined to the nearest tile (run ``flow-2``)
   * - Antennas
     - 1 net
     - 1 net: ``net29505``
     - See below
   * - Clock latency, skew (sign-off)
     - 5.04 ns, 1.21 ns
     - 5.02 ns, 0.89 ns
     - The split shortens the slowest leaves
   * - Clock network power, total
     - 27.7 mW, 201.9 mW
     - 29.0 mW, 203.2 mW
     - 121 split buffers
   * - Router violations, DRC, LVS, IR drop
     - 0, 0, clean, 0.06%
     - 0, 0, clean (10 of 10), 0.06% (1.1 mV)
     -

The antenna net
---------------

``net29505`` runs from the buffer ``wire29507`` at the west edge of the
macro field along the channel between two macro rows to the buffer
``mouth_189411`` at the central channel, 719 um of it on met1 at y =
1574 um. The timing ECO's rounds put four diodes beside ``mouth_189411``,
and the router joined them to the net through met2, so the met1 wire still
reached the gate alone. The net was over the ratio only after the rounds
that followed the buffer fallback, which itself runs once (on
``bank_data[60]`` here).

Fix (commit 0bcbd62, specification *Antenna repair*): the final stage, and
the ECO's last repair, check the antennas of the whole block once more, and
a net still over the ratio gets diodes under its long straight segments,
one every 150 um, and is routed again. A trial of that step on this run's
``5_4_eco_timing.odb``, which the timing ECO writes right after its antenna
rounds, put five diodes under the met1 wire and left no net over the ratio
(``check_antennas``: 1 before, 0 after). The step runs in the final stage,
so the stages before it are unchanged.

Clock tree targets
------------------

The own target script misses three targets (``runs/signoff-4/targets.txt``),
against four in signoff-3:

- ``clk`` insertion at ss: 4.639 to 5.528 ns against at most 5.50 ns
  (5.907 ns in signoff-3).
- ``clk`` spread at ss: 0.889 ns against 0.70 ns (1.211 ns in signoff-3).
- ``pt_*`` port registers at ss: 0.396 ns apart against 0.37 ns (0.415 ns in
  signoff-3).

The spread at ff is now met (0.296 ns against 0.30 ns). These stay in
``signoff/pending``.

Room for the ECO's compare
--------------------------

``make eco_room`` on this run's final database with the flow's extracted
parasitics (``runs/signoff-4/eco_room.txt``): setup slack at ss of +1.563 ns
at ``u_stall.stall_q/D``, +1.672 ns at the ``clu_ready`` register's D,
+6.314 ns at the worst ``addr1`` pin and +6.888 ns at the worst ``csb1`` pin of
the eight SRAMs.
