Sign-off run signoff-3
======================

Run ``signoff-3`` is the closing run of the base revision: ``make signoff
THREADS=8`` once, in a clean clone of commit ba2bcc4 with ``build/`` empty. It
rebuilt ``scc`` from synthesis to GDS in 1 h 40 min, ran the whole
``signoff run signoff/scc.toml -j 8 --record`` (every check, modes ``func``
and ``shift``, corners ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 30 min,
DRC 25 min of it) and the three own checks. The run recorded
``runs/signoff.csv``. Excerpts are in ``runs/signoff-3/``: the verdict, the
first setup and hold path of each mode and corner, the target table and the
flow's own reports (``flow.txt``). The pending list was empty.

Verdict
-------

::

    FAIL  antenna      0 of 1 items passed, 215 s
            fail nets: 1 nets break an antenna rule: net27913 on met1 at u_reduce.tag[15]/SCD (ratio 1469.74, at most 400.00)
    FAIL  clocks       14 of 16 items passed, 369 s
            fail slew/func/tt_025C_1v80: 230.51 ps (at most 150), u_addr_weight.window[0]/CLK; 58 of 6204 pins over
    SIGNOFF FAIL scc (not signed off): 27 passed; failed: antenna, clocks; not applicable: frozen, rebuilt, levels, faults, record
    PASS  scan_shift_sim: 6204 flops in 8 chains shift exactly their length
    PASS  four_state_sim: every control output known at all 1519 samples after the resets
    FAIL  targets: 4 of 35 targets missed

The block is not signed off. The two failed checks and the four missed own
targets stand in ``signoff/pending``.

Burn-down by class
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-2
     - signoff-3
     - Cause and fix
   * - Setup, func, ss
     - +0.021 ns (``rst_n`` into a lane's clock gate)
     - +0.402 ns
     - Register stage behind ``rst_n`` (37939a3); repairs on fitted RC
   * - Setup, shift, ss
     - +15.199 ns
     - +15.390 ns
     -
   * - Hold, ss / tt / ff
     - +0.302 / +0.110 / +0.047 ns
     - +0.305 / +0.103 / +0.038 ns
     -
   * - Slew, capacitance, fanout (``electrical``)
     - 572 pins over 1 ns at ss
     - 0 (19 of 19 items)
     - Per-corner layer RC fitted to the block's extraction, 800 um split,
       a second slew repair on the extracted parasitics, SRAM output drain
       area, ties at their pins (runs ``flow-1``, specification
       *Parasitics*)
   * - Clock slew at tt (``clocks``)
     - 158.6 ps on 20 pins
     - 230.5 ps on 58 pins
     - Worse; see below
   * - Antennas
     - 0
     - 1 net
     - The timing ECO's last round left one; see below
   * - Clock latency, skew (sign-off)
     - 5.47 ns, 0.93 ns
     - 5.04 ns, 1.21 ns
     - Gate copies and met3/met4 took 0.43 ns off the latency; the spread
       grew
   * - Clock network power
     - 24.4 mW
     - 27.7 mW
     - 122 gate copies
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean (10 of 10)
     -
   * - IR drop
     - 0.06% (1.1 mV)
     - 0.06% (1.1 mV)
     -
   * - Power on the workload
     - 193.3 mW
     - 201.9 mW
     -
   * - Cells at synthesis, placed, cell area
     - 67,151, 90,048, 723,101 um2
     - 67,413, 88,421, 757,448 um2
     - 25 reset registers; repair on the slower wires
   * - Wire length
     - 4.276 m
     - 4.427 m
     -

Slack left for the ECO
----------------------

The flow's own STA of this database at ss with the extracted parasitics
(``openroad`` on ``build/scc/6_final.odb`` with ``6_final_slow.spef``) gives
+1.555 ns at ``u_stall.stall_q/D`` and +1.781 ns at ``clu_ready``'s D, with
the stall register fixed in the central channel at (1015.7, 2048.2) um. The
port-1 pins have +6.219 ns (``addr1``, worst ``g_bank[7]``) and +6.970 ns
(``csb1``), and their addresses settle 10.6 ns after the launching edge of
the clock port, so the ECO's compare has about 2 ns of margin beyond its own
2.9 ns of gates.

Clock slew and spread
---------------------

The leaf nets below the gate copies are where the tree got worse. A copy
serves every register of its gate inside one 250 um tile, and the tree
builder hung 9 sinks spread over 200 um on one clkbuf_16 leaf
(``clknet_2_1__leaf_u_addr_weight.clk_window``: driver at (777, 626) um,
sinks 150 to 190 um away). The spread over all ``clk`` registers was 0.67 ns
at the tree stage, 1.18 ns at global route and 1.21 ns in sign-off, while the
balance acts only on the tree stage's estimates. The next attempt is a
smaller tile or the clustering diameter applied to the gated trees, and a
balance of the routed tree. It was not run.

Antenna
-------

After the timing ECO rerouted 933 nets, its three antenna rounds found 20, 2
and 1 nets; the last one (a scan input net, ``net27913``) was left. A fourth
round or a jumper on that net was not run.

Own targets
-----------

``make targets`` missed four of 35 (``runs/signoff-3/targets.txt``): the
``clk`` tree insertion delay (up to 5.907 ns against 5.5 ns at ss), its
spread (1.211 ns against 0.7 ns at ss, 0.429 ns against 0.3 ns at ff) and the
``pt_*`` port registers' spread (0.415 ns against 0.37 ns). All four come
from the spread of the routed tree above.
