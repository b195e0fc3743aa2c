Flow run flow-4
===============

Run ``flow-4`` is a set of trials on the databases of run ``flow-3``,
trial D (commit e6d3f1a, built from the clock tree database of run
``signoff-8``). They look for the cause of the two nets that trial D left
over the 1 ns slew limit at ss, and try to cut the functional ECO's antenna
rounds. Each trial ran in a scratch folder beside other runs, so its times
are only a guide. Nothing of it was signed off.

Why two nets stay over the slew limit
-------------------------------------

The two nets of trial D's final report were read in its databases after
global route (``5_1_route_global.odb``, estimated parasitics), after the
antenna stage (``5_3_antennas.odb``, extracted) and at the end
(``6_final.odb``, extracted):

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Global route guides
     - Slew at the gate: global route, routed, final
   * - net30065, write data bit 10 of bank 7
     - buf_16 at 755, 1386 um to one buf_4 at 746, 1742 um and ten diodes
       beside it (half perimeter 379 um)
     - 2,380 um at global route (in the final database met1 956, met3
       813, met2 419, met4 102, li1 36); out through the channel between
       banks 0 and 1 to the core's left edge at x = 10 um and back
     - 1.029, 1.111, 1.188 ns
   * - net30033 (``place24665/A``)
     - half perimeter 542 um, four diodes
     - 2,463 um, the same way round through that channel
     - 1.105 ns at global route, 1.08 ns final

The diodes are not the cause: ten ``diode_2`` (0.00098 pF each at ss) add
about 0.01 pF to a net of 0.381 pF. The global router took these nets far
around their pins, out through the channels between the SRAMs, and
``repair_design`` sizes and buffers by the Steiner tree of the pins, so it
saw a 379 um net behind a buf_16 and left it. The long met1 run is also why
the net took its diodes. On trial D's global routes, four nets had a route
over 2.5 times their half perimeter plus 300 um and a load over 0.7 ns:
``mouth_46267`` (2,387 um for 85 um, 1.985 ns), net30130 (2,022 um for 458
um, 1.037 ns), net30065 and net30033.

Buffers at the far point of a detour
------------------------------------

A buffer at the guide farthest from the pins splits such a wire in two. On
trial D's ``5_1_route_global.odb``, a buf_16 at that point of each of the
four nets, legalised and routed incrementally, gave at the far loads 0.49,
0.34, 0.26 and 0.39 ns (from 1.985, 1.105, 1.037 and 1.029 ns), and no net
was left with a detour and a load over 0.7 ns. The half from the driver of
``mouth_46267`` to the new buffer read 1.008 ns there, since no repair ran
after the insertion.

Trials F and F2 put this step into the global route stage (the script is
``flow/detours.tcl``; ``runs/flow-4/route_global.diff`` gives F2's extra
rounds, which the flow does not have): after the antenna diodes, nets
whose global route is over 2.5 times their half perimeter plus 300 um and
over 800 um, with a load over 0.7 ns (the 1 ns limit less the 30% margin of
the stage's repair), get a buf_16 at their farthest guide before slew,
capacitance, setup and hold are repaired again.

Trial F ran that on trial D's clock tree database (12 threads). At the
check, 297 nets had a load over 0.7 ns and 30 of them a detour; they took
30 buffers. At the end of the stage, however, 7 pins were over 1 ns
(``route_global_electrical.txt``), among them ``place24665/A`` at 1.18 ns
again, and setup read -0.305 ns (trial D: -0.169 ns). net30033 was not
among the 30: the last incremental routes of the stage, after the repair,
took it round the channel again. So the check has to run on the stage's
last routes as well. Trial F2 adds up to two more rounds of check, buffers,
slew repair and incremental routing at the end of the stage.

Trial F2 on the same database: the two rounds at the end found 12 nets
over 0.7 ns with 2 detours (the net of ``place24665/A`` again, named
net30065 in this build, now 2,574 um of guides and 1.18 ns, and net24455 at
0.84 ns), then 4 nets with 2 detours, one of them
the driver's half of a net buffered in the first check (1.14 ns). At the
end of the stage no pin was over 1 ns, but setup at ss read -5.148 ns
(trial F: -0.305 ns). The worst path runs from ``dout1[14]`` of bank 0
through 31 buffers of the 800 um wire limit, most of them clkbuf_2, to
``g_bank[0].u_bank.read_data[14]/D``: the slew repair of the last rounds
strung buffers along a long route, and no setup repair followed it. The
same pin, and ``dout1[10]``, read 0.13 and 0.11 pF against the SRAM's
0.03 pF and a fanout of 6 against 4 in trials F and F2, and
``read_data[14]`` was one of the two nets of ``signoff-8``'s electrical
failure.

Trial F went on to detailed routing (129 nets over the antenna rule after
it, as in trial D) and the antenna stage. On that routed database with its
extracted parasitics, 2 pins were over 1 ns at ss
(``eco_timing_before_electrical.txt``): ``detour_buffer29990/A`` at 1.22 ns,
the driver's half of a net buffered at the core's right edge, and
``place26416/X`` at 1.18 ns. The timing ECO strengthened no driver, changed
8 cells and 14 nets, and routed three more times for antennas (8, 1, then 0
nets over the rule). The final report on the extracted parasitics
(``final_electrical.txt``, ``final_timing.txt``) has no pin over the slew
limit, setup at ss +0.420 ns (trial D +0.355 ns), hold +0.318 ns at ss and
+0.054 ns at ff (trial D +0.062 ns), 86,477 cells and 761,459 um2. Its only
electrical miss is the fanout of 6 of ``dout1[14]`` of bank 0 against 4.
Sign-off's ``electrical`` check alone (``signoff run --only electrical``,
the project's limits, on trial F's final database) passed 19 of 19
items in 395 s (``runs/flow-4/electrical_trial_F.txt``); that is no
sign-off, since every other check was left out.

Trial F's form of the step (one check after the antenna diodes, before the
last repair) is taken into the flow, as ``flow/detours.tcl`` and the lines
in ``flow/route_global.tcl``, to be proved by the next full run with all
checks. F2's extra
rounds are not.

Still, a buffer at the far point can move the slow wire rather than remove
it: the half toward that point can itself go round (F2), a net with loads
near its driver can send them round the far point too, and a repair after it
can string buffers along the long routes (F2). What is left to remove is the
detours themselves. They end at the core's left edge (x = 10 to 38 um) and
right edge (x = 1,990 to 2,025 um), at the channels between banks 0 and 1
and between banks 4 and 5 (y = 1,540 to 1,600 um), at the top right corner
of bank 5, and in the logic between the two columns of SRAMs (x = 1,000 to
1,275 um, y = 1,330 to 1,650 um); why the router finds the direct way full
there (the channel mouths, the SRAMs' pin columns or the supply straps) was
not read in the congestion map in this run.

The functional ECO's antenna rounds
-----------------------------------

In run ``signoff-8``, the ECO's one detailed route left 53 nets over the
antenna rule, and the rounds of diodes that followed (53, 18, 5 nets, the
buffer fallback, then 1 and 0) were each a detailed route of the block, most
of the ECO's 2 h 18 min. Trial E (``runs/flow-4/eco.diff``) tried the base
flow's remedy in the ECO: ``repair_antennas`` on the global routes after the
ECO's incremental global route, with every cell locked, before its detailed
route. On trial D's final database it found 110 nets over the rule on the
global routes and put in 588 diodes in three iterations (346, 162 and 80).
The detailed route then stopped in its first iteration with DRT-1231 (pin
``wire30242/X`` without an access point), with 22,569 violations at 70% of
that iteration. A likely cause, not checked: on a routed block the global
routes of the base's nets are not their wires, so the check may have taken
base nets too, and diodes placed without regard to the wires can block
pins. Which of the 110 nets were the ECO's own was not measured, since the
trial wrote no database. The approach
was dropped, and the ECO's antenna rounds stay as they were: an open item.