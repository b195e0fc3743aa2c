ECO run eco-0
=============

Run ``eco-0`` is the first functional ECO on the routed base database of the
closing run ``signoff-3``: ``make eco ECO_BASE=<signoff-3's build/scc>
ECO_BUILD=build/scc_eco THREADS=6`` (``eco/eco.mk``, ``flow/eco.tcl`` as in the
working tree after commit 82e98b5), then ``signoff run signoff/scc_eco.toml
-j 6 --record``. The ECO revision's RTL is ``eco/rtl.patch``, its testbench
``eco/tb.patch``. The changed area is drawn in ``runs/eco-0/layout.png``
(650 um to 1250 um across, 1400 um to 2850 um up; new cells in green).

What the script did
-------------------

::

    eco: 67421 cells in the base netlist, 67475 in the ECO netlist
    eco: 2 inputs change, 58 cells copied from the ECO netlist
    eco: 92 buffers on 123 wires over 400 um
    eco: routed after 5.9 minutes
    eco: antenna round 1, 40 nets over the antenna ratio
    eco: antenna round 2, 10 nets over the antenna ratio
    eco: antenna round 3, 4 nets over the antenna ratio
    eco: cells_added 150 cells_moved 0 nets_rerouted 254 cells_removed 6 diodes_added 299 antennas 1 minutes 24.0

The structural comparison of the two netlists found exactly the D inputs of
``u_stall.stall_q`` and ``u_front_end.clu_ready`` changed. 58 cells were
copied (three of them the ``write_bank`` registers, which the base synthesis
had swept because only an assertion read them), and 92 buf_12 were put on new
wires over 400 um, which used the whole budget of 150 added cells. No cell of
the base moved.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``equiv`` (ECO netlist against the patched RTL's synthesis)
     - pass, 6 of 6
   * - ``frozen`` (ports, clock tree, pins, pin order, outline, met5 and via4)
     - pass, 8 of 8
   * - ``bench`` (11 runs of the ECO bench on the patched RTL), ``gatesim``
     - pass, 15 of 15 and 22 of 22
   * - ``slack``
     - fail: setup -13.848 ns at ss and -0.241 ns at tt, ``u_stall.stall_q``
       to ``clu_ready`` (2 endpoints); hold met
   * - ``electrical``
     - fail: 599 pins over 1 ns at ss (worst ``eco_3/A3`` 7.0 ns), and the
       new ``write_bank`` registers drive 462 fF against 102.5 fF
   * - ``antenna``, ``clocks``
     - fail, as in the base (``signoff-3``)
   * - ``drc``, ``lvs``, ``routing``, ``goals`` (cells added at most 150, moved
       at most 300)
     - pass (DRC 0, LVS 10 of 10, goals 9 of 9)

The verdict (``runs/eco-0/verdict.txt``)::

    SIGNOFF FAIL scc_eco (not signed off): 26 passed; failed: antenna, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

Of the own checks, run by hand with the variables that ``make eco_signoff``
sets: the scan shift simulation of ``7_eco.v`` passes (6,204 flops in eight
chains, each shift exact, no SRAM port selected), and the four-state
simulation of the patched RTL passes (0 unknown control outputs in 1,519
samples). The 6,204 flops are the base's chains, so the three new
``write_bank`` registers are in no chain, which the requirements ask of an
ECO flop (open). The target script was not run on the ECO database.

The worst path (the flow's report of the ECO database) goes from the stall
register through the replay multiplexer of a bank, whose ``inv_1`` now also
drives a 1 mm tap to the compare (2.47 ns), through a copied ``mux2i_1``
(2.96 ns), an ``a2111oi_0`` (5.83 ns) and an ``o31a_1`` (2.94 ns) into
``clu_ready``. The copied gates keep the drive strength that synthesis gave
them inside one unit, the buffers on long wires stand at the load end, and
the script repairs no timing. The multiplexer form of the compare also hangs
80 pin bits of eight banks on the ``write_bank`` select, about 450 fF on one
flop.

Next attempt
------------

The working tree's ``flow/eco.tcl`` now sets every copied gate to drive
strength 4 (or 2) and puts the long-wire buffers at the driver's end. Its run on
the same base database (``build/scc_eco2``) set 55 copied gates to drive
strength 4 or 2, routed in 7.2 minutes and found 73 nets over the antenna
ratio in its first round (against 40), and had not ended when this record
was written, so its timing is not known. A compare in
each bank followed by an OR (the same function, 124 cells before buffers in a
trial synthesis) would remove the 450 fF select net, but it is a change of
``eco/rtl.patch`` and was not made.
